module set_register (
  input  logic clk,
  input  logic scan_en,

  input  logic [trg_pkg::SET_WORDS-1:0] write,
  input  logic [31:0] write_data,
  output trg_pkg::head_set_t set
);

  localparam int WORDS = trg_pkg::SET_WORDS;
  localparam trg_pkg::set_words_t MASK = trg_pkg::SET_WORD_MASK;

  trg_pkg::set_words_t words;

  // one clock gate a word; only the bits that the word's register defines are stored
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic gated_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(write[w]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    for (genvar b = 0; b < 32; b++) begin : g_bit
      if (MASK[w][b]) begin : g_stored
        logic value;

        always_ff @(posedge gated_clk) begin
          value <= write_data[b];
        end

        assign words[w][b] = value;
      end else begin : g_zero
        assign words[w][b] = 1'b0;
      end
    end
  end

  assign set = trg_pkg::set_from_words(words);

endmodule

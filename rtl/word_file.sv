module word_file #(
  parameter int WORDS = trg_pkg::SET_WORDS,
  parameter logic [WORDS-1:0][31:0] MASK = trg_pkg::SET_WORD_MASK
) (
  input  logic clk,
  input  logic scan_en,

  input  logic [WORDS-1:0] write,
  input  logic [WORDS-1:0][31:0] write_data,

  input  logic [$clog2(WORDS)-1:0] read_word,
  output logic [31:0] read_data,
  output logic [WORDS-1:0][31:0] words
);

  // one clock gate a word; bits outside the mask are not stored and read 0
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
          value <= write_data[w][b];
        end

        assign words[w][b] = value;
      end else begin : g_zero
        assign words[w][b] = 1'b0;
      end
    end
  end

  always_comb begin
    read_data = 32'd0;
    for (int w = 0; w < WORDS; w++) begin
      if (read_word == $clog2(WORDS)'(w)) begin
        read_data = words[w];
      end
    end
  end

endmodule

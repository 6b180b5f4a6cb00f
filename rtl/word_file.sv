module word_file (
  input  logic clk,
  input  logic scan_en,

  input  logic [trg_pkg::SET_WORDS-1:0] write,
  input  logic [31:0] write_data,

  input  logic [3:0] read_word,
  output logic [31:0] read_data,
  output trg_pkg::head_set_t set
);

  set_register u_words (
    .clk(clk),
    .scan_en(scan_en),
    .write(write),
    .write_data(write_data),
    .set(set)
  );

  // one read port; bits that a register does not define read 0
  trg_pkg::set_words_t words;

  assign words = trg_pkg::set_to_words(set);

  always_comb begin
    read_data = 32'd0;
    for (int w = 0; w < trg_pkg::SET_WORDS; w++) begin
      if (read_word == 4'(w)) begin
        read_data = words[w];
      end
    end
  end

endmodule

module set_store (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // words taken from the set channel
  input  logic received,
  input  logic [2:0] received_head,
  input  logic [3:0] received_word,
  input  logic [31:0] received_data,
  output logic buffer_full,

  // core copies, read by the frame sequencer
  input  logic [2:0] read_head,
  input  logic [3:0] read_word,
  output logic [31:0] read_data,
  input  logic [trg_pkg::HEADS-1:0] load_busy,
  output logic [trg_pkg::HEADS-1:0] copy_busy,
  output logic [trg_pkg::HEADS-1:0] holds
);

  localparam int HEADS = trg_pkg::HEADS;
  localparam int WORDS = trg_pkg::SET_WORDS;
  localparam logic [3:0] LAST_WORD = 4'(WORDS - 1);

  // a sequence starts at word 0 of any head and goes on only with the next word of that head
  logic sequence_valid;
  logic [2:0] sequence_head;
  logic [3:0] sequence_next;
  logic start;
  logic accept;

  assign start = received && received_word == 4'd0;
  assign accept = start
                  || (received && sequence_valid && received_head == sequence_head && received_word == sequence_next);

  // copy of a full buffer into the head's copy, never while the frame sequencer loads that head;
  // a word is read from the buffer into the copy bus register and written in the next cycle
  logic copying;
  logic [3:0] copy_word;
  logic copy_start;
  logic copy_writing;
  logic [3:0] write_word;

  assign copy_start = buffer_full && !copying && !copy_writing && !load_busy[sequence_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_valid <= 1'b0;
      buffer_full <= 1'b0;
      copying <= 1'b0;
      copy_word <= 4'd0;
      copy_writing <= 1'b0;
      write_word <= 4'd0;
      holds <= '0;
    end else begin
      if (received) begin
        sequence_valid <= accept && received_word != LAST_WORD;
      end
      if (accept && received_word == LAST_WORD) begin
        buffer_full <= 1'b1;
      end else if (copy_writing && write_word == LAST_WORD) begin
        buffer_full <= 1'b0;
      end

      if (copy_start) begin
        copying <= 1'b1;
        copy_word <= 4'd0;
      end else if (copying) begin
        if (copy_word == LAST_WORD) begin
          copying <= 1'b0;
        end else begin
          copy_word <= copy_word + 4'd1;
        end
      end

      copy_writing <= copying;
      write_word <= copy_word;
      if (copy_writing && write_word == LAST_WORD) begin
        holds[sequence_head] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      sequence_next <= received_word + 4'd1;
    end
    if (start) begin
      sequence_head <= received_head;
    end
  end

  // receive buffer
  logic [WORDS-1:0] buffer_write;
  logic [31:0] buffer_read;
  logic [31:0] copy_data;

  for (genvar w = 0; w < WORDS; w++) begin : g_buffer_write
    assign buffer_write[w] = accept && received_word == 4'(w);
  end

  word_file u_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .write(buffer_write),
    .write_data(received_data),
    .read_word(copy_word),
    .read_data(buffer_read),
    .set()
  );

  always_ff @(posedge clk) begin
    copy_data <= buffer_read;
  end

  // core copies, one for each head
  logic [31:0] copy_read [HEADS];

  for (genvar h = 0; h < HEADS; h++) begin : g_copy
    logic [WORDS-1:0] copy_write;

    for (genvar w = 0; w < WORDS; w++) begin : g_write
      assign copy_write[w] = copy_writing && sequence_head == 3'(h) && write_word == 4'(w);
    end

    word_file u_copy (
      .clk(clk),
      .scan_en(scan_en),
      .write(copy_write),
      .write_data(copy_data),
      .read_word(read_word),
      .read_data(copy_read[h]),
      .set()
    );

    assign copy_busy[h] = (copying || copy_writing) && sequence_head == 3'(h);
  end

  always_comb begin
    read_data = 32'd0;
    for (int h = 0; h < HEADS; h++) begin
      if (read_head == 3'(h)) begin
        read_data = copy_read[h];
      end
    end
  end

endmodule

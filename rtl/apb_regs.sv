module apb_regs (
  input  logic pclk,
  input  logic presetn,
  input  logic scan_en,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic [trg_pkg::HEADS-1:0] commit,
  output logic [trg_pkg::HEADS-1:0] control,
  output logic control_write,
  input  logic [trg_pkg::HEADS-1:0] pending,
  input  logic core_alive_seen,
  input  logic [trg_pkg::HEADS-1:0] status_holds,
  input  logic [15:0] status_discarded,
  input  logic [15:0] status_bad,

  // read port of the committed files, for the set channel
  input  logic [2:0] committed_head,
  input  logic [3:0] committed_word,
  output logic [31:0] committed_data
);

  localparam int HEADS = trg_pkg::HEADS;
  localparam int REGISTERS = trg_pkg::SET_WORDS;

  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_COMMIT = 10'h002;
  localparam logic [9:0] ADDRESS_FILL_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_ID = 10'h004;

  // decode of the word address
  logic [9:0] word;
  logic is_head;
  logic [2:0] head_index;
  logic [3:0] register_index;
  logic head_valid;

  assign word = apb_paddr[11:2];
  assign is_head = apb_paddr[11:8] != 4'd0;
  assign head_index = 3'((apb_paddr[11:6] - 6'h04));
  assign register_index = apb_paddr[5:2];
  assign head_valid = is_head && apb_paddr[11:6] >= 6'h04 && apb_paddr[11:6] < 6'(4 + HEADS)
                      && register_index < 4'(REGISTERS);

  // staged word of the addressed head, 0 until written
  logic [31:0] staged_read [HEADS];
  logic [REGISTERS-1:0] written [HEADS];
  logic [31:0] head_read;

  always_comb begin
    head_read = 32'd0;
    for (int h = 0; h < HEADS; h++) begin
      if (head_index == 3'(h) && written[h][register_index]) begin
        head_read = staged_read[h];
      end
    end
  end

  logic [31:0] read_value;
  logic error;

  always_comb begin
    read_value = 32'd0;
    error = 1'b0;
    if (head_valid) begin
      read_value = head_read;
    end else if (is_head) begin
      error = 1'b1;
    end else begin
      case (word)
        ADDRESS_CTRL: read_value = {26'd0, control};
        ADDRESS_STATUS: begin
          read_value = {23'd0, core_alive_seen, 2'd0, status_holds};
          error = apb_pwrite;
        end
        ADDRESS_COMMIT: begin
          read_value = {26'd0, pending};
          error = apb_pwrite && (apb_pwdata[HEADS-1:0] & pending) != '0;
        end
        ADDRESS_FILL_STATUS: begin
          read_value = {status_bad, status_discarded};
          error = apb_pwrite;
        end
        ADDRESS_ID: begin
          read_value = {16'h5452, 8'(HEADS), 8'(trg_pkg::LANES)};
          error = apb_pwrite;
        end
        default: error = 1'b1;
      endcase
    end
    if (error) begin
      read_value = 32'd0;
    end
  end

  // the answer is prepared in the setup phase, so the access phase needs no wait state
  logic prepare;
  logic write_head;
  logic write_control;
  logic write_commit;
  logic [2:0] target_head;
  logic [3:0] target_register;
  logic access;

  assign prepare = apb_psel && !(apb_penable && apb_pready);
  assign access = apb_psel && apb_penable && apb_pready && apb_pwrite;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      write_head <= 1'b0;
      write_control <= 1'b0;
      write_commit <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (prepare) begin
        apb_pslverr <= error;
        write_head <= apb_pwrite && head_valid;
        write_control <= apb_pwrite && !is_head && word == ADDRESS_CTRL;
        write_commit <= apb_pwrite && !is_head && word == ADDRESS_COMMIT && !error;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prepare) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      target_head <= head_index;
      target_register <= register_index;
    end
  end

  // writes take effect at the end of the access phase
  assign commit = (access && write_commit) ? apb_pwdata[HEADS-1:0] : '0;
  assign control_write = access && write_control;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      control <= '0;
    end else if (control_write) begin
      control <= apb_pwdata[HEADS-1:0];
    end
  end

  // staged and committed files of each head; a commit copies every word at once
  logic [HEADS-1:0] committed_valid;
  logic [31:0] committed_read [HEADS];

  for (genvar h = 0; h < HEADS; h++) begin : g_head
    logic [REGISTERS-1:0] staged_write;
    trg_pkg::head_set_t staged_set;

    for (genvar r = 0; r < REGISTERS; r++) begin : g_write
      assign staged_write[r] = access && write_head && target_head == 3'(h) && target_register == 4'(r);
    end

    word_file u_staged (
      .clk(pclk),
      .scan_en(scan_en),
      .write(staged_write),
      .write_data(apb_pwdata),
      .read_word(register_index),
      .read_data(staged_read[h]),
      .set(staged_set)
    );

    always_ff @(posedge pclk or negedge presetn) begin
      if (!presetn) begin
        written[h] <= '0;
      end else begin
        written[h] <= written[h] | staged_write;
      end
    end

    logic committed_clk;
    trg_pkg::head_set_t committed;
    logic [REGISTERS-1:0] committed_written;
    trg_pkg::set_words_t committed_words;

    clock_gate u_committed_gate (
      .clk(pclk),
      .enable(commit[h]),
      .test_enable(scan_en),
      .gated_clk(committed_clk)
    );

    // a word not written since presetn is sent as 0
    always_ff @(posedge committed_clk) begin
      committed <= staged_set;
      committed_written <= written[h];
    end

    assign committed_words = trg_pkg::set_to_words(committed);
    assign committed_read[h] = committed_words[committed_word];
    assign committed_valid[h] = committed_written[committed_word];
  end

  always_comb begin
    committed_data = 32'd0;
    for (int h = 0; h < HEADS; h++) begin
      if (committed_head == 3'(h) && committed_valid[h]) begin
        committed_data = committed_read[h];
      end
    end
  end

endmodule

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

  output trg_pkg::head_set_t staged_set [trg_pkg::HEADS],
  output logic [trg_pkg::HEADS-1:0] commit,
  output logic commit_window,
  output logic [trg_pkg::HEADS-1:0] control,
  output logic control_write,
  input  logic [trg_pkg::HEADS-1:0] pending,
  input  logic core_alive_seen,
  input  logic [trg_pkg::HEADS-1:0] status_holds,
  input  logic [15:0] status_discarded,
  input  logic [15:0] status_bad
);

  localparam int HEADS = trg_pkg::HEADS;
  localparam int REGISTERS = 12;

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

  // per-head registers as the bus sees them
  logic [31:0] head_word [HEADS][REGISTERS];

  for (genvar h = 0; h < HEADS; h++) begin : g_view
    assign head_word[h][0] = staged_set[h].pos_x;
    assign head_word[h][1] = staged_set[h].pos_y;
    assign head_word[h][2] = {staged_set[h].cosine, staged_set[h].sine};
    assign head_word[h][3] = {13'd0, staged_set[h].level, staged_set[h].scale};
    assign head_word[h][4] = {16'd0, staged_set[h].altitude};
    assign head_word[h][5] = {5'd0, staged_set[h].origin_row, 5'd0, staged_set[h].origin_column};
    assign head_word[h][6] = {5'd0, staged_set[h].height, 5'd0, staged_set[h].width};
    assign head_word[h][7] = {staged_set[h].yellow_high_floor, staged_set[h].red_floor};
    assign head_word[h][8] = {staged_set[h].green_high_floor, staged_set[h].yellow_low_floor};
    assign head_word[h][9] = {16'd0, staged_set[h].green_low_floor};
    assign head_word[h][10] = {3'd0, staged_set[h].green_high_density, 3'd0, staged_set[h].yellow_low_density,
                               3'd0, staged_set[h].yellow_high_density, 3'd0, staged_set[h].red_density};
    assign head_word[h][11] = {27'd0, staged_set[h].green_low_density};
  end

  logic [31:0] read_value;
  logic error;

  always_comb begin
    read_value = 32'd0;
    error = 1'b0;
    if (head_valid) begin
      read_value = head_word[head_index][register_index];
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
  assign commit_window = apb_psel && apb_pwrite && !is_head && word == ADDRESS_COMMIT;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
      write_head <= 1'b0;
      write_control <= 1'b0;
      write_commit <= 1'b0;
      target_head <= 3'd0;
      target_register <= 4'd0;
    end else begin
      apb_pready <= 1'b1;
      if (prepare) begin
        apb_prdata <= apb_pwrite ? 32'd0 : read_value;
        apb_pslverr <= error;
        write_head <= apb_pwrite && head_valid;
        write_control <= apb_pwrite && !is_head && word == ADDRESS_CTRL;
        write_commit <= apb_pwrite && !is_head && word == ADDRESS_COMMIT && !error;
        target_head <= head_index;
        target_register <= register_index;
      end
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

  // staged registers, one clock gate for each
  for (genvar h = 0; h < HEADS; h++) begin : g_staged
    logic [REGISTERS-1:0] gated_pclk;

    for (genvar r = 0; r < REGISTERS; r++) begin : g_gate
      clock_gate u_gate (
        .clk(pclk),
        .enable(access && write_head && target_head == 3'(h) && target_register == 4'(r)),
        .test_enable(scan_en),
        .gated_clk(gated_pclk[r])
      );
    end

    logic [32-1:0] pos_x;

    always_ff @(posedge gated_pclk[0] or negedge presetn) begin
      if (!presetn) begin
        pos_x <= '0;
      end else begin
        pos_x <= apb_pwdata;
      end
    end

    logic [32-1:0] pos_y;

    always_ff @(posedge gated_pclk[1] or negedge presetn) begin
      if (!presetn) begin
        pos_y <= '0;
      end else begin
        pos_y <= apb_pwdata;
      end
    end

    logic [32-1:0] trig;

    always_ff @(posedge gated_pclk[2] or negedge presetn) begin
      if (!presetn) begin
        trig <= '0;
      end else begin
        trig <= apb_pwdata;
      end
    end

    logic [19-1:0] scale;

    always_ff @(posedge gated_pclk[3] or negedge presetn) begin
      if (!presetn) begin
        scale <= '0;
      end else begin
        scale <= apb_pwdata[18:0];
      end
    end

    logic [16-1:0] altitude;

    always_ff @(posedge gated_pclk[4] or negedge presetn) begin
      if (!presetn) begin
        altitude <= '0;
      end else begin
        altitude <= apb_pwdata[15:0];
      end
    end

    logic [22-1:0] origin;

    always_ff @(posedge gated_pclk[5] or negedge presetn) begin
      if (!presetn) begin
        origin <= '0;
      end else begin
        origin <= {apb_pwdata[26:16], apb_pwdata[10:0]};
      end
    end

    logic [22-1:0] size;

    always_ff @(posedge gated_pclk[6] or negedge presetn) begin
      if (!presetn) begin
        size <= '0;
      end else begin
        size <= {apb_pwdata[26:16], apb_pwdata[10:0]};
      end
    end

    logic [32-1:0] band_a;

    always_ff @(posedge gated_pclk[7] or negedge presetn) begin
      if (!presetn) begin
        band_a <= '0;
      end else begin
        band_a <= apb_pwdata;
      end
    end

    logic [32-1:0] band_b;

    always_ff @(posedge gated_pclk[8] or negedge presetn) begin
      if (!presetn) begin
        band_b <= '0;
      end else begin
        band_b <= apb_pwdata;
      end
    end

    logic [16-1:0] band_c;

    always_ff @(posedge gated_pclk[9] or negedge presetn) begin
      if (!presetn) begin
        band_c <= '0;
      end else begin
        band_c <= apb_pwdata[15:0];
      end
    end

    logic [20-1:0] density;

    always_ff @(posedge gated_pclk[10] or negedge presetn) begin
      if (!presetn) begin
        density <= '0;
      end else begin
        density <= {apb_pwdata[28:24], apb_pwdata[20:16], apb_pwdata[12:8], apb_pwdata[4:0]};
      end
    end

    logic [5-1:0] density_b;

    always_ff @(posedge gated_pclk[11] or negedge presetn) begin
      if (!presetn) begin
        density_b <= '0;
      end else begin
        density_b <= apb_pwdata[4:0];
      end
    end

    assign staged_set[h].pos_x = pos_x;
    assign staged_set[h].pos_y = pos_y;
    assign staged_set[h].sine = trig[15:0];
    assign staged_set[h].cosine = trig[31:16];
    assign staged_set[h].scale = scale[15:0];
    assign staged_set[h].level = scale[18:16];
    assign staged_set[h].altitude = altitude;
    assign staged_set[h].origin_column = origin[10:0];
    assign staged_set[h].origin_row = origin[21:11];
    assign staged_set[h].width = size[10:0];
    assign staged_set[h].height = size[21:11];
    assign staged_set[h].red_floor = band_a[15:0];
    assign staged_set[h].yellow_high_floor = band_a[31:16];
    assign staged_set[h].yellow_low_floor = band_b[15:0];
    assign staged_set[h].green_high_floor = band_b[31:16];
    assign staged_set[h].green_low_floor = band_c;
    assign staged_set[h].red_density = density[4:0];
    assign staged_set[h].yellow_high_density = density[9:5];
    assign staged_set[h].yellow_low_density = density[14:10];
    assign staged_set[h].green_high_density = density[19:15];
    assign staged_set[h].green_low_density = density_b;
  end

endmodule

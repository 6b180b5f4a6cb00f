module row_mapper (
  input  logic clk,
  input  logic rst_n,

  input  trg_pkg::head_set_t active_set [2],
  input  logic [2:0] set_head [2],
  input  logic set_ready [2],

  output logic row_valid,
  output trg_pkg::row_desc_t row,
  input  logic row_ready,

  output logic walk_valid,
  output trg_pkg::row_desc_t walk,
  input  logic walk_ready
);

  // five sequential multipliers, radix-4 Booth over an 18-bit signed factor, product modulo 2^32
  // 0: per-frame constants, 1 and 2: prefetch row starts, 3 and 4: walk row starts
  localparam int UNITS = 5;
  localparam int SETUP = 0;
  localparam int ROW_U = 1;
  localparam int ROW_V = 2;
  localparam int WALK_U = 3;
  localparam int WALK_V = 4;

  logic multiply_start [UNITS];
  logic [31:0] multiply_a [UNITS];
  logic [17:0] multiply_b [UNITS];
  logic multiply_busy [UNITS];
  logic multiply_done [UNITS];
  logic [31:0] product [UNITS];

  // the Booth multiple is chosen one cycle ahead of the addition
  for (genvar k = 0; k < UNITS; k++) begin : g_multiply
    logic [31:0] multiplicand;
    logic [18:0] factor;
    logic [3:0] digit;
    logic [31:0] addend;
    logic negate;
    logic [31:0] addend_q;
    logic negate_q;
    logic adding;

    always_comb begin
      addend = 32'd0;
      negate = 1'b0;
      case (factor[2:0])
        3'b001, 3'b010: addend = multiplicand;
        3'b011: addend = {multiplicand[30:0], 1'b0};
        3'b100: begin
          addend = ~{multiplicand[30:0], 1'b0};
          negate = 1'b1;
        end
        3'b101, 3'b110: begin
          addend = ~multiplicand;
          negate = 1'b1;
        end
        default: addend = 32'd0;
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        multiply_busy[k] <= 1'b0;
        multiply_done[k] <= 1'b0;
        adding <= 1'b0;
        digit <= 4'd0;
      end else begin
        multiply_done[k] <= multiply_busy[k] && digit == 4'd9;
        adding <= multiply_busy[k] && digit != 4'd9;
        if (multiply_start[k]) begin
          multiply_busy[k] <= 1'b1;
          digit <= 4'd0;
        end else if (multiply_busy[k]) begin
          if (digit == 4'd9) begin
            multiply_busy[k] <= 1'b0;
          end
          digit <= digit + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (multiply_start[k]) begin
        multiplicand <= multiply_a[k];
        factor <= {multiply_b[k], 1'b0};
        product[k] <= 32'd0;
      end else begin
        if (multiply_busy[k]) begin
          multiplicand <= {multiplicand[29:0], 2'b00};
          factor <= {{2{factor[18]}}, factor[18:2]};
          addend_q <= addend;
          negate_q <= negate;
        end
        if (adding) begin
          product[k] <= product[k] + addend_q + {31'd0, negate_q};
        end
      end
    end
  end

  function automatic logic [17:0] widen(input logic [15:0] value);
    return {{2{value[15]}}, value};
  endfunction

  // per-frame constants of each set
  logic [31:0] ku [2];
  logic [31:0] kv [2];
  logic [31:0] base_u [2];
  logic [31:0] base_v [2];
  logic derived [2];

  logic setup_busy;
  logic setup_set;
  logic [1:0] setup_step;
  logic setup_wanted [2];
  trg_pkg::head_set_t setup_source;
  logic [17:0] negative_column;

  assign setup_wanted[0] = set_ready[0] && !derived[0];
  assign setup_wanted[1] = set_ready[1] && !derived[1];
  assign setup_source = active_set[setup_set];
  assign negative_column = 18'd0 - {7'd0, setup_source.origin_column};

  always_comb begin
    multiply_start[SETUP] = 1'b0;
    multiply_a[SETUP] = 32'd0;
    multiply_b[SETUP] = 18'd0;
    if (setup_busy && !multiply_busy[SETUP] && !multiply_done[SETUP]) begin
      multiply_start[SETUP] = 1'b1;
    end
    case (setup_step)
      2'd0: begin
        multiply_a[SETUP] = {16'd0, setup_source.scale};
        multiply_b[SETUP] = widen(setup_source.cosine);
      end
      2'd1: begin
        multiply_a[SETUP] = {16'd0, setup_source.scale};
        multiply_b[SETUP] = widen(setup_source.sine);
      end
      2'd2: begin
        multiply_a[SETUP] = ku[setup_set];
        multiply_b[SETUP] = negative_column;
      end
      default: begin
        multiply_a[SETUP] = kv[setup_set];
        multiply_b[SETUP] = negative_column;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      setup_set <= 1'b0;
      setup_step <= 2'd0;
      derived[0] <= 1'b0;
      derived[1] <= 1'b0;
    end else begin
      if (!set_ready[0]) begin
        derived[0] <= 1'b0;
      end
      if (!set_ready[1]) begin
        derived[1] <= 1'b0;
      end
      if (!setup_busy) begin
        if (setup_wanted[0] || setup_wanted[1]) begin
          setup_busy <= 1'b1;
          setup_set <= setup_wanted[0] ? 1'b0 : 1'b1;
          setup_step <= 2'd0;
        end
      end else if (multiply_done[SETUP]) begin
        if (setup_step == 2'd3) begin
          setup_busy <= 1'b0;
          derived[setup_set] <= 1'b1;
        end
        setup_step <= setup_step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_busy && multiply_done[SETUP]) begin
      case (setup_step)
        2'd0: ku[setup_set] <= {{12{product[SETUP][31]}}, product[SETUP][31:12]};
        2'd1: kv[setup_set] <= {{12{product[SETUP][31]}}, product[SETUP][31:12]};
        2'd2: base_u[setup_set] <= setup_source.pos_x + product[SETUP];
        default: base_v[setup_set] <= setup_source.pos_y - product[SETUP];
      endcase
    end
  end

  // row descriptors: one multiplication pair a row, running ahead as far as they are taken
  logic row_set;
  logic row_active;
  logic [10:0] row_next;
  logic row_computing;
  logic row_result;
  trg_pkg::head_set_t row_source;
  logic [17:0] row_distance;

  assign row_source = active_set[row_set];

  logic row_begin;
  logic row_load;
  logic row_claim;
  logic row_claimed [2];

  // constants of the current set, copied each cycle so that no set choice lies before an adder;
  // a set changes only between frames, many cycles before its first use
  logic [31:0] row_ku;
  logic [31:0] row_kv;
  logic [31:0] row_kv_negative;
  logic [31:0] row_base_u;
  logic [31:0] row_base_v;

  always_ff @(posedge clk) begin
    row_ku <= ku[row_set];
    row_kv <= kv[row_set];
    row_kv_negative <= 32'd0 - kv[row_set];
    row_base_u <= base_u[row_set];
    row_base_v <= base_v[row_set];
  end

  assign row_begin = row_active && !row_computing && !row_result;
  assign row_claim = !row_active && set_ready[row_set] && derived[row_set] && !row_claimed[row_set];
  assign row_load = row_result && (!row_valid || row_ready);

  assign multiply_start[ROW_U] = row_begin;
  assign multiply_a[ROW_U] = row_kv;
  assign multiply_b[ROW_U] = row_distance;
  assign multiply_start[ROW_V] = row_begin;
  assign multiply_a[ROW_V] = row_ku;
  assign multiply_b[ROW_V] = row_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_set <= 1'b0;
      row_active <= 1'b0;
      row_next <= 11'd0;
      row_computing <= 1'b0;
      row_result <= 1'b0;
      row_valid <= 1'b0;
      row_claimed[0] <= 1'b0;
      row_claimed[1] <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (!set_ready[s]) begin
          row_claimed[s] <= 1'b0;
        end
      end
      if (row_claim) begin
        row_active <= 1'b1;
        row_claimed[row_set] <= 1'b1;
        row_next <= 11'd0;
      end
      if (row_begin) begin
        row_computing <= 1'b1;
      end else if (multiply_done[ROW_U]) begin
        row_computing <= 1'b0;
        row_result <= 1'b1;
      end
      if (row_ready) begin
        row_valid <= 1'b0;
      end
      if (row_load) begin
        row_valid <= 1'b1;
        row_result <= 1'b0;
        row_next <= row_next + 11'd1;
        if (row_next + 11'd1 == row_source.height) begin
          row_active <= 1'b0;
          row_set <= !row_set;
        end
      end
    end
  end

  // the multiplier's factor, loaded when the set is claimed
  always_ff @(posedge clk) begin
    if (row_claim) begin
      row_distance <= {7'd0, row_source.origin_row};
    end else if (row_load) begin
      row_distance <= row_distance - 18'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row.set_index <= row_set;
      row.head <= set_head[row_set];
      row.level <= row_source.level;
      row.row <= row_next;
      row.width <= row_source.width;
      row.frame_start <= row_next == 11'd0;
      row.frame_end <= row_next + 11'd1 == row_source.height;
      row.u <= row_base_u + product[ROW_U];
      row.v <= row_base_v + product[ROW_V];
      row.du <= row_ku;
      row.dv <= row_kv_negative;
    end
  end

  // prefetch rows taken by the link, so that no walk row goes ahead of its prefetch row
  // frames are counted modulo 4, and the prefetch rows are at most one frame ahead of the walk rows
  logic [1:0] sent_frame;
  logic [10:0] sent_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_frame <= 2'd3;
      sent_rows <= 11'd0;
    end else if (row_valid && row_ready) begin
      if (row.frame_start) begin
        sent_frame <= sent_frame + 2'd1;
        sent_rows <= 11'd1;
      end else begin
        sent_rows <= sent_rows + 11'd1;
      end
    end
  end

  // walk rows: the same descriptors computed a second time, as the group walk takes them
  logic walk_set;
  logic walk_active;
  logic [10:0] walk_next;
  logic walk_computing;
  logic walk_result;
  logic [1:0] walk_frame;
  logic [1:0] walk_lead;
  logic walk_sent;
  trg_pkg::head_set_t walk_source;
  logic [17:0] walk_distance;

  assign walk_source = active_set[walk_set];
  assign walk_lead = sent_frame - walk_frame;
  assign walk_sent = walk_lead == 2'd1 || (walk_lead == 2'd0 && walk_next < sent_rows);

  logic walk_begin;
  logic walk_load;
  logic walk_claim;
  logic walk_claimed [2];

  logic [31:0] walk_ku;
  logic [31:0] walk_kv;
  logic [31:0] walk_kv_negative;
  logic [31:0] walk_base_u;
  logic [31:0] walk_base_v;

  always_ff @(posedge clk) begin
    walk_ku <= ku[walk_set];
    walk_kv <= kv[walk_set];
    walk_kv_negative <= 32'd0 - kv[walk_set];
    walk_base_u <= base_u[walk_set];
    walk_base_v <= base_v[walk_set];
  end

  assign walk_begin = walk_active && !walk_computing && !walk_result;
  assign walk_claim = !walk_active && set_ready[walk_set] && derived[walk_set] && !walk_claimed[walk_set];
  assign walk_load = walk_result && walk_sent && (!walk_valid || walk_ready);

  assign multiply_start[WALK_U] = walk_begin;
  assign multiply_a[WALK_U] = walk_kv;
  assign multiply_b[WALK_U] = walk_distance;
  assign multiply_start[WALK_V] = walk_begin;
  assign multiply_a[WALK_V] = walk_ku;
  assign multiply_b[WALK_V] = walk_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_set <= 1'b0;
      walk_active <= 1'b0;
      walk_next <= 11'd0;
      walk_computing <= 1'b0;
      walk_result <= 1'b0;
      walk_valid <= 1'b0;
      walk_frame <= 2'd0;
      walk_claimed[0] <= 1'b0;
      walk_claimed[1] <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (!set_ready[s]) begin
          walk_claimed[s] <= 1'b0;
        end
      end
      if (walk_claim) begin
        walk_active <= 1'b1;
        walk_claimed[walk_set] <= 1'b1;
        walk_next <= 11'd0;
      end
      if (walk_begin) begin
        walk_computing <= 1'b1;
      end else if (multiply_done[WALK_U]) begin
        walk_computing <= 1'b0;
        walk_result <= 1'b1;
      end
      if (walk_ready) begin
        walk_valid <= 1'b0;
      end
      if (walk_load) begin
        walk_valid <= 1'b1;
        walk_result <= 1'b0;
        walk_next <= walk_next + 11'd1;
        if (walk_next + 11'd1 == walk_source.height) begin
          walk_active <= 1'b0;
          walk_set <= !walk_set;
          walk_frame <= walk_frame + 2'd1;
        end
      end
    end
  end

  // the multiplier's factor, loaded when the set is claimed
  always_ff @(posedge clk) begin
    if (walk_claim) begin
      walk_distance <= {7'd0, walk_source.origin_row};
    end else if (walk_load) begin
      walk_distance <= walk_distance - 18'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk.set_index <= walk_set;
      walk.head <= set_head[walk_set];
      walk.level <= walk_source.level;
      walk.row <= walk_next;
      walk.width <= walk_source.width;
      walk.frame_start <= walk_next == 11'd0;
      walk.frame_end <= walk_next + 11'd1 == walk_source.height;
      walk.u <= walk_base_u + product[WALK_U];
      walk.v <= walk_base_v + product[WALK_V];
      walk.du <= walk_ku;
      walk.dv <= walk_kv_negative;
    end
  end

endmodule

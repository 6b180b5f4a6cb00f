module row_mapper (
  input  logic clk,
  input  logic rst_n,

  input  trg_pkg::head_set_t active_set [2],
  input  logic [2:0] set_head [2],
  input  logic set_ready [2],

  output logic row_valid,
  output trg_pkg::row_desc_t row,
  input  logic row_ready,

  output logic group_valid,
  output trg_pkg::group_desc_t group,
  input  logic group_ready,

  input  logic room,
  output logic issue,
  output logic [3:0] issue_pixels
);

  localparam int LANES = trg_pkg::LANES;
  localparam int CREDIT_CAP = LANES + 7;

  // five sequential multipliers, radix-4 Booth over an 18-bit signed factor, product modulo 2^32
  // 0: per-frame constants, 1 and 2: row descriptor starts, 3 and 4: group sweep row starts
  localparam int UNITS = 5;
  localparam int SETUP = 0;
  localparam int ROW_U = 1;
  localparam int ROW_V = 2;
  localparam int GROUP_U = 3;
  localparam int GROUP_V = 4;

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
  logic [31:0] group_du [2];
  logic [31:0] group_dv [2];
  logic derived [2];

  logic setup_busy;
  logic setup_set;
  logic [2:0] setup_step;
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
      3'd0: begin
        multiply_a[SETUP] = {16'd0, setup_source.scale};
        multiply_b[SETUP] = widen(setup_source.cosine);
      end
      3'd1: begin
        multiply_a[SETUP] = {16'd0, setup_source.scale};
        multiply_b[SETUP] = widen(setup_source.sine);
      end
      3'd2: begin
        multiply_a[SETUP] = ku[setup_set];
        multiply_b[SETUP] = negative_column;
      end
      3'd3: begin
        multiply_a[SETUP] = kv[setup_set];
        multiply_b[SETUP] = negative_column;
      end
      3'd4: begin
        multiply_a[SETUP] = ku[setup_set];
        multiply_b[SETUP] = 18'(LANES);
      end
      default: begin
        multiply_a[SETUP] = kv[setup_set];
        multiply_b[SETUP] = 18'(LANES);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      setup_set <= 1'b0;
      setup_step <= 3'd0;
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
          setup_step <= 3'd0;
        end
      end else if (multiply_done[SETUP]) begin
        if (setup_step == 3'd5) begin
          setup_busy <= 1'b0;
          derived[setup_set] <= 1'b1;
        end
        setup_step <= setup_step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_busy && multiply_done[SETUP]) begin
      case (setup_step)
        3'd0: ku[setup_set] <= {{12{product[SETUP][31]}}, product[SETUP][31:12]};
        3'd1: kv[setup_set] <= {{12{product[SETUP][31]}}, product[SETUP][31:12]};
        3'd2: base_u[setup_set] <= setup_source.pos_x + product[SETUP];
        3'd3: base_v[setup_set] <= setup_source.pos_y - product[SETUP];
        3'd4: group_du[setup_set] <= product[SETUP];
        default: group_dv[setup_set] <= product[SETUP];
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
      row_distance <= 18'd0;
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
      if (!row_active) begin
        if (set_ready[row_set] && derived[row_set] && !row_claimed[row_set]) begin
          row_active <= 1'b1;
          row_claimed[row_set] <= 1'b1;
          row_next <= 11'd0;
          row_distance <= {7'd0, row_source.origin_row};
        end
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
        row_distance <= row_distance - 18'd1;
        if (row_next + 11'd1 == row_source.height) begin
          row_active <= 1'b0;
          row_set <= !row_set;
        end
      end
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

  // rows taken by the post fetch side, so that no group runs ahead of its row descriptor
  // frames are counted modulo 4, and the descriptors are at most one frame ahead of the groups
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

  // group sweep: the next row's start is multiplied while the current row is issued
  logic group_set;
  logic group_frame_active;
  logic [10:0] next_row;
  logic next_computing;
  logic next_ready;
  logic [31:0] next_u;
  logic [31:0] next_v;
  logic row_open;
  logic [10:0] current_row;
  logic [10:0] column;
  logic [31:0] current_u;
  logic [31:0] current_v;
  trg_pkg::head_set_t group_source;
  logic [17:0] next_distance;

  assign group_source = active_set[group_set];

  logic next_begin;

  assign next_begin = group_frame_active && !next_computing && !next_ready;

  logic [31:0] group_ku;
  logic [31:0] group_kv;
  logic [31:0] group_kv_negative;
  logic [31:0] group_step_u;
  logic [31:0] group_step_v;
  logic [31:0] group_base_u;
  logic [31:0] group_base_v;

  always_ff @(posedge clk) begin
    group_ku <= ku[group_set];
    group_kv <= kv[group_set];
    group_kv_negative <= 32'd0 - kv[group_set];
    group_step_u <= group_du[group_set];
    group_step_v <= group_dv[group_set];
    group_base_u <= base_u[group_set];
    group_base_v <= base_v[group_set];
  end

  assign multiply_start[GROUP_U] = next_begin;
  assign multiply_a[GROUP_U] = group_kv;
  assign multiply_b[GROUP_U] = next_distance;
  assign multiply_start[GROUP_V] = next_begin;
  assign multiply_a[GROUP_V] = group_ku;
  assign multiply_b[GROUP_V] = next_distance;

  // pixel credits: eight a cycle, so no more than a beat a cycle on average
  // the issue condition is kept in registers, so that the stage 0 load enable is a short AND
  logic [4:0] credits;
  logic [5:0] credits_sum;
  logic credits_ok;
  logic [1:0] group_frame;
  logic [1:0] group_frame_next;
  logic group_claimed [2];
  logic row_sent;
  logic [10:0] remaining;
  logic last_group;
  logic last_row;
  logic load_group;
  logic take_next;
  logic frame_done;

  assign load_group = row_open && row_sent && credits_ok && room && (!group_valid || group_ready);
  assign take_next = next_ready && (!row_open || (load_group && last_group));
  assign frame_done = load_group && last_group && last_row;

  assign issue = load_group;
  assign issue_pixels = last_group ? remaining[3:0] : 4'(LANES);

  assign credits_sum = {1'b0, credits} + 6'd8 - (load_group ? 6'(LANES) : 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 5'd0;
      credits_ok <= 1'b0;
    end else if (credits_sum > 6'(CREDIT_CAP)) begin
      credits <= 5'(CREDIT_CAP);
      credits_ok <= 1'b1;
    end else begin
      credits <= credits_sum[4:0];
      credits_ok <= credits_sum >= 6'(LANES);
    end
  end

  // the row of the next cycle's group has had its descriptor taken
  logic [10:0] current_row_next;
  logic [1:0] sent_frame_next;
  logic [10:0] sent_rows_next;
  logic [1:0] lead_next;

  assign current_row_next = take_next ? next_row : current_row;
  assign group_frame_next = group_frame + (frame_done ? 2'd1 : 2'd0);
  assign sent_frame_next = (row_valid && row_ready && row.frame_start) ? sent_frame + 2'd1 : sent_frame;
  assign sent_rows_next = !(row_valid && row_ready) ? sent_rows : (row.frame_start ? 11'd1 : sent_rows + 11'd1);
  assign lead_next = sent_frame_next - group_frame_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sent <= 1'b0;
    end else begin
      row_sent <= lead_next == 2'd1 || (lead_next == 2'd0 && current_row_next < sent_rows_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_set <= 1'b0;
      group_frame_active <= 1'b0;
      next_row <= 11'd0;
      next_distance <= 18'd0;
      next_computing <= 1'b0;
      next_ready <= 1'b0;
      row_open <= 1'b0;
      current_row <= 11'd0;
      column <= 11'd0;
      remaining <= 11'd0;
      last_group <= 1'b0;
      last_row <= 1'b0;
      group_valid <= 1'b0;
      group_frame <= 2'd0;
      group_claimed[0] <= 1'b0;
      group_claimed[1] <= 1'b0;
    end else begin
      group_frame <= group_frame_next;
      for (int s = 0; s < 2; s++) begin
        if (!set_ready[s]) begin
          group_claimed[s] <= 1'b0;
        end
      end
      if (!group_frame_active && !row_open) begin
        if (set_ready[group_set] && derived[group_set] && !group_claimed[group_set]) begin
          group_frame_active <= 1'b1;
          group_claimed[group_set] <= 1'b1;
          next_row <= 11'd0;
          next_distance <= {7'd0, group_source.origin_row};
        end
      end
      if (next_begin) begin
        next_computing <= 1'b1;
      end else if (multiply_done[GROUP_U]) begin
        next_computing <= 1'b0;
        next_ready <= 1'b1;
      end
      if (group_ready) begin
        group_valid <= 1'b0;
      end
      if (load_group) begin
        group_valid <= 1'b1;
        column <= column + 11'(LANES);
        remaining <= remaining - 11'(LANES);
        last_group <= remaining - 11'(LANES) <= 11'(LANES);
        if (last_group) begin
          row_open <= 1'b0;
        end
        if (frame_done) begin
          group_set <= !group_set;
        end
      end
      if (take_next) begin
        next_ready <= 1'b0;
        row_open <= 1'b1;
        current_row <= next_row;
        column <= 11'd0;
        remaining <= group_source.width;
        last_group <= group_source.width <= 11'(LANES);
        last_row <= next_row + 11'd1 == group_source.height;
        next_row <= next_row + 11'd1;
        next_distance <= next_distance - 18'd1;
        if (next_row + 11'd1 == group_source.height) begin
          group_frame_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      current_u <= next_u;
      current_v <= next_v;
    end else if (load_group) begin
      current_u <= current_u + group_step_u;
      current_v <= current_v - group_step_v;
    end
    if (multiply_done[GROUP_U]) begin
      next_u <= group_base_u + product[GROUP_U];
      next_v <= group_base_v + product[GROUP_V];
    end
  end

  always_ff @(posedge clk) begin
    if (load_group) begin
      group.set_index <= group_set;
      group.head <= set_head[group_set];
      group.level <= group_source.level;
      group.row <= current_row;
      group.column <= column;
      group.frame_start <= current_row == 11'd0 && column == 11'd0;
      group.frame_end <= last_group && last_row;
      group.row_end <= last_group;
      group.u <= current_u;
      group.v <= current_v;
      group.du <= group_ku;
      group.dv <= group_kv_negative;
      for (int i = 0; i < LANES; i++) begin
        group.lane_mask[i] <= 11'(i) < remaining;
      end
    end
  end

endmodule

module dir_pass #(
  parameter int LANES = trg_pkg::LANES,
  parameter int SIDE_WIDTH = 1,
  // largest post offset in a pass; 2 gives the 4x4 read window, 6 the 2x2 tiles of a walk
  parameter int SPAN = 2,
  parameter bit TILES_ONLY = 1'b0,
  // 0 where the source holds its group until in_ready, so the lane offsets start from its registers
  parameter bit BUFFERED = 1'b1
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic in_hold,
  input  logic [31:0] in_u,
  input  logic [31:0] in_v,
  input  logic [31:0] in_du,
  input  logic [31:0] in_dv,
  input  logic [SIDE_WIDTH-1:0] in_side,
  input  logic [LANES-1:0] in_skip,

  // pass being issued, for a compare before the output register
  input  logic issue_allow,
  output logic issue,
  output logic stuck,
  output logic [12:0] next_tile_x,
  output logic [12:0] next_tile_y,
  output logic [3:0] next_need,
  output logic next_last,
  output logic [SIDE_WIDTH-1:0] next_side,

  output logic out_valid,
  input  logic out_take,
  output logic [12:0] out_tile_x,
  output logic [12:0] out_tile_y,
  output logic [3:0] out_need,
  output logic [2:0] out_wx,
  output logic [2:0] out_wy,
  output logic [2:0] out_ax,
  output logic [2:0] out_ay,
  output logic [LANES-1:0] out_lanes,
  output logic [LANES-1:0][1:0] out_dx,
  output logic [LANES-1:0][1:0] out_dy,
  output logic [LANES-1:0][7:0] out_fx,
  output logic [LANES-1:0][7:0] out_fy,
  output logic [LANES-1:0] out_bdx,
  output logic [LANES-1:0] out_bdy,
  output logic [LANES-1:0][1:0] out_pair,
  output logic out_last,
  output logic [SIDE_WIDTH-1:0] out_side
);

  logic src_valid;
  logic [31:0] src_u;
  logic [31:0] src_v;
  logic [31:0] src_du;
  logic [31:0] src_dv;
  logic [SIDE_WIDTH-1:0] src_side;
  logic [LANES-1:0] src_skip;

  // nothing is taken while the reset is on
  logic alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  logic s1_rebase;
  logic s1_free;
  logic s1_load;

  // the source also sees a pass that waits downstream, or a split, one cycle late; the input
  // buffer lets in_ready come from a register
  if (BUFFERED) begin : g_source
    logic buf_valid;
    logic [31:0] buf_u;
    logic [31:0] buf_v;
    logic [31:0] buf_du;
    logic [31:0] buf_dv;
    logic [SIDE_WIDTH-1:0] buf_side;
    logic [LANES-1:0] buf_skip;

    assign in_ready = alive && !buf_valid && !in_hold && !s1_rebase;
    assign src_valid = buf_valid || (in_valid && in_ready);
    assign src_u = buf_valid ? buf_u : in_u;
    assign src_v = buf_valid ? buf_v : in_v;
    assign src_du = buf_valid ? buf_du : in_du;
    assign src_dv = buf_valid ? buf_dv : in_dv;
    assign src_side = buf_valid ? buf_side : in_side;
    assign src_skip = buf_valid ? buf_skip : in_skip;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buf_valid <= 1'b0;
      end else if (buf_valid) begin
        buf_valid <= !s1_load;
      end else begin
        buf_valid <= in_valid && in_ready && !s1_load;
      end
    end

    always_ff @(posedge clk) begin
      if (!buf_valid) begin
        buf_u <= in_u;
        buf_v <= in_v;
        buf_du <= in_du;
        buf_dv <= in_dv;
        buf_side <= in_side;
        buf_skip <= in_skip;
      end
    end
  end else begin : g_source
    assign in_ready = alive && !in_hold && s1_free;
    assign src_valid = in_valid && in_ready;
    assign src_u = in_u;
    assign src_v = in_v;
    assign src_du = in_du;
    assign src_dv = in_dv;
    assign src_side = in_side;
    assign src_skip = in_skip;
  end

  // lane offsets from lane 0, in whole posts, and fractions
  logic [LANES-1:0][7:0] load_dx;
  logic [LANES-1:0][7:0] load_dy;
  logic [LANES-1:0][7:0] load_fx;
  logic [LANES-1:0][7:0] load_fy;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic signed [25:0] sum_u;
      logic signed [25:0] sum_v;
      sum_u = $signed({10'd0, src_u[15:0]}) + $signed(src_du[25:0]) * $signed(26'(i));
      sum_v = $signed({10'd0, src_v[15:0]}) + $signed(src_dv[25:0]) * $signed(26'(i));
      load_dx[i] = sum_u[23:16];
      load_dy[i] = sum_v[23:16];
      load_fx[i] = sum_u[15:8];
      load_fy[i] = sum_v[15:8];
    end
  end

  // stage 1 register
  logic s1_valid;
  logic [LANES-1:0] s1_served;
  logic [15:0] s1_xb;
  logic [15:0] s1_yb;
  logic [12:0] s1_tx_dec;
  logic [12:0] s1_tx;
  logic [12:0] s1_ty_dec;
  logic [12:0] s1_ty;
  logic [LANES-1:0][7:0] s1_dx;
  logic [LANES-1:0][7:0] s1_dy;
  logic [LANES-1:0][7:0] s1_fx;
  logic [LANES-1:0][7:0] s1_fy;
  logic [SIDE_WIDTH-1:0] s1_side;

  // first lane not yet served
  logic [LANES-1:0] first;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (i == 0) begin
        first[i] = !s1_served[i];
      end else begin
        first[i] = !s1_served[i] && s1_served[i-1];
      end
    end
  end

  // run of lanes that fit one window with the first lane
  logic [LANES-1:0] in_x;
  logic [LANES-1:0] in_y;
  logic [LANES-1:0][3:0] near_bx;
  logic [LANES-1:0][3:0] near_by;
  logic first_bx;
  logic first_by;
  logic [LANES-1:0] fit;
  logic [LANES-1:0] run;

  function automatic logic within_span(input logic [7:0] offset);
    return ($signed(offset) >= -$signed(8'(SPAN))) && ($signed(offset) <= $signed(8'(SPAN)));
  endfunction

  function automatic logic [3:0] near_block(input logic [7:0] offset, input logic round_up, input logic base_odd);
    logic [3:0] near;
    logic [3:0] sum;
    near = {offset[2], offset[2:0]} + {3'd0, round_up};
    sum = near + {3'd0, base_odd};
    return {sum[3], sum[3:1]};
  endfunction

  always_comb begin
    first_bx = 1'b0;
    first_by = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      in_x[i] = within_span(s1_dx[i]);
      in_y[i] = within_span(s1_dy[i]);
      near_bx[i] = near_block(s1_dx[i], s1_fx[i][7], s1_xb[0]);
      near_by[i] = near_block(s1_dy[i], s1_fy[i][7], s1_yb[0]);
      if (first[i]) begin
        first_bx = s1_xb[0] && s1_fx[i][7];
        first_by = s1_yb[0] && s1_fy[i][7];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      logic block_x_ok;
      logic block_y_ok;
      block_x_ok = !((near_bx[i] == 4'd2) && !first_bx) && !((near_bx[i] == 4'hf) && first_bx);
      block_y_ok = !((near_by[i] == 4'd2) && !first_by) && !((near_by[i] == 4'hf) && first_by);
      fit[i] = in_x[i] && in_y[i] && ((block_x_ok && block_y_ok) || TILES_ONLY);
      run[i] = fit[i] && !s1_served[i];
    end
  end

  // window extent of the run
  logic [SPAN:1] x_below;
  logic [SPAN:1] y_below;
  logic bx_minus1;
  logic bx_zero;
  logic by_minus1;
  logic by_zero;

  always_comb begin
    x_below = '0;
    y_below = '0;
    bx_minus1 = 1'b0;
    bx_zero = 1'b0;
    by_minus1 = 1'b0;
    by_zero = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (run[i]) begin
        for (int k = 1; k <= SPAN; k++) begin
          x_below[k] = x_below[k] || (s1_dx[i][3:0] == 4'(-k));
          y_below[k] = y_below[k] || (s1_dy[i][3:0] == 4'(-k));
        end
        bx_minus1 = bx_minus1 || (near_bx[i] == 4'hf);
        bx_zero = bx_zero || (near_bx[i] == 4'd0);
        by_minus1 = by_minus1 || (near_by[i] == 4'hf);
        by_zero = by_zero || (near_by[i] == 4'd0);
      end
    end
  end

  logic [3:0] x_min;
  logic [3:0] y_min;
  logic [3:0] bx_min;
  logic [3:0] by_min;
  logic [3:0] x_start;
  logic [3:0] y_start;
  logic x_borrow;
  logic y_borrow;
  logic [3:0] ax_sum;
  logic [3:0] ay_sum;

  always_comb begin
    x_min = 4'h0;
    y_min = 4'h0;
    for (int k = 1; k <= SPAN; k++) begin
      if (x_below[k]) begin
        x_min = 4'(-k);
      end
      if (y_below[k]) begin
        y_min = 4'(-k);
      end
    end
    bx_min = bx_minus1 ? 4'hF : (bx_zero ? 4'h0 : 4'h1);
    by_min = by_minus1 ? 4'hF : (by_zero ? 4'h0 : 4'h1);
    x_start = {1'b0, s1_xb[2:0]} + x_min;
    y_start = {1'b0, s1_yb[2:0]} + y_min;
    x_borrow = x_start[3];
    y_borrow = y_start[3];
    ax_sum = {2'b00, s1_xb[2:1]} + bx_min + (x_borrow ? 4'd4 : 4'd0);
    ay_sum = {2'b00, s1_yb[2:1]} + by_min + (y_borrow ? 4'd4 : 4'd0);
  end

  // tiles that the run's 2x2 neighbourhoods touch, by quadrant {row, column} of the window
  function automatic logic tile_high(input logic [2:0] base, input logic [7:0] offset, input logic plus_one,
                                     input logic borrow);
    logic [5:0] position;
    position = {3'b000, base} + {offset[4], offset[4:0]} + {5'd0, plus_one};
    return borrow ? !position[5] : (!position[5] && position[3]);
  endfunction

  // touches for either borrow of each axis, chosen at the end because the borrows come late
  logic [1:0][1:0][3:0] touch_by_borrow;
  logic [3:0] touch;

  always_comb begin
    touch_by_borrow = '0;
    for (int by = 0; by < 2; by++) begin
      for (int bx = 0; bx < 2; bx++) begin
        for (int i = 0; i < LANES; i++) begin
          if (run[i]) begin
            for (int r = 0; r < 2; r++) begin
              for (int c = 0; c < 2; c++) begin
                touch_by_borrow[by][bx][{tile_high(s1_yb[2:0], s1_dy[i], r[0], by[0]),
                                         tile_high(s1_xb[2:0], s1_dx[i], c[0], bx[0])}] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  assign touch = touch_by_borrow[y_borrow][x_borrow];

  // pass issue and rebase
  logic out_free;
  logic pass_last;

  assign out_free = !out_valid || out_take;
  assign issue = s1_valid && !s1_rebase && out_free && issue_allow;
  assign pass_last = ((s1_served | run) == {LANES{1'b1}});
  assign stuck = s1_valid && !s1_rebase && !issue;
  assign next_tile_x = x_borrow ? s1_tx_dec : s1_tx;
  assign next_tile_y = y_borrow ? s1_ty_dec : s1_ty;
  assign next_need = touch;
  assign next_last = pass_last;
  assign next_side = s1_side;
  assign s1_free = !s1_valid || (issue && pass_last);
  assign s1_load = src_valid && s1_free;

  logic [7:0] base_dx;
  logic [7:0] base_dy;
  logic [15:0] rebased_xb;
  logic [15:0] rebased_yb;
  logic [15:0] rebased_xb_below;
  logic [15:0] rebased_yb_below;

  always_comb begin
    base_dx = 8'd0;
    base_dy = 8'd0;
    for (int i = 0; i < LANES; i++) begin
      if (first[i]) begin
        base_dx = s1_dx[i];
        base_dy = s1_dy[i];
      end
    end
    rebased_xb = s1_xb + {{8{base_dx[7]}}, base_dx};
    rebased_yb = s1_yb + {{8{base_dy[7]}}, base_dy};
    rebased_xb_below = s1_xb + {{8{base_dx[7]}}, base_dx} - 16'd8;
    rebased_yb_below = s1_yb + {{8{base_dy[7]}}, base_dy} - 16'd8;
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_rebase <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
      s1_rebase <= 1'b0;
    end else if (issue) begin
      s1_valid <= !pass_last;
      s1_rebase <= !pass_last;
    end else if (s1_valid && s1_rebase) begin
      s1_rebase <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_served <= src_skip;
    end else if (issue) begin
      s1_served <= s1_served | run;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_xb <= src_u[31:16];
      s1_yb <= src_v[31:16];
      s1_tx_dec <= src_u[31:19] - 13'd1;
      s1_tx <= src_u[31:19];
      s1_ty_dec <= src_v[31:19] - 13'd1;
      s1_ty <= src_v[31:19];
      s1_dx <= load_dx;
      s1_dy <= load_dy;
      s1_fx <= load_fx;
      s1_fy <= load_fy;
      s1_side <= src_side;
    end else if (s1_valid && s1_rebase) begin
      s1_xb <= rebased_xb;
      s1_yb <= rebased_yb;
      s1_tx_dec <= rebased_xb_below[15:3];
      s1_tx <= rebased_xb[15:3];
      s1_ty_dec <= rebased_yb_below[15:3];
      s1_ty <= rebased_yb[15:3];
      for (int i = 0; i < LANES; i++) begin
        s1_dx[i] <= s1_dx[i] - base_dx;
        s1_dy[i] <= s1_dy[i] - base_dy;
      end
    end
  end

  // output register: the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      out_tile_x <= next_tile_x;
      out_tile_y <= next_tile_y;
      out_need <= touch;
      out_wx <= x_start[2:0];
      out_wy <= y_start[2:0];
      out_ax <= ax_sum[2:0];
      out_ay <= ay_sum[2:0];
      out_lanes <= run;
      for (int i = 0; i < LANES; i++) begin
        logic [3:0] block_x;
        logic [3:0] block_y;
        logic [2:0] column;
        logic [2:0] row;
        column = s1_dx[i][2:0] - x_min[2:0];
        row = s1_dy[i][2:0] - y_min[2:0];
        block_x = near_bx[i] - bx_min;
        block_y = near_by[i] - by_min;
        out_dx[i] <= column[1:0];
        out_dy[i] <= row[1:0];
        out_bdx[i] <= block_x[0];
        out_bdy[i] <= block_y[0];
        out_pair[i] <= {s1_yb[0] ^ s1_dy[i][0] ^ s1_fy[i][7], s1_xb[0] ^ s1_dx[i][0] ^ s1_fx[i][7]};
      end
      out_fx <= s1_fx;
      out_fy <= s1_fy;
      out_last <= pass_last;
      out_side <= s1_side;
    end
  end

endmodule

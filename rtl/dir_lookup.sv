module dir_lookup
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // stage 0
  input  logic group_valid,
  input  group_desc_t group,
  output logic group_ready,

  // directory compare, one tile per set
  output logic [12:0] look_tile_x,
  output logic [12:0] look_tile_y,
  output logic [2:0] look_level,
  output logic look_frame,
  input  logic [3:0] look_hit,
  input  logic [3:0][4:0] look_way,

  // walk credit
  input  logic credit_ok,
  output logic credit_take,

  // pass to the arbiter
  output logic pass_valid,
  input  logic pass_ready,
  input  logic pass_stall,
  output logic [3:0][6:0] pass_slot,
  output logic [3:0] pass_need,
  output logic [2:0] pass_wx,
  output logic [2:0] pass_wy,
  output logic [2:0] pass_ax,
  output logic [2:0] pass_ay,
  output logic [LANES-1:0] pass_lanes,
  output logic [LANES-1:0][3:0] pass_quad_use,
  output logic [LANES-1:0][15:0] pass_bank_use,
  output logic [LANES-1:0][3:0] pass_alert_use,
  output logic [LANES-1:0][1:0] pass_dx,
  output logic [LANES-1:0][1:0] pass_dy,
  output logic [LANES-1:0][7:0] pass_fx,
  output logic [LANES-1:0][7:0] pass_fy,
  output logic [LANES-1:0][3:0] pass_alert_sel,
  output logic pass_group_last,
  output group_tag_t pass_tag
);

  localparam int SIDE_WIDTH = $bits(group_tag_t) + 3;

  group_tag_t in_tag;

  always_comb begin
    in_tag.set_index = group.set_index;
    in_tag.head = group.head;
    in_tag.row = group.row;
    in_tag.column = group.column;
    in_tag.lane_mask = group.lane_mask;
    in_tag.frame_start = group.frame_start;
    in_tag.frame_end = group.frame_end;
    in_tag.row_end = group.row_end;
  end

  logic look_valid;
  logic look_take;
  logic look_wait;
  logic [12:0] tile_x_lo;
  logic [12:0] tile_x_hi;
  logic [12:0] tile_y_lo;
  logic [12:0] tile_y_hi;
  logic [3:0] need;
  logic [2:0] wx;
  logic [2:0] wy;
  logic [2:0] ax;
  logic [2:0] ay;
  logic [LANES-1:0] lanes;
  logic [LANES-1:0][1:0] dx;
  logic [LANES-1:0][1:0] dy;
  logic [LANES-1:0][7:0] fx;
  logic [LANES-1:0][7:0] fy;
  logic [LANES-1:0] bdx;
  logic [LANES-1:0] bdy;
  logic [LANES-1:0][1:0] pair;
  logic last;
  logic [SIDE_WIDTH-1:0] side;

  dir_pass #(
    .LANES(LANES),
    .SIDE_WIDTH(SIDE_WIDTH)
  ) u_pass (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(group_valid),
    .in_ready(group_ready),
    .in_hold(look_wait || pass_stall),
    .in_u(group.u),
    .in_v(group.v),
    .in_du(group.du),
    .in_dv(group.dv),
    .in_side({group.level, in_tag}),
    .in_skip('0),
    .out_valid(look_valid),
    .out_take(look_take),
    .out_tile_x_lo(tile_x_lo),
    .out_tile_x_hi(tile_x_hi),
    .out_tile_y_lo(tile_y_lo),
    .out_tile_y_hi(tile_y_hi),
    .out_need(need),
    .out_wx(wx),
    .out_wy(wy),
    .out_ax(ax),
    .out_ay(ay),
    .out_lanes(lanes),
    .out_dx(dx),
    .out_dy(dy),
    .out_fx(fx),
    .out_fy(fy),
    .out_bdx(bdx),
    .out_bdy(bdy),
    .out_pair(pair),
    .out_last(last),
    .out_side(side)
  );

  // tiles by directory set, set = {tile_y[0], tile_x[0]}
  logic [3:0] set_need;

  // the directory takes the window's first tile and forms the other three itself, since the second
  // column and row are always one tile on; this keeps the bus across the lane zone's east boundary narrow
  assign look_tile_x = tile_x_lo;
  assign look_tile_y = tile_y_lo;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic column_hi;
      logic row_hi;
      column_hi = tile_x_lo[0] != k[0];
      row_hi = tile_y_lo[0] != k[1];
      set_need[k] = need[{row_hi, column_hi}];
    end
  end

  assign look_level = side[SIDE_WIDTH-1 -: 3];
  assign pass_tag = side[$bits(group_tag_t)-1:0];
  assign look_frame = pass_tag.set_index;

  // the pass moves on when its tiles are allocated and its group was walked
  logic allocated;

  assign allocated = ((set_need & ~look_hit) == 4'd0);
  assign look_take = look_valid && allocated && credit_ok && pass_ready;
  assign pass_valid = look_valid && allocated && credit_ok;
  assign credit_take = look_take && last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_wait <= 1'b0;
    end else begin
      look_wait <= look_valid && !look_take;
    end
  end

  // slots by quadrant {row, column} of the window's tiles
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [1:0] set;
      set[0] = tile_x_lo[0] ^ q[0];
      set[1] = tile_y_lo[0] ^ q[1];
      pass_slot[q] = {set, look_way[set]};
    end
  end

  // what each lane reads: tiles, bank ports, alert ports
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      pass_quad_use[i] = 4'd0;
      pass_bank_use[i] = 16'd0;
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 2; c++) begin
          logic [2:0] row;
          logic [2:0] column;
          logic [3:0] row_sum;
          logic [3:0] column_sum;
          logic port;
          logic parity;
          row = {1'b0, dy[i]} + r[2:0];
          column = {1'b0, dx[i]} + c[2:0];
          row_sum = {1'b0, wy} + {1'b0, row};
          column_sum = {1'b0, wx} + {1'b0, column};
          port = !row[1];
          parity = row_sum[0];
          pass_quad_use[i][{row_sum[3], column_sum[3]}] = 1'b1;
          pass_bank_use[i][{port, parity, column_sum[2:1]}] = 1'b1;
        end
      end
      pass_alert_use[i] = 4'd0;
      pass_alert_use[i][{!bdy[i], ax[0] ^ bdx[i]}] = 1'b1;
      pass_alert_sel[i] = {bdy[i], bdx[i], pair[i]};
    end
  end

  assign pass_need = need;
  assign pass_wx = wx;
  assign pass_wy = wy;
  assign pass_ax = ax;
  assign pass_ay = ay;
  assign pass_lanes = lanes;
  assign pass_dx = dx;
  assign pass_dy = dy;
  assign pass_fx = fx;
  assign pass_fy = fy;
  assign pass_group_last = last;

endmodule

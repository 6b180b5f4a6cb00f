module dir_lookup
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // stage 0
  input  logic group_valid,
  input  group_desc_t group,
  output logic group_ready,

  // key bus to the directory, stage 2
  output logic key_valid,
  output logic [12:0] key_tile_x,
  output logic [12:0] key_tile_y,
  output logic [2:0] key_level,
  output logic key_frame,

  // result bus from the directory, stage 4
  input  logic result_valid,
  input  logic [3:0] result_hit,
  input  logic [3:0][4:0] result_way,

  // groups below credit_group are walked; the lookup presented at stage 1 and its group
  input  logic [11:0] credit_group,
  output logic lookup_reuse,
  output logic [11:0] lookup_group,

  // pass to the arbiter, stage 4
  output logic pass_valid,
  input  logic pass_ready,
  input  logic pass_stall,
  output logic [3:0][4:0] pass_way,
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

  // what a pass carries beside its lookup, stages 2 to 4
  typedef struct packed {
    logic take;
    logic tile_x0;
    logic tile_y0;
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
    group_tag_t tag;
  } lane_pass_t;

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

  // stage 1, and the key register
  logic stage1_wait;
  logic issue;
  logic stuck;
  logic [12:0] next_tile_x;
  logic [12:0] next_tile_y;
  logic [3:0] next_need;
  logic next_last;
  logic [SIDE_WIDTH-1:0] next_side;
  logic credit_ok;
  logic reuse;
  logic key_full;
  logic key_take;
  lane_pass_t key_pass;
  logic [12:0] tile_x;
  logic [12:0] tile_y;
  logic [SIDE_WIDTH-1:0] side;

  dir_pass #(
    .LANES(LANES),
    .SIDE_WIDTH(SIDE_WIDTH)
  ) u_pass (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(group_valid),
    .in_ready(group_ready),
    .in_hold(stage1_wait || pass_stall),
    .in_u(group.u),
    .in_v(group.v),
    .in_du(group.du),
    .in_dv(group.dv),
    .in_side({group.level, in_tag}),
    .in_skip('0),
    .issue_allow(credit_ok),
    .issue(issue),
    .stuck(stuck),
    .next_tile_x(next_tile_x),
    .next_tile_y(next_tile_y),
    .next_need(next_need),
    .next_last(next_last),
    .next_side(next_side),
    .out_valid(key_full),
    .out_take(pass_ready),
    .out_tile_x(tile_x),
    .out_tile_y(tile_y),
    .out_need(key_pass.need),
    .out_wx(key_pass.wx),
    .out_wy(key_pass.wy),
    .out_ax(key_pass.ax),
    .out_ay(key_pass.ay),
    .out_lanes(key_pass.lanes),
    .out_dx(key_pass.dx),
    .out_dy(key_pass.dy),
    .out_fx(key_pass.fx),
    .out_fy(key_pass.fy),
    .out_bdx(key_pass.bdx),
    .out_bdy(key_pass.bdy),
    .out_pair(key_pass.pair),
    .out_last(key_pass.last),
    .out_side(side)
  );

  assign key_pass.tile_x0 = tile_x[0];
  assign key_pass.tile_y0 = tile_y[0];
  assign key_pass.tag = side[$bits(group_tag_t)-1:0];

  // Credit: the walk and the lanes number the groups in the same order, so the group at stage 1
  // is walked once its number is below credit_group (modulo 4096, since the walk leads by less).
  // The number crosses from the east spine through a register.
  logic [11:0] credit_group_q;

  assign credit_ok = lookup_group != credit_group_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_group_q <= 12'd0;
      lookup_group <= 12'd0;
    end else begin
      credit_group_q <= credit_group;
      if (issue && next_last) begin
        lookup_group <= lookup_group + 12'd1;
      end
    end
  end

  // Kept key: a pass with the first tile, level and set index of the last pass that compared,
  // and no tile that pass did not need, reuses its result and leaves the port to the walk. The
  // walk touched those entries for every group that reuses them, so they stay held until that
  // group leaves stage 7.
  logic kept_valid;
  logic [12:0] kept_tile_x;
  logic [12:0] kept_tile_y;
  logic [2:0] kept_level;
  logic kept_frame;
  logic [3:0] kept_need;
  group_tag_t next_tag;

  assign next_tag = next_side[$bits(group_tag_t)-1:0];
  assign reuse = kept_valid && (next_tile_x == kept_tile_x) && (next_tile_y == kept_tile_y)
    && (next_side[SIDE_WIDTH-1 -: 3] == kept_level) && (next_tag.set_index == kept_frame)
    && ((next_need & ~kept_need) == 4'd0);
  assign lookup_reuse = issue && reuse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_wait <= 1'b0;
      key_valid <= 1'b0;
      kept_valid <= 1'b0;
    end else begin
      stage1_wait <= stuck;
      key_valid <= issue && !reuse;
      if (issue && !reuse) begin
        kept_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !reuse) begin
      kept_tile_x <= next_tile_x;
      kept_tile_y <= next_tile_y;
      kept_level <= next_side[SIDE_WIDTH-1 -: 3];
      kept_frame <= next_tag.set_index;
      kept_need <= next_need;
    end
  end

  // whether the pass in the key register compared
  always_ff @(posedge clk) begin
    if (issue) begin
      key_take <= !reuse;
    end
  end

  assign key_pass.take = key_take;

  // The key is sent once, in the pass's first cycle in the key register, and the directory's
  // result comes back two cycles later whether or not the pass has moved since.
  assign key_tile_x = tile_x;
  assign key_tile_y = tile_y;
  assign key_level = side[SIDE_WIDTH-1 -: 3];
  assign key_frame = key_pass.tag.set_index;

  // stages 3 and 4 beside the directory's input and result registers; all three lane-side
  // stages move together while the arbiter's skid buffer is empty
  logic stage3_valid;
  logic stage4_valid;
  lane_pass_t stage3;
  lane_pass_t stage4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else if (pass_ready) begin
      stage3_valid <= key_full;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_ready) begin
      stage3 <= key_pass;
      stage4 <= stage3;
    end
  end

  // Results that arrive while the arbiter holds the lane-side stages wait here, oldest first.
  // A pass at stage 4 that compared takes the oldest, or the one arriving now when none waits,
  // and keeps it for the passes that reuse it. Stages 2 to 4 hold at most three passes, so three
  // entries are enough.
  logic [2:0][3:0] queue_hit;
  logic [2:0][3:0][4:0] queue_way;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [1:0] queue_count;
  logic queue_empty;
  logic result_take;
  logic queue_push;
  logic queue_pop;
  logic [3:0] result_now_hit;
  logic [3:0][4:0] result_now_way;
  logic [3:0] kept_hit;
  logic [3:0][4:0] kept_way;
  logic [3:0] stage4_hit;
  logic [3:0][4:0] stage4_way;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  assign queue_empty = queue_count == 2'd0;
  assign result_take = stage4_valid && stage4.take && pass_ready;
  assign queue_push = result_valid && !(result_take && queue_empty);
  assign queue_pop = result_take && !queue_empty;
  assign result_now_hit = queue_empty ? result_hit : queue_hit[queue_head];
  assign result_now_way = queue_empty ? result_way : queue_way[queue_head];
  assign stage4_hit = stage4.take ? result_now_hit : kept_hit;
  assign stage4_way = stage4.take ? result_now_way : kept_way;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= next_entry(queue_tail);
      end
      if (queue_pop) begin
        queue_head <= next_entry(queue_head);
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_hit[queue_tail] <= result_hit;
      queue_way[queue_tail] <= result_way;
    end
    if (result_take) begin
      kept_hit <= result_now_hit;
      kept_way <= result_now_way;
    end
  end

  // slots by quadrant {row, column} of the window's tiles
  logic [3:0] set_need;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      set_need[k] = stage4.need[{stage4.tile_y0 != k[1], stage4.tile_x0 != k[0]}];
    end
    for (int q = 0; q < 4; q++) begin
      logic [1:0] set;
      set[0] = stage4.tile_x0 ^ q[0];
      set[1] = stage4.tile_y0 ^ q[1];
      pass_slot[q] = {set, stage4_way[set]};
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
          row = {1'b0, stage4.dy[i]} + r[2:0];
          column = {1'b0, stage4.dx[i]} + c[2:0];
          row_sum = {1'b0, stage4.wy} + {1'b0, row};
          column_sum = {1'b0, stage4.wx} + {1'b0, column};
          port = !row[1];
          parity = row_sum[0];
          pass_quad_use[i][{row_sum[3], column_sum[3]}] = 1'b1;
          pass_bank_use[i][{port, parity, column_sum[2:1]}] = 1'b1;
        end
      end
      pass_alert_use[i] = 4'd0;
      pass_alert_use[i][{!stage4.bdy[i], stage4.ax[0] ^ stage4.bdx[i]}] = 1'b1;
      pass_alert_sel[i] = {stage4.bdy[i], stage4.bdx[i], stage4.pair[i]};
    end
  end

  assign pass_valid = stage4_valid;
  assign pass_way = stage4_way;
  assign pass_need = stage4.need;
  assign pass_wx = stage4.wx;
  assign pass_wy = stage4.wy;
  assign pass_ax = stage4.ax;
  assign pass_ay = stage4.ay;
  assign pass_lanes = stage4.lanes;
  assign pass_dx = stage4.dx;
  assign pass_dy = stage4.dy;
  assign pass_fx = stage4.fx;
  assign pass_fy = stage4.fy;
  assign pass_group_last = stage4.last;
  assign pass_tag = stage4.tag;

  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    queue_push |-> ((queue_count != 2'd3) || queue_pop));

  // Every pass in stages 2 to 4 that took the port has exactly one result on its way (key
  // register, the directory's input and result registers) or queued, and stage 4 takes the
  // oldest. All of them are first in, first out, so stage 4 then takes the result of its own key.
  a_result_count: assert property (@(posedge clk) disable iff (!rst_n)
    ((3'(key_full && key_take) + 3'(stage3_valid && stage3.take) + 3'(stage4_valid && stage4.take))
     == (3'(key_valid) + 3'($past(key_valid)) + 3'(result_valid) + 3'(queue_count))));

  a_result_order: assert property (@(posedge clk) disable iff (!rst_n)
    (result_take && !queue_empty) |-> ((stage4_hit == queue_hit[queue_head]) && (stage4_way == queue_way[queue_head])));

  // a lane lookup is made only with its group's credit, so every tile it needs is allocated
  a_lookup_hits: assert property (@(posedge clk) disable iff (!rst_n)
    (stage4_valid && pass_ready) |-> ((set_need & ~stage4_hit) == 4'd0));

endmodule

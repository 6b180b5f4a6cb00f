module tile_dir
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // lane key at stage 2, result at stage 4
  input  logic key_valid,
  input  logic [12:0] key_tile_x,
  input  logic [12:0] key_tile_y,
  input  logic [2:0] key_level,
  input  logic key_frame,
  output logic result_valid,
  output logic [3:0] result_hit,
  output logic [3:0][4:0] result_way,
  output logic lane_compare,

  // walk passes: first tile of the window, need by set, and whether the kept result serves
  input  logic walk_valid,
  input  logic walk_compare,
  input  logic [12:0] walk_tile_x,
  input  logic [12:0] walk_tile_y,
  input  logic [11:0] walk_even_tag_x,
  input  logic [11:0] walk_even_tag_y,
  input  logic [3:0] walk_need,
  input  logic [2:0] walk_level,
  input  logic walk_frame,
  input  logic [11:0] walk_group,
  input  logic walk_last,
  output logic walk_compare_take,
  output logic walk_reuse_take,

  // allocation, touch and the end of each pass
  input  logic walk_can_allocate,
  output logic walk_done,
  output logic walk_done_last,
  output logic [11:0] walk_done_group,
  output logic walk_allocate,
  output logic [6:0] walk_allocate_slot,
  output logic [12:0] walk_allocate_tile_x,
  output logic [12:0] walk_allocate_tile_y,
  output logic [2:0] walk_allocate_level,

  // tile end from the fill unit
  input  logic done_valid,
  input  logic [6:0] done_slot,

  // groups leaving stage 7
  input  logic release_valid,
  input  logic [11:0] release_group,
  input  logic release_frame_end,
  input  logic release_frame
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] VALID = 2'd2;

  typedef struct packed {
    logic [12:0] tile_x;
    logic [12:0] tile_y;
    logic [3:0] need;
    logic [2:0] level;
    logic frame;
    logic [11:0] group;
    logic last;
    logic reuse;
  } walk_pass_t;

  logic [3:0][WAYS-1:0][1:0] state;
  logic [3:0][WAYS-1:0][11:0] tag_x;
  logic [3:0][WAYS-1:0][11:0] tag_y;
  logic [3:0][WAYS-1:0][2:0] level;
  logic [3:0][WAYS-1:0] frame;
  logic [3:0][WAYS-1:0] held;
  logic [3:0][WAYS-1:0][11:0] last;

  // Directory input register. Of the window's two tile columns the odd one has the tag
  // tile_x[12:1] and the even one tile_x[12:1] + tile_x[0], and the same holds for the rows, so
  // the tags need no choice by parity. Every set has its own copy of the valid bit to select its
  // port, because the select fans out to all the tag bits of the set.
  logic look_valid;
  logic [3:0] look_select;
  logic [11:0] look_tag_x;
  logic [11:0] look_tag_y;
  logic [11:0] look_even_tag_x;
  logic [11:0] look_even_tag_y;
  logic [2:0] look_level;
  logic look_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_select <= 4'd0;
    end else begin
      look_valid <= key_valid;
      look_select <= {4{key_valid}};
    end
  end

  always_ff @(posedge clk) begin
    look_tag_x <= key_tile_x[12:1];
    look_tag_y <= key_tile_y[12:1];
    look_even_tag_x <= key_tile_x[12:1] + {11'd0, key_tile_x[0]};
    look_even_tag_y <= key_tile_y[12:1] + {11'd0, key_tile_y[0]};
    look_level <= key_level;
    look_frame <= key_frame;
  end

  // compare port: the lane key when one arrived, else the walk's
  logic walk_room;
  logic take;
  logic [1:0] in_flight;
  logic w_done;

  assign lane_compare = look_valid;
  assign walk_room = (in_flight != 2'd3) || w_done;
  assign walk_compare_take = walk_valid && walk_compare && walk_room && !look_valid;
  assign walk_reuse_take = walk_valid && !walk_compare && walk_room;
  assign take = walk_compare_take || walk_reuse_take;

  a_lane_port: assert property (@(posedge clk) disable iff (!rst_n)
    look_valid |-> !walk_compare_take);

  logic [3:0][11:0] port_tag_x;
  logic [3:0][11:0] port_tag_y;
  logic [3:0][2:0] port_level;
  logic [3:0] port_frame;

  // set k holds the tile of the window's column and row whose lowest bits are k
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (k[0]) begin
        port_tag_x[k] = look_select[k] ? look_tag_x : walk_tile_x[12:1];
      end else begin
        port_tag_x[k] = look_select[k] ? look_even_tag_x : walk_even_tag_x;
      end
      if (k[1]) begin
        port_tag_y[k] = look_select[k] ? look_tag_y : walk_tile_y[12:1];
      end else begin
        port_tag_y[k] = look_select[k] ? look_even_tag_y : walk_even_tag_y;
      end
      port_level[k] = look_select[k] ? look_level : walk_level;
      port_frame[k] = look_select[k] ? look_frame : walk_frame;
    end
  end

  logic [3:0][WAYS-1:0] port_match;
  logic [3:0] port_hit;
  logic [3:0][4:0] port_way;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_hit[k] = 1'b0;
      port_way[k] = 5'd0;
      for (int w = 0; w < WAYS; w++) begin
        port_match[k][w] = (state[k][w] != FREE) && (tag_x[k][w] == port_tag_x[k]) && (tag_y[k][w] == port_tag_y[k])
          && (level[k][w] == port_level[k]) && (frame[k][w] == port_frame[k]);
        if (port_match[k][w]) begin
          port_hit[k] = 1'b1;
          port_way[k] = port_way[k] | 5'(w);
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_match
    a_one_match: assert property (@(posedge clk) disable iff (!rst_n)
      (look_valid || walk_compare_take) |-> $onehot0(port_match[k]));
  end

  // result register, read by the lane zone when result_valid is 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_hit <= port_hit;
    result_way <= port_way;
  end

  // write register
  logic w_allocate;
  logic [1:0] w_set;
  logic [4:0] w_way;
  logic [12:0] w_tile_x;
  logic [12:0] w_tile_y;
  logic [12:0] w_tile_x_prev;
  logic [12:0] w_tile_y_prev;
  logic [2:0] w_level;
  logic w_frame;
  logic [11:0] w_group;
  logic w_last;
  logic [3:0][WAYS-1:0] w_allocate_way;
  logic [3:0][WAYS-1:0] w_touch_way;

  // Entries change one cycle after each decision, so every walk pass from the compare to the
  // allocate stage takes in the write register's allocation each cycle: a miss of the same tile
  // becomes a hit on the new entry, and a hit on the entry that it takes over becomes a miss.
  // The pass's tile in the allocated set is its first tile, or the next one where the parities differ.
  function automatic logic [5:0] fold(input logic hit, input logic [4:0] way, input int k,
                                      input walk_pass_t pass,
                                      input logic allocate, input logic [1:0] set, input logic [4:0] new_way,
                                      input logic [12:0] new_x, input logic [12:0] new_x_prev,
                                      input logic [12:0] new_y, input logic [12:0] new_y_prev,
                                      input logic [2:0] new_level, input logic new_frame);
    logic same_x;
    logic same_y;
    logic same;
    logic [5:0] result;
    same_x = (pass.tile_x[0] == new_x[0]) ? (pass.tile_x == new_x) : (pass.tile_x == new_x_prev);
    same_y = (pass.tile_y[0] == new_y[0]) ? (pass.tile_y == new_y) : (pass.tile_y == new_y_prev);
    same = same_x && same_y && (pass.level == new_level) && (pass.frame == new_frame);
    result = {hit, way};
    if (allocate && (set == 2'(k))) begin
      if (same) begin
        result = {1'b1, new_way};
      end else if (hit && (way == new_way)) begin
        result = {1'b0, way};
      end
    end
    return result;
  endfunction

  // walk pass registers: compare, skid and allocate stage
  walk_pass_t in_pass;
  logic cr_valid;
  walk_pass_t cr;
  logic [3:0] cr_hit;
  logic [3:0][4:0] cr_way;
  logic sk_valid;
  walk_pass_t sk;
  logic [3:0] sk_hit;
  logic [3:0][4:0] sk_way;
  logic a_valid;
  walk_pass_t a;
  logic [3:0] a_hit;
  logic [3:0][4:0] a_way;

  always_comb begin
    in_pass.tile_x = walk_tile_x;
    in_pass.tile_y = walk_tile_y;
    in_pass.need = walk_need;
    in_pass.level = walk_level;
    in_pass.frame = walk_frame;
    in_pass.group = walk_group;
    in_pass.last = walk_last;
    in_pass.reuse = !walk_compare;
  end

  logic [3:0] cmp_hit_fold;
  logic [3:0][4:0] cmp_way_fold;
  logic [3:0] cr_hit_fold;
  logic [3:0][4:0] cr_way_fold;
  logic [3:0] sk_hit_fold;
  logic [3:0][4:0] sk_way_fold;
  logic [3:0] a_hit_fold;
  logic [3:0][4:0] a_way_fold;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      {cmp_hit_fold[k], cmp_way_fold[k]} = fold(port_hit[k], port_way[k], k, in_pass, w_allocate, w_set, w_way,
        w_tile_x, w_tile_x_prev, w_tile_y, w_tile_y_prev, w_level, w_frame);
      {cr_hit_fold[k], cr_way_fold[k]} = fold(cr_hit[k], cr_way[k], k, cr, w_allocate, w_set, w_way,
        w_tile_x, w_tile_x_prev, w_tile_y, w_tile_y_prev, w_level, w_frame);
      {sk_hit_fold[k], sk_way_fold[k]} = fold(sk_hit[k], sk_way[k], k, sk, w_allocate, w_set, w_way,
        w_tile_x, w_tile_x_prev, w_tile_y, w_tile_y_prev, w_level, w_frame);
      {a_hit_fold[k], a_way_fold[k]} = fold(a_hit[k], a_way[k], k, a, w_allocate, w_set, w_way,
        w_tile_x, w_tile_x_prev, w_tile_y, w_tile_y_prev, w_level, w_frame);
    end
  end

  // spare entries. One that the write register allocates or touches is not yet
  // written, so it is left out. free entries go first, then released ones in
  // turn from a pointer, so that a tile the next rows read again stays longest
  logic [3:0] spare_any;
  logic [3:0] spare_free;
  logic [3:0][WAYS-1:0] spare_onehot;
  logic [3:0][4:0] spare_way;
  logic [3:0][WAYS-1:0] after_turn;
  logic [3:0] walk_miss;
  logic [3:0] allocate_set;
  logic complete;

  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] candidates);
    logic [WAYS-1:0] below;
    for (int w = 0; w < WAYS; w++) begin
      below[w] = (candidates & ((WAYS'(1) << w) - WAYS'(1))) != '0;
    end
    return candidates & ~below;
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [WAYS-1:0] free_ways;
      logic [WAYS-1:0] released_ways;
      logic [WAYS-1:0] first_free;
      logic [WAYS-1:0] first_after;
      logic [WAYS-1:0] first_released;
      for (int w = 0; w < WAYS; w++) begin
        free_ways[w] = (state[k][w] == FREE) && !w_allocate_way[k][w];
        released_ways[w] = (state[k][w] == VALID) && !held[k][w] && !w_allocate_way[k][w] && !w_touch_way[k][w];
      end
      first_free = lowest(free_ways);
      first_after = lowest(released_ways & after_turn[k]);
      first_released = lowest(released_ways);
      spare_free[k] = free_ways != '0;
      spare_any[k] = spare_free[k] || (released_ways != '0);
      if (spare_free[k]) begin
        spare_onehot[k] = first_free;
      end else if (first_after != '0) begin
        spare_onehot[k] = first_after;
      end else begin
        spare_onehot[k] = first_released;
      end
      spare_way[k] = 5'd0;
      for (int w = 0; w < WAYS; w++) begin
        if (spare_onehot[k][w]) begin
          spare_way[k] = spare_way[k] | 5'(w);
        end
      end
      walk_miss[k] = a_valid && a.need[k] && !a_hit_fold[k];
    end
    allocate_set = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      if (walk_miss[k] && spare_any[k] && walk_can_allocate) begin
        allocate_set = 4'd0;
        allocate_set[k] = 1'b1;
      end
    end
    complete = a_valid && ((walk_miss & ~allocate_set) == 4'd0);
  end

  // the pointer moves past each entry taken from the released ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_turn <= '1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (allocate_set[k] && !spare_free[k]) begin
          for (int w = 0; w < WAYS; w++) begin
            after_turn[k][w] <= (spare_onehot[k] & ((WAYS'(1) << w) - WAYS'(1))) != '0;
          end
        end
      end
    end
  end

  // Kept result: the ways of the last pass to complete, with what it allocated; a pass that
  // reuses leaves them unchanged. A pass that reuses takes them on entering the allocate stage,
  // from the completing pass in that cycle.
  logic [3:0] final_hit;
  logic [3:0][4:0] final_way;
  logic [3:0] kept_hit;
  logic [3:0][4:0] kept_way;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      final_hit[k] = a_hit_fold[k] || allocate_set[k];
      final_way[k] = allocate_set[k] ? spare_way[k] : a_way_fold[k];
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      kept_hit <= final_hit;
      kept_way <= final_way;
    end
  end

  a_reuse_covered: assert property (@(posedge clk) disable iff (!rst_n)
    (a_valid && a.reuse) |-> ((a.need & ~a_hit_fold) == 4'd0));

  // passes in flight, from the cycle after the take to walk_done; at most three,
  // so that the skid register always has room
  logic cr_move;
  logic cr_open;

  assign cr_move = cr_valid && (!a_valid || complete);
  assign cr_open = !cr_valid || cr_move;

  a_skid_room: assert property (@(posedge clk) disable iff (!rst_n)
    (take && sk_valid) |-> cr_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
      cr_valid <= 1'b0;
      sk_valid <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      in_flight <= in_flight + {1'b0, take} - {1'b0, w_done};
      if (cr_open) begin
        cr_valid <= sk_valid || take;
        sk_valid <= sk_valid && take;
      end else begin
        sk_valid <= sk_valid || take;
      end
      if (cr_move) begin
        a_valid <= 1'b1;
      end else if (complete) begin
        a_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cr_move) begin
      a <= cr;
      if (!cr.reuse) begin
        a_hit <= cr_hit_fold;
        a_way <= cr_way_fold;
      end else if (a_valid) begin
        a_hit <= final_hit;
        a_way <= final_way;
      end else begin
        a_hit <= kept_hit;
        a_way <= kept_way;
      end
    end else begin
      a_hit <= a_hit_fold;
      a_way <= a_way_fold;
    end
    if (cr_open && sk_valid) begin
      cr <= sk;
      cr_hit <= sk_hit_fold;
      cr_way <= sk_way_fold;
    end else if (cr_open) begin
      cr <= in_pass;
      cr_hit <= cmp_hit_fold;
      cr_way <= cmp_way_fold;
    end else begin
      cr_hit <= cr_hit_fold;
      cr_way <= cr_way_fold;
    end
    if (take && !(cr_open && !sk_valid)) begin
      sk <= in_pass;
      sk_hit <= cmp_hit_fold;
      sk_way <= cmp_way_fold;
    end else begin
      sk_hit <= sk_hit_fold;
      sk_way <= sk_way_fold;
    end
  end

  // write register: one-hot allocate and touch of every entry, touches when the pass completes;
  // the allocated tile comes with the one before it, which the folds compare
  logic [12:0] a_tile_x_next;
  logic [12:0] a_tile_y_next;
  logic [12:0] a_tile_x_prev;
  logic [12:0] a_tile_y_prev;

  assign a_tile_x_next = a.tile_x + 13'd1;
  assign a_tile_y_next = a.tile_y + 13'd1;
  assign a_tile_x_prev = a.tile_x - 13'd1;
  assign a_tile_y_prev = a.tile_y - 13'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_allocate <= 1'b0;
      w_done <= 1'b0;
      w_allocate_way <= '0;
      w_touch_way <= '0;
    end else begin
      w_allocate <= allocate_set != 4'd0;
      w_done <= complete;
      for (int k = 0; k < 4; k++) begin
        for (int w = 0; w < WAYS; w++) begin
          w_allocate_way[k][w] <= allocate_set[k] && spare_onehot[k][w];
          w_touch_way[k][w] <= complete && a.need[k] && a_hit_fold[k] && (a_way_fold[k] == 5'(w));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (allocate_set[k]) begin
        w_set <= 2'(k);
        w_way <= spare_way[k];
        w_tile_x <= (a.tile_x[0] != k[0]) ? a_tile_x_next : a.tile_x;
        w_tile_y <= (a.tile_y[0] != k[1]) ? a_tile_y_next : a.tile_y;
        w_tile_x_prev <= (a.tile_x[0] != k[0]) ? a.tile_x : a_tile_x_prev;
        w_tile_y_prev <= (a.tile_y[0] != k[1]) ? a.tile_y : a_tile_y_prev;
      end
    end
    w_level <= a.level;
    w_frame <= a.frame;
    w_group <= a.group;
    w_last <= a.last;
  end

  assign walk_done = w_done;
  assign walk_done_last = w_last;
  assign walk_done_group = w_group;
  assign walk_allocate = w_allocate;
  assign walk_allocate_slot = {w_set, w_way};
  assign walk_allocate_tile_x = w_tile_x;
  assign walk_allocate_tile_y = w_tile_y;
  assign walk_allocate_level = w_level;

  // The tile end comes from the fill unit in the lane zone and is registered here, so an entry
  // turns valid one cycle after its slot state. The slot state table alone serves the lanes, and
  // the group that releases the entry leaves stage 7 at least three cycles after the slot state.
  logic end_valid;
  logic [6:0] end_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    end_slot <= done_slot;
  end

  // entry updates, on gated clocks: the tag loads only at allocation and the
  // last group at allocation or touch, so neither needs a hold multiplexer
  for (genvar k = 0; k < 4; k++) begin : g_set
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic allocate;
      logic touch;
      logic filled;
      logic released;
      logic freed;
      logic state_clk;
      logic tag_clk;
      logic last_clk;

      assign allocate = w_allocate_way[k][w];
      assign touch = w_touch_way[k][w];
      assign filled = end_valid && (end_slot == 7'(k * WAYS + w)) && (state[k][w] == FILLING);
      assign released = release_valid && (state[k][w] == VALID) && held[k][w] && (last[k][w] == release_group);
      assign freed = release_valid && release_frame_end && (state[k][w] == VALID) && (frame[k][w] == release_frame);

      clock_gate u_state_gate (
        .clk(clk),
        .enable(allocate || touch || filled || released || freed),
        .test_enable(scan_en),
        .gated_clk(state_clk)
      );

      clock_gate u_tag_gate (
        .clk(clk),
        .enable(allocate),
        .test_enable(scan_en),
        .gated_clk(tag_clk)
      );

      clock_gate u_last_gate (
        .clk(clk),
        .enable(allocate || touch),
        .test_enable(scan_en),
        .gated_clk(last_clk)
      );

      logic [1:0] entry_state;
      logic entry_held;
      logic [11:0] entry_tag_x;
      logic [11:0] entry_tag_y;
      logic [2:0] entry_level;
      logic entry_frame;
      logic [11:0] entry_last;

      always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_state <= FREE;
          entry_held <= 1'b0;
        end else if (allocate) begin
          entry_state <= FILLING;
          entry_held <= 1'b1;
        end else if (filled) begin
          entry_state <= VALID;
        end else if (touch) begin
          entry_held <= 1'b1;
        end else if (freed) begin
          entry_state <= FREE;
          entry_held <= 1'b0;
        end else if (released) begin
          entry_held <= 1'b0;
        end
      end

      always_ff @(posedge tag_clk) begin
        entry_tag_x <= w_tile_x[12:1];
        entry_tag_y <= w_tile_y[12:1];
        entry_level <= w_level;
        entry_frame <= w_frame;
      end

      always_ff @(posedge last_clk) begin
        entry_last <= w_group;
      end

      a_allocate_spare: assert property (@(posedge clk) disable iff (!rst_n)
        allocate |-> ((entry_state == FREE) || ((entry_state == VALID) && !entry_held)));

      a_end_filling: assert property (@(posedge clk) disable iff (!rst_n)
        (done_valid && (done_slot == 7'(k * WAYS + w))) |-> (entry_state == FILLING));

      a_release_filled: assert property (@(posedge clk) disable iff (!rst_n)
        (release_valid && release_frame_end && (entry_state != FREE) && (entry_frame == release_frame))
        |-> (entry_state == VALID));

      // the touch lands a cycle after the allocate stage decided it, on the tile of that pass
      a_touch_tag: assert property (@(posedge clk) disable iff (!rst_n)
        touch |-> ((entry_state != FREE)
                   && (entry_tag_x == $past((a.tile_x[0] != 1'(k % 2)) ? a_tile_x_next[12:1] : a.tile_x[12:1]))
                   && (entry_tag_y == $past((a.tile_y[0] != 1'(k / 2)) ? a_tile_y_next[12:1] : a.tile_y[12:1]))
                   && (entry_level == $past(a.level)) && (entry_frame == $past(a.frame))));

      assign state[k][w] = entry_state;
      assign held[k][w] = entry_held;
      assign tag_x[k][w] = entry_tag_x;
      assign tag_y[k][w] = entry_tag_y;
      assign level[k][w] = entry_level;
      assign frame[k][w] = entry_frame;
      assign last[k][w] = entry_last;
    end
  end

endmodule

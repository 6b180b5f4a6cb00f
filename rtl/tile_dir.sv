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

  // prefetcher lookup, touch and allocation
  input  logic walk_valid,
  input  logic [3:0][11:0] walk_tag_x,
  input  logic [3:0][11:0] walk_tag_y,
  input  logic [3:0] walk_need,
  input  logic [2:0] walk_level,
  input  logic walk_frame,
  input  logic [11:0] walk_group,
  input  logic walk_can_allocate,
  output logic walk_done,
  output logic walk_allocate,
  output logic [1:0] walk_allocate_set,
  output logic [6:0] walk_allocate_slot,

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

  logic [3:0][WAYS-1:0][1:0] state;
  logic [3:0][WAYS-1:0][11:0] tag_x;
  logic [3:0][WAYS-1:0][11:0] tag_y;
  logic [3:0][WAYS-1:0][2:0] level;
  logic [3:0][WAYS-1:0] frame;
  logic [3:0][WAYS-1:0] held;
  logic [3:0][WAYS-1:0][11:0] last;

  // directory input register
  logic look_valid;
  logic [12:0] look_tile_x;
  logic [12:0] look_tile_y;
  logic [2:0] look_level;
  logic look_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    look_tile_x <= key_tile_x;
    look_tile_y <= key_tile_y;
    look_level <= key_level;
    look_frame <= key_frame;
  end

  // the lookup's four tiles from its first: set k holds the tile of the window's column and row whose
  // lowest bits are k
  logic [12:0] look_tile_x_next;
  logic [12:0] look_tile_y_next;
  logic [3:0][11:0] look_tag_x;
  logic [3:0][11:0] look_tag_y;

  assign look_tile_x_next = look_tile_x + 13'd1;
  assign look_tile_y_next = look_tile_y + 13'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      look_tag_x[k] = (look_tile_x[0] != k[0]) ? look_tile_x_next[12:1] : look_tile_x[12:1];
      look_tag_y[k] = (look_tile_y[0] != k[1]) ? look_tile_y_next[12:1] : look_tile_y[12:1];
    end
  end

  // compares
  logic [3:0][WAYS-1:0] look_match;
  logic [3:0][WAYS-1:0] walk_match;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        logic used;
        used = state[k][w] != FREE;
        look_match[k][w] = used && (tag_x[k][w] == look_tag_x[k]) && (tag_y[k][w] == look_tag_y[k])
          && (level[k][w] == look_level) && (frame[k][w] == look_frame);
        walk_match[k][w] = used && (tag_x[k][w] == walk_tag_x[k]) && (tag_y[k][w] == walk_tag_y[k])
          && (level[k][w] == walk_level) && (frame[k][w] == walk_frame);
      end
    end
  end

  // result register
  logic [3:0] look_hit;
  logic [3:0][4:0] look_way;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      look_hit[k] = look_match[k] != '0;
      look_way[k] = 5'd0;
      for (int w = 0; w < WAYS; w++) begin
        if (look_match[k][w]) begin
          look_way[k] = look_way[k] | 5'(w);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_hit <= look_hit;
    result_way <= look_way;
  end

  // walk compare. The entries change one cycle after each decision, so every
  // pass that waits takes in the allocation of the write register each cycle
  logic [3:0] cmp_hit;
  logic [3:0][4:0] cmp_way;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cmp_hit[k] = walk_match[k] != '0;
      cmp_way[k] = 5'd0;
      for (int w = 0; w < WAYS; w++) begin
        if (walk_match[k][w]) begin
          cmp_way[k] = cmp_way[k] | 5'(w);
        end
      end
    end
  end

  // write register
  logic w_allocate;
  logic [1:0] w_set;
  logic [4:0] w_way;
  logic [11:0] w_tag_x;
  logic [11:0] w_tag_y;
  logic [2:0] w_level;
  logic w_frame;
  logic [11:0] w_group;
  logic w_done;
  logic [3:0][WAYS-1:0] w_allocate_way;
  logic [3:0][WAYS-1:0] w_touch_way;

  // pass registers: compare, skid and allocate stage
  logic cr_valid;
  logic [3:0][11:0] cr_tag_x;
  logic [3:0][11:0] cr_tag_y;
  logic [3:0] cr_need;
  logic [2:0] cr_level;
  logic cr_frame;
  logic [11:0] cr_group;
  logic [3:0] cr_hit;
  logic [3:0][4:0] cr_way;

  logic sk_valid;
  logic [3:0][11:0] sk_tag_x;
  logic [3:0][11:0] sk_tag_y;
  logic [3:0] sk_need;
  logic [2:0] sk_level;
  logic sk_frame;
  logic [11:0] sk_group;
  logic [3:0] sk_hit;
  logic [3:0][4:0] sk_way;

  logic a_valid;
  logic [3:0][11:0] a_tag_x;
  logic [3:0][11:0] a_tag_y;
  logic [3:0] a_need;
  logic [2:0] a_level;
  logic a_frame;
  logic [11:0] a_group;
  logic [3:0] a_hit;
  logic [3:0][4:0] a_way;

  // the allocation in the write register turns a miss of the same tile into a hit,
  // and a hit on the entry that it takes over into a miss
  function automatic logic [5:0] fold(input logic hit, input logic [4:0] way, input int k,
                                      input logic [11:0] tag_x, input logic [11:0] tag_y,
                                      input logic [2:0] tag_level, input logic tag_frame,
                                      input logic allocate, input logic [1:0] set, input logic [4:0] new_way,
                                      input logic [11:0] new_x, input logic [11:0] new_y,
                                      input logic [2:0] new_level, input logic new_frame);
    logic same;
    logic [5:0] result;
    same = (new_x == tag_x) && (new_y == tag_y) && (new_level == tag_level) && (new_frame == tag_frame);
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
      {cmp_hit_fold[k], cmp_way_fold[k]} = fold(cmp_hit[k], cmp_way[k], k, walk_tag_x[k], walk_tag_y[k],
        walk_level, walk_frame, w_allocate, w_set, w_way, w_tag_x, w_tag_y, w_level, w_frame);
      {cr_hit_fold[k], cr_way_fold[k]} = fold(cr_hit[k], cr_way[k], k, cr_tag_x[k], cr_tag_y[k],
        cr_level, cr_frame, w_allocate, w_set, w_way, w_tag_x, w_tag_y, w_level, w_frame);
      {sk_hit_fold[k], sk_way_fold[k]} = fold(sk_hit[k], sk_way[k], k, sk_tag_x[k], sk_tag_y[k],
        sk_level, sk_frame, w_allocate, w_set, w_way, w_tag_x, w_tag_y, w_level, w_frame);
      {a_hit_fold[k], a_way_fold[k]} = fold(a_hit[k], a_way[k], k, a_tag_x[k], a_tag_y[k],
        a_level, a_frame, w_allocate, w_set, w_way, w_tag_x, w_tag_y, w_level, w_frame);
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
      walk_miss[k] = a_valid && a_need[k] && !a_hit_fold[k];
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

  // passes in flight, counted alike by the prefetcher: one is taken in every
  // cycle with a pass presented and fewer than three in flight or one done
  logic [1:0] in_flight;
  logic take;
  logic cr_move;
  logic cr_open;

  assign take = walk_valid && ((in_flight != 2'd3) || w_done);
  assign cr_move = cr_valid && (!a_valid || complete);
  assign cr_open = !cr_valid || cr_move;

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
      a_tag_x <= cr_tag_x;
      a_tag_y <= cr_tag_y;
      a_need <= cr_need;
      a_level <= cr_level;
      a_frame <= cr_frame;
      a_group <= cr_group;
      a_hit <= cr_hit_fold;
      a_way <= cr_way_fold;
    end else begin
      a_hit <= a_hit_fold;
      a_way <= a_way_fold;
    end
    if (cr_open && sk_valid) begin
      cr_tag_x <= sk_tag_x;
      cr_tag_y <= sk_tag_y;
      cr_need <= sk_need;
      cr_level <= sk_level;
      cr_frame <= sk_frame;
      cr_group <= sk_group;
      cr_hit <= sk_hit_fold;
      cr_way <= sk_way_fold;
    end else if (cr_open) begin
      cr_tag_x <= walk_tag_x;
      cr_tag_y <= walk_tag_y;
      cr_need <= walk_need;
      cr_level <= walk_level;
      cr_frame <= walk_frame;
      cr_group <= walk_group;
      cr_hit <= cmp_hit_fold;
      cr_way <= cmp_way_fold;
    end else begin
      cr_hit <= cr_hit_fold;
      cr_way <= cr_way_fold;
    end
    if (take && !(cr_open && !sk_valid)) begin
      sk_tag_x <= walk_tag_x;
      sk_tag_y <= walk_tag_y;
      sk_need <= walk_need;
      sk_level <= walk_level;
      sk_frame <= walk_frame;
      sk_group <= walk_group;
      sk_hit <= cmp_hit_fold;
      sk_way <= cmp_way_fold;
    end else begin
      sk_hit <= sk_hit_fold;
      sk_way <= sk_way_fold;
    end
  end

  // write register: one-hot allocate and touch of every entry, touches when the pass completes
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
          w_touch_way[k][w] <= complete && a_need[k] && a_hit_fold[k] && (a_way_fold[k] == 5'(w));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (allocate_set[k]) begin
        w_set <= 2'(k);
        w_way <= spare_way[k];
        w_tag_x <= a_tag_x[k];
        w_tag_y <= a_tag_y[k];
      end
    end
    w_level <= a_level;
    w_frame <= a_frame;
    w_group <= a_group;
  end

  assign walk_done = w_done;
  assign walk_allocate = w_allocate;
  assign walk_allocate_set = w_set;
  assign walk_allocate_slot = {w_set, w_way};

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
      assign filled = done_valid && (done_slot == 7'(k * WAYS + w)) && (state[k][w] == FILLING);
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
        entry_tag_x <= w_tag_x;
        entry_tag_y <= w_tag_y;
        entry_level <= w_level;
        entry_frame <= w_frame;
      end

      always_ff @(posedge last_clk) begin
        entry_last <= w_group;
      end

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

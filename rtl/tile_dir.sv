module tile_dir
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // lane lookup at stage 2
  input  logic [3:0][11:0] look_tag_x,
  input  logic [3:0][11:0] look_tag_y,
  input  logic [2:0] look_level,
  input  logic look_frame,
  output logic [3:0] look_hit,
  output logic [3:0][4:0] look_way,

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
  input  logic done_bad,

  // groups leaving stage 5
  input  logic release_valid,
  input  logic [11:0] release_group,
  input  logic release_frame_end,
  input  logic release_frame,

  output logic [SLOTS-1:0] slot_valid,
  output logic [SLOTS-1:0] slot_bad
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] VALID = 2'd2;

  logic [3:0][WAYS-1:0][1:0] state;
  logic [3:0][WAYS-1:0][11:0] tag_x;
  logic [3:0][WAYS-1:0][11:0] tag_y;
  logic [3:0][WAYS-1:0][2:0] level;
  logic [3:0][WAYS-1:0] frame;
  logic [3:0][WAYS-1:0] bad;
  logic [3:0][WAYS-1:0] held;
  logic [3:0][WAYS-1:0][11:0] last;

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

  // walk: touch every hit, take one spare entry for the first miss that has one.
  // free entries go first, then released ones in turn from a pointer, so that
  // a tile the next rows will read again is not the first one taken
  logic [3:0] walk_hit;
  logic [3:0] spare_any;
  logic [3:0][4:0] spare_way;
  logic [3:0] spare_free;
  logic [3:0][4:0] turn;
  logic [3:0] walk_miss;
  logic [3:0] allocate_set;

  function automatic logic [5:0] lowest(input logic [WAYS-1:0] candidates);
    logic [5:0] found;
    found = 6'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (candidates[w]) begin
        found = {1'b1, 5'(w)};
      end
    end
    return found;
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [WAYS-1:0] free_ways;
      logic [WAYS-1:0] released_ways;
      logic [WAYS-1:0] after_turn;
      logic [5:0] first_free;
      logic [5:0] first_after;
      logic [5:0] first_released;
      walk_hit[k] = walk_match[k] != '0;
      for (int w = 0; w < WAYS; w++) begin
        free_ways[w] = state[k][w] == FREE;
        released_ways[w] = (state[k][w] == VALID) && !held[k][w];
        after_turn[w] = 5'(w) >= turn[k];
      end
      first_free = lowest(free_ways);
      first_after = lowest(released_ways & after_turn);
      first_released = lowest(released_ways);
      spare_any[k] = first_free[5] || first_released[5];
      spare_free[k] = first_free[5];
      if (first_free[5]) begin
        spare_way[k] = first_free[4:0];
      end else if (first_after[5]) begin
        spare_way[k] = first_after[4:0];
      end else begin
        spare_way[k] = first_released[4:0];
      end
      walk_miss[k] = walk_valid && walk_need[k] && !walk_hit[k];
    end
    allocate_set = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      if (walk_miss[k] && spare_any[k] && walk_can_allocate) begin
        allocate_set = 4'd0;
        allocate_set[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (allocate_set[k] && !spare_free[k]) begin
          turn[k] <= spare_way[k] + 5'd1;
        end
      end
    end
  end

  assign walk_done = walk_valid && (walk_miss == 4'd0);
  assign walk_allocate = allocate_set != 4'd0;

  always_comb begin
    walk_allocate_set = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (allocate_set[k]) begin
        walk_allocate_set = 2'(k);
      end
    end
    walk_allocate_slot = {walk_allocate_set, spare_way[walk_allocate_set]};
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

      assign allocate = allocate_set[k] && (spare_way[k] == 5'(w));
      assign touch = walk_valid && walk_need[k] && walk_match[k][w];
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
      logic entry_bad;
      logic [11:0] entry_tag_x;
      logic [11:0] entry_tag_y;
      logic [2:0] entry_level;
      logic entry_frame;
      logic [11:0] entry_last;

      always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_state <= FREE;
          entry_held <= 1'b0;
          entry_bad <= 1'b0;
        end else if (allocate) begin
          entry_state <= FILLING;
          entry_held <= 1'b1;
          entry_bad <= 1'b0;
        end else if (filled) begin
          entry_state <= VALID;
          entry_bad <= done_bad;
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
        entry_tag_x <= walk_tag_x[k];
        entry_tag_y <= walk_tag_y[k];
        entry_level <= walk_level;
        entry_frame <= walk_frame;
      end

      always_ff @(posedge last_clk) begin
        entry_last <= walk_group;
      end

      assign state[k][w] = entry_state;
      assign held[k][w] = entry_held;
      assign bad[k][w] = entry_bad;
      assign tag_x[k][w] = entry_tag_x;
      assign tag_y[k][w] = entry_tag_y;
      assign level[k][w] = entry_level;
      assign frame[k][w] = entry_frame;
      assign last[k][w] = entry_last;
      assign slot_valid[k * WAYS + w] = state[k][w] == VALID;
      assign slot_bad[k * WAYS + w] = bad[k][w];
    end
  end

endmodule

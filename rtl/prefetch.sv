module prefetch
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pass_rst_n,
  input  logic scan_en,

  // row descriptors over the row link
  input  logic link_valid,
  input  logic [1:0] link_kind,
  input  logic [LINK_WIDTH-1:0] link_data,
  output logic link_credit,

  // walk passes to the directory
  output logic walk_valid,
  output logic walk_compare,
  output logic [12:0] walk_tile_x,
  output logic [12:0] walk_tile_y,
  output logic [11:0] walk_even_tag_x,
  output logic [11:0] walk_even_tag_y,
  output logic [3:0] walk_need,
  output logic [2:0] walk_level,
  output logic walk_frame,
  output logic [11:0] walk_group,
  output logic walk_last,
  input  logic walk_compare_take,
  input  logic walk_reuse_take,
  output logic walk_can_allocate,
  input  logic walk_done,
  input  logic walk_done_last,
  input  logic [11:0] walk_done_group,
  input  logic walk_allocate,
  input  logic [6:0] walk_allocate_slot,
  input  logic [12:0] walk_allocate_tile_x,
  input  logic [12:0] walk_allocate_tile_y,
  input  logic [2:0] walk_allocate_level,

  // credit to the lane lookup: groups below this number are walked
  output logic [11:0] credit_group,

  // groups leaving stage 7
  input  logic [11:0] release_group,

  // tile requests to the fill unit's request buffer
  output logic request_offer,
  input  logic request_room,
  output logic [12:0] request_tile_x,
  output logic [12:0] request_tile_y,
  output logic [2:0] request_level,
  output logic [6:0] request_slot
);

  localparam int LEAD_LIMIT = 4000;
  localparam int QUEUE_DEPTH = 16;

  // The walk pass stands in the lane zone with its row buffer, so that only passes cross to the
  // east. They are registered here in a queue of two, whose room goes back from a register, and
  // the queue's head is the only source of the walk register.
  logic pass_valid;
  logic pass_room;
  logic pass_take;
  logic [12:0] pass_tile_x;
  logic [12:0] pass_tile_y;
  logic [3:0] pass_need;
  logic pass_last_in;
  logic [4:0] pass_side_in;

  walk_pass u_pass (
    .clk(clk),
    .rst_n(pass_rst_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_kind(link_kind),
    .link_data(link_data),
    .link_credit(link_credit),
    .pass_valid(pass_valid),
    .pass_room(pass_room),
    .pass_tile_x(pass_tile_x),
    .pass_tile_y(pass_tile_y),
    .pass_need(pass_need),
    .pass_last(pass_last_in),
    .pass_side(pass_side_in)
  );

  // pass queue
  logic [1:0][12:0] queued_tile_x;
  logic [1:0][12:0] queued_tile_y;
  logic [1:0][3:0] queued_need;
  logic [1:0] queued_last;
  logic [1:0][4:0] queued_side;
  logic [1:0] passes_queued;
  logic pass_write;
  logic pass_read;
  logic load;

  assign pass_room = passes_queued != 2'd2;
  assign pass_take = pass_valid && pass_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_queued <= 2'd0;
      pass_write <= 1'b0;
      pass_read <= 1'b0;
    end else begin
      passes_queued <= passes_queued + {1'b0, pass_take} - {1'b0, load};
      if (pass_take) begin
        pass_write <= !pass_write;
      end
      if (load) begin
        pass_read <= !pass_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_take) begin
      queued_tile_x[pass_write] <= pass_tile_x;
      queued_tile_y[pass_write] <= pass_tile_y;
      queued_need[pass_write] <= pass_need;
      queued_last[pass_write] <= pass_last_in;
      queued_side[pass_write] <= pass_side_in;
    end
  end

  // pass offered to the walk register
  logic [12:0] tile_x;
  logic [12:0] tile_y;
  logic [3:0] need;
  logic pass_last;
  logic [4:0] pass_side;

  assign tile_x = queued_tile_x[pass_read];
  assign tile_y = queued_tile_y[pass_read];
  assign need = queued_need[pass_read];
  assign pass_last = queued_last[pass_read];
  assign pass_side = queued_side[pass_read];

  // need by directory set, set = {tile_y[0], tile_x[0]}
  logic [3:0] set_need;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      set_need[k] = need[{tile_y[0] != k[1], tile_x[0] != k[0]}];
    end
  end

  // Kept key: a pass with the first tile, level and set index of the last pass that compared,
  // and no tile that pass did not need, reuses the directory's kept result. Only the walk
  // allocates, so a tile that the kept pass found or allocated is still in its entry.
  logic kept_valid;
  logic [12:0] kept_tile_x;
  logic [12:0] kept_tile_y;
  logic [2:0] kept_level;
  logic kept_frame;
  logic [3:0] kept_need;
  logic covered;

  assign covered = kept_valid && (tile_x == kept_tile_x) && (tile_y == kept_tile_y)
    && (pass_side[3:1] == kept_level) && (pass_side[0] == kept_frame) && ((set_need & ~kept_need) == 4'd0);

  // walk register
  logic [11:0] group_count;
  logic [1:0] groups;
  logic lead_full;
  logic w2_valid;
  logic take;

  assign groups = pass_side[4] ? 2'd2 : 2'd1;
  assign walk_valid = w2_valid && !lead_full;
  assign take = walk_compare_take || walk_reuse_take;
  assign load = (passes_queued != 2'd0) && (!w2_valid || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
      group_count <= 12'd0;
      kept_valid <= 1'b0;
    end else begin
      if (load && !covered) begin
        kept_valid <= 1'b1;
      end
      if (load) begin
        w2_valid <= 1'b1;
      end else if (take) begin
        w2_valid <= 1'b0;
      end
      if (load && pass_last) begin
        group_count <= group_count + {10'd0, groups};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      walk_compare <= !covered;
      walk_tile_x <= tile_x;
      walk_tile_y <= tile_y;
      walk_even_tag_x <= tile_x[12:1] + {11'd0, tile_x[0]};
      walk_even_tag_y <= tile_y[12:1] + {11'd0, tile_y[0]};
      walk_need <= set_need;
      walk_level <= pass_side[3:1];
      walk_frame <= pass_side[0];
      walk_group <= group_count + {10'd0, groups} - 12'd1;
      walk_last <= pass_last;
    end
    if (load && !covered) begin
      kept_tile_x <= tile_x;
      kept_tile_y <= tile_y;
      kept_level <= pass_side[3:1];
      kept_frame <= pass_side[0];
      kept_need <= set_need;
    end
  end

  // The walk stops presenting passes once the groups it has numbered lead those leaving stage 7
  // by LEAD_LIMIT, so that every group number from stage 7 to the walk is unique. The check is
  // registered because the release count comes from the lane zone, and the cycle it lags is
  // within the margin below 4096.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_full <= 1'b0;
    end else begin
      lead_full <= (group_count - release_group) >= 12'(LEAD_LIMIT);
    end
  end

  // credit for the lane lookup, given when the directory has written the last pass of a unit,
  // so that the lookup sees its tiles with its credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_group <= 12'd0;
    end else if (walk_done && walk_done_last) begin
      credit_group <= walk_done_group + 12'd1;
    end
  end

  // request queue, written from the directory's write register
  logic [QUEUE_DEPTH-1:0][12:0] queue_x;
  logic [QUEUE_DEPTH-1:0][12:0] queue_y;
  logic [QUEUE_DEPTH-1:0][2:0] queue_level;
  logic [QUEUE_DEPTH-1:0][6:0] queue_slot;
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic [4:0] queue_count;
  logic queue_pop;

  // the allocation in the directory's write register is not yet counted
  assign walk_can_allocate = (queue_count + {4'd0, walk_allocate}) < 5'(QUEUE_DEPTH);
  assign request_offer = queue_count != 5'd0;
  assign request_tile_x = queue_x[queue_head];
  assign request_tile_y = queue_y[queue_head];
  assign request_level = queue_level[queue_head];
  assign request_slot = queue_slot[queue_head];
  assign queue_pop = request_offer && request_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (walk_allocate) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_count <= queue_count + {4'd0, walk_allocate} - {4'd0, queue_pop};
    end
  end

  a_request_room: assert property (@(posedge clk) disable iff (!rst_n)
    walk_allocate |-> ((queue_count != 5'(QUEUE_DEPTH)) || queue_pop));

  always_ff @(posedge clk) begin
    if (walk_allocate) begin
      queue_x[queue_tail] <= walk_allocate_tile_x;
      queue_y[queue_tail] <= walk_allocate_tile_y;
      queue_level[queue_tail] <= walk_allocate_level;
      queue_slot[queue_tail] <= walk_allocate_slot;
    end
  end

endmodule

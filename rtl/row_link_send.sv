module row_link_send
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  head_set_t active_set [2],
  input  logic set_ready [2],

  input  logic row_valid,
  input  row_desc_t row,
  output logic row_ready,

  input  logic walk_valid,
  input  row_desc_t walk,
  output logic walk_ready,

  input  logic prefetch_credit,
  input  logic walk_credit,

  output logic link_valid,
  output logic [1:0] link_kind,
  output logic [LINK_WIDTH-1:0] link_data
);

  // credits come back through a register at each end
  logic prefetch_credit_in;
  logic walk_credit_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_credit_in <= 1'b0;
      walk_credit_in <= 1'b0;
    end else begin
      prefetch_credit_in <= prefetch_credit;
      walk_credit_in <= walk_credit;
    end
  end

  // a set is sent once when it becomes ready, ahead of any row, so that the lane zone holds
  // it before the first row of its frame can be computed
  logic set_seen [2];
  logic set_pending [2];

  // packet choice
  localparam int PREFETCH_BITS = $clog2(PREFETCH_ROWS + 1);
  localparam int WALK_BITS = $clog2(WALK_ROWS + 1);

  logic [PREFETCH_BITS-1:0] prefetch_credits;
  logic [WALK_BITS-1:0] walk_credits;
  logic sending;
  logic [3:0] flits_left;
  logic free;
  logic send_set;
  logic send_set_index;
  logic prefer_walk;
  logic send_row;
  logic send_walk;

  assign free = !sending || flits_left == 4'd0;
  assign send_set = free && (set_pending[0] || set_pending[1]);
  assign send_set_index = !set_pending[0];
  assign send_row = free && !send_set && row_valid && prefetch_credits != '0
                    && !(prefer_walk && walk_valid && walk_credits != '0);
  assign send_walk = free && !send_set && !send_row && walk_valid && walk_credits != '0;
  assign row_ready = send_row;
  assign walk_ready = send_walk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_seen[0] <= 1'b0;
      set_seen[1] <= 1'b0;
      set_pending[0] <= 1'b0;
      set_pending[1] <= 1'b0;
      prefetch_credits <= PREFETCH_BITS'(PREFETCH_ROWS);
      walk_credits <= WALK_BITS'(WALK_ROWS);
      prefer_walk <= 1'b0;
      sending <= 1'b0;
      flits_left <= 4'd0;
      link_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        set_seen[s] <= set_ready[s];
        if (set_ready[s] && !set_seen[s]) begin
          set_pending[s] <= 1'b1;
        end else if (send_set && send_set_index == 1'(s)) begin
          set_pending[s] <= 1'b0;
        end
      end
      prefetch_credits <= prefetch_credits + PREFETCH_BITS'(prefetch_credit_in) - PREFETCH_BITS'(send_row);
      walk_credits <= walk_credits + WALK_BITS'(walk_credit_in) - WALK_BITS'(send_walk);
      if (send_row) begin
        prefer_walk <= 1'b1;
      end else if (send_walk) begin
        prefer_walk <= 1'b0;
      end
      if (send_set) begin
        sending <= 1'b1;
        flits_left <= 4'(SET_FLITS - 1);
      end else if (send_row || send_walk) begin
        sending <= 1'b1;
        flits_left <= row_long ? 4'(ROW_FLITS - 1) : 4'(START_FLITS - 1);
      end else if (sending && flits_left == 4'd0) begin
        sending <= 1'b0;
      end else if (sending) begin
        flits_left <= flits_left - 4'd1;
      end
      link_valid <= send_set || send_row || send_walk || (sending && flits_left != 4'd0);
    end
  end

  // row packets, the frame's fields only on its first row
  row_desc_t row_source;
  row_start_t row_start;
  row_frame_t row_frame;
  logic row_long;

  assign row_source = send_row ? row : walk;
  assign row_long = row_source.frame_start;
  assign row_start.v = row_source.v;
  assign row_start.u = row_source.u;
  assign row_start.row = row_source.row;
  assign row_start.set_index = row_source.set_index;
  assign row_start.frame_end = row_source.frame_end;
  assign row_start.frame_start = row_source.frame_start;
  assign row_frame.head = row_source.head;
  assign row_frame.level = row_source.level;
  assign row_frame.width = row_source.width;
  assign row_frame.du = row_source.du;
  assign row_frame.dv = row_source.dv;

  // packet register, shifted out a flit a cycle
  head_set_t set_source;
  lane_set_t set_fields;
  logic [PACKET_BITS-1:0] packet;

  assign set_source = active_set[send_set_index];
  assign set_fields.altitude = set_source.altitude;
  assign set_fields.red_floor = set_source.red_floor;
  assign set_fields.yellow_high_floor = set_source.yellow_high_floor;
  assign set_fields.yellow_low_floor = set_source.yellow_low_floor;
  assign set_fields.green_high_floor = set_source.green_high_floor;
  assign set_fields.green_low_floor = set_source.green_low_floor;
  assign set_fields.red_density = set_source.red_density;
  assign set_fields.yellow_high_density = set_source.yellow_high_density;
  assign set_fields.yellow_low_density = set_source.yellow_low_density;
  assign set_fields.green_high_density = set_source.green_high_density;
  assign set_fields.green_low_density = set_source.green_low_density;

  always_ff @(posedge clk) begin
    if (send_set) begin
      packet <= PACKET_BITS'({set_fields, send_set_index});
      link_kind <= LINK_SET;
    end else if (send_row || send_walk) begin
      packet <= {(FRAME_FLITS * LINK_WIDTH)'(row_frame), (START_FLITS * LINK_WIDTH)'(row_start)};
      link_kind <= send_row ? LINK_PREFETCH_ROW : LINK_WALK_ROW;
    end else if (sending) begin
      packet <= {LINK_WIDTH'(0), packet[PACKET_BITS-1:LINK_WIDTH]};
    end
  end

  assign link_data = packet[LINK_WIDTH-1:0];

endmodule

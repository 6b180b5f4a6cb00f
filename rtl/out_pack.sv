module out_pack (
  input  logic clk,
  input  logic rst_n,

  input  logic issue,
  input  logic [3:0] issue_pixels,
  output logic room,

  input  logic group_done,
  input  logic [7:0] code [trg_pkg::LANES],
  input  logic [3:0] group_pixels,
  input  logic group_row_end,
  input  logic group_frame_start,
  input  logic [2:0] group_head,

  output logic [63:0] pix_tdata,
  output logic pix_tvalid,
  input  logic pix_tready,
  output logic pix_tlast,
  output logic pix_tuser,
  output logic [2:0] pix_tdest
);

  localparam int LANES = trg_pkg::LANES;
  // above eight lanes, groups held by a stall arrive one a cycle with more than a beat each
  localparam int BEATS = (LANES > 8) ? 12 : 3;
  localparam int SLOTS = 8 * BEATS;
  localparam int SLOT_BITS = $clog2(SLOTS + 1);
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int CAPACITY = 8 * trg_pkg::FIFO_DEPTH;
  localparam int QUEUE = 4;

  // pixels reserved from issue at stage 0 until their beat leaves on the stream
  // issue and pix_tready arrive late in the cycle, so the four outcomes are formed first and
  // these two only select
  logic [11:0] reserved;
  logic [11:0] reserved_next [4];
  logic room_next [4];
  logic pop;

  assign pop = pix_tvalid & pix_tready;
  assign reserved_next[0] = reserved;
  assign reserved_next[1] = reserved + {8'd0, issue_pixels};
  assign reserved_next[2] = reserved - 12'd8;
  assign reserved_next[3] = reserved + {8'd0, issue_pixels} - 12'd8;

  for (genvar k = 0; k < 4; k++) begin : g_room
    assign room_next[k] = reserved_next[k] <= 12'(CAPACITY - LANES);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 12'd0;
      room <= 1'b0;
    end else begin
      reserved <= reserved_next[{pop, issue}];
      room <= room_next[{pop, issue}];
    end
  end

  // packer: the group's codes are rotated to the write offset, over up to three beats
  // only the low nibble of a code is stored, because every code is below 16
  logic [SLOT_BITS-1:0] write_slot;
  logic [BEAT_BITS-1:0] write_beat;
  logic [BEAT_BITS-1:0] read_beat;
  logic [SLOT_BITS-1:0] level;
  logic [2:0] offset;

  assign offset = write_slot[2:0];

  logic [3:0] window [24];
  logic window_valid [24];

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      window[k] = 4'd0;
      window_valid[k] = 1'b0;
    end
    for (int k = 0; k < 24; k++) begin
      for (int i = 0; i < LANES; i++) begin
        if (k == int'(offset) + i) begin
          window[k] = code[i][3:0];
          window_valid[k] = 4'(i) < group_pixels;
        end
      end
    end
  end

  logic [4:0] last_position;
  logic [1:0] last_window_beat;

  assign last_position = {2'd0, offset} + {1'b0, group_pixels} - 5'd1;
  assign last_window_beat = last_position[4:3];

  logic [3:0] pixel [SLOTS];
  logic beat_last [BEATS];
  logic beat_user [BEATS];
  logic [2:0] beat_dest [BEATS];

  for (genvar b = 0; b < BEATS; b++) begin : g_beats
    logic [BEAT_BITS-1:0] distance;
    logic in_window;
    logic [1:0] window_beat;
    logic starts;

    assign distance = (BEAT_BITS'(b) >= write_beat) ? BEAT_BITS'(b) - write_beat : BEAT_BITS'(b + BEATS) - write_beat;
    assign in_window = group_done && distance < BEAT_BITS'(3);
    assign window_beat = distance[1:0];
    assign starts = in_window && window_valid[8 * window_beat];

    for (genvar s = 0; s < 8; s++) begin : g_slots
      always_ff @(posedge clk) begin
        if (in_window && window_valid[8 * window_beat + s]) begin
          pixel[8 * b + s] <= window[8 * window_beat + s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (starts) begin
        beat_user[b] <= group_frame_start && window_beat == 2'd0;
        beat_last[b] <= group_row_end && window_beat == last_window_beat;
        beat_dest[b] <= group_head;
      end else if (in_window && window_beat == 2'd0) begin
        beat_last[b] <= beat_last[b] | (group_row_end && last_window_beat == 2'd0);
      end
    end
  end

  // a complete beat goes to the FIFO write port in the next cycle
  logic beat_ready;
  logic [SLOT_BITS-1:0] level_added;
  logic [SLOT_BITS-1:0] slot_added;

  assign beat_ready = level >= SLOT_BITS'(8);
  assign level_added = group_done ? SLOT_BITS'(group_pixels) : '0;
  assign slot_added = write_slot + SLOT_BITS'(group_pixels);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_beat <= '0;
      level <= '0;
    end else begin
      level <= level + level_added - (beat_ready ? SLOT_BITS'(8) : '0);
      if (group_done) begin
        if (slot_added >= SLOT_BITS'(SLOTS)) begin
          write_slot <= slot_added - SLOT_BITS'(SLOTS);
        end else begin
          write_slot <= slot_added;
        end
      end
      if (beat_ready) begin
        read_beat <= (read_beat == BEAT_BITS'(BEATS - 1)) ? '0 : read_beat + BEAT_BITS'(1);
      end
    end
  end

  assign write_beat = BEAT_BITS'(write_slot >> 3);

  // the packer never holds more than its slots
  assert property (@(posedge clk) disable iff (!rst_n) level <= SLOT_BITS'(SLOTS));

  // FIFO write port
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic write_select_n;
  logic [7:0] write_address;
  logic [20:0] write_low;
  logic [15:0] write_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      write_select_n <= 1'b1;
    end else begin
      write_select_n <= !beat_ready;
      if (beat_ready) begin
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) begin
      write_address <= write_pointer[7:0];
      write_low <= {beat_dest[read_beat], beat_user[read_beat], beat_last[read_beat],
                    pixel[8 * read_beat + 3], pixel[8 * read_beat + 2],
                    pixel[8 * read_beat + 1], pixel[8 * read_beat]};
      write_high <= {pixel[8 * read_beat + 7], pixel[8 * read_beat + 6],
                     pixel[8 * read_beat + 5], pixel[8 * read_beat + 4]};
    end
  end

  // FIFO read port: address at one edge, sampled by the macro at the next, data after its falling edge
  logic [2:0] queue_count;
  logic read_staged;
  logic read_sampled;
  logic read_issue;
  logic read_select_n;
  logic [7:0] read_address;
  logic [31:0] read_low;
  logic [31:0] read_high;

  assign read_issue = (write_pointer != read_pointer)
                      && ({1'b0, queue_count} + {2'd0, read_staged} + {2'd0, read_sampled} < 4'(QUEUE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 9'd0;
      read_select_n <= 1'b1;
      read_staged <= 1'b0;
      read_sampled <= 1'b0;
    end else begin
      read_select_n <= !read_issue;
      read_staged <= read_issue;
      read_sampled <= read_staged;
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_pointer[7:0];
  end

  logic [31:0] unused_low;
  logic [31:0] unused_high;

  // a beat needs 37 of the 64 bits, so the bytes that no read uses are masked and tied off,
  // and bits 23:21 are written as zeros only because they share a mask byte with bit 20
  sram_256x32 u_fifo_low (
    .clk0(clk),
    .csb0(write_select_n),
    .web0(1'b0),
    .wmask0(4'b0111),
    .addr0(write_address),
    .din0({11'd0, write_low}),
    .dout0(unused_low),
    .clk1(clk),
    .csb1(read_select_n),
    .addr1(read_address),
    .dout1(read_low)
  );

  sram_256x32 u_fifo_high (
    .clk0(clk),
    .csb0(write_select_n),
    .web0(1'b0),
    .wmask0(4'b0011),
    .addr0(write_address),
    .din0({16'd0, write_high}),
    .dout0(unused_high),
    .clk1(clk),
    .csb1(read_select_n),
    .addr1(read_address),
    .dout1(read_high)
  );

  // output queue, a ring of four entries
  logic [63:0] queue_data [QUEUE];
  logic queue_last [QUEUE];
  logic queue_user [QUEUE];
  logic [2:0] queue_dest [QUEUE];
  logic [63:0] arriving_data;
  logic [1:0] queue_write;
  logic [1:0] queue_read;

  for (genvar k = 0; k < 4; k++) begin : g_unpack
    assign arriving_data[8 * k +: 8] = {4'd0, read_low[4 * k +: 4]};
    assign arriving_data[32 + 8 * k +: 8] = {4'd0, read_high[4 * k +: 4]};
  end

  logic [2:0] queue_kept;
  logic [2:0] queue_popped;

  assign queue_kept = queue_count + (read_sampled ? 3'd1 : 3'd0);
  assign queue_popped = queue_kept - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      pix_tvalid <= 1'b0;
    end else begin
      if (read_sampled) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
        queue_count <= queue_popped;
        pix_tvalid <= queue_popped != 3'd0;
      end else begin
        queue_count <= queue_kept;
        pix_tvalid <= queue_kept != 3'd0;
      end
    end
  end

  // pix_tlast and pix_tuser must be known from reset on, even while pix_tvalid is 0, so their
  // entries are reset; pix_tdest counts only with pix_tvalid, like the data
  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    always_ff @(posedge clk) begin
      if (read_sampled && queue_write == 2'(q)) begin
        queue_data[q] <= arriving_data;
        queue_dest[q] <= read_low[20:18];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_last[q] <= 1'b0;
        queue_user[q] <= 1'b0;
      end else if (read_sampled && queue_write == 2'(q)) begin
        queue_last[q] <= read_low[16];
        queue_user[q] <= read_low[17];
      end
    end
  end

  assign pix_tdata = queue_data[queue_read];
  assign pix_tlast = queue_last[queue_read];
  assign pix_tuser = queue_user[queue_read];
  assign pix_tdest = queue_dest[queue_read];

endmodule

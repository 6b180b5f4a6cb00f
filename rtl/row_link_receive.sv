module row_link_receive
  import trg_pkg::*;
#(
  parameter logic [1:0] KIND = LINK_WALK_ROW,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic link_valid,
  input  logic [1:0] link_kind,
  input  logic [LINK_WIDTH-1:0] link_data,

  output logic row_valid,
  output row_desc_t row,
  input  logic row_ready,

  output logic credit
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;

  // link input register
  logic flit_valid;
  logic [1:0] flit_kind;
  logic [LINK_WIDTH-1:0] flit_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_kind <= link_kind;
    flit_data <= link_data;
  end

  // packets of this kind: the row's own flits go to the entry at the write pointer, and the
  // frame's flits of a first row to the frame fields of its set
  logic flit_mine;
  logic [3:0] flit;
  logic long_packet;
  logic packet_long;
  logic target;
  logic packet_set;
  logic push;
  logic pop;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;

  assign flit_mine = flit_valid && flit_kind == KIND;
  assign packet_long = flit == 4'd0 ? flit_data[0] : long_packet;
  assign packet_set = flit == 4'd0 ? flit_data[2] : target;
  assign push = flit_mine && flit == (packet_long ? 4'(ROW_FLITS - 1) : 4'(START_FLITS - 1));
  assign pop = row_valid && row_ready;
  assign row_valid = count != '0;

  // target is written by the first flit of every packet before the later flits read it
  always_ff @(posedge clk) begin
    if (flit_mine && flit == 4'd0) begin
      target <= flit_data[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit <= 4'd0;
      long_packet <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        flit <= 4'd0;
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end else if (flit_mine) begin
        flit <= flit + 4'd1;
      end
      if (flit_mine && flit == 4'd0) begin
        long_packet <= flit_data[0];
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
      credit <= pop;
    end
  end

  // entries and frame fields, one clock gate for each flit
  logic [START_FLITS*LINK_WIDTH-1:0] entry [DEPTH];
  logic [FRAME_FLITS*LINK_WIDTH-1:0] frame [2];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entries
    for (genvar f = 0; f < START_FLITS; f++) begin : g_flits
      logic gated_clk;

      clock_gate u_gate (
        .clk(clk),
        .enable(flit_mine && flit == 4'(f) && write_pointer == POINTER_BITS'(e)),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      logic [LINK_WIDTH-1:0] value;

      always_ff @(posedge gated_clk) begin
        value <= flit_data;
      end

      assign entry[e][LINK_WIDTH * f +: LINK_WIDTH] = value;
    end
  end

  // the previous frame of a set has left the entries before the next one's first row arrives,
  // because the frame between them has at least one row and there are at most two entries
  for (genvar s = 0; s < 2; s++) begin : g_frames
    for (genvar f = 0; f < FRAME_FLITS; f++) begin : g_flits
      logic gated_clk;

      clock_gate u_gate (
        .clk(clk),
        .enable(flit_mine && flit == 4'(START_FLITS + f) && packet_set == 1'(s)),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      logic [LINK_WIDTH-1:0] value;

      always_ff @(posedge gated_clk) begin
        value <= flit_data;
      end

      assign frame[s][LINK_WIDTH * f +: LINK_WIDTH] = value;
    end
  end

  row_start_t head_start;
  row_frame_t head_frame;

  assign head_start = entry[read_pointer][$bits(row_start_t)-1:0];
  assign head_frame = frame[head_start.set_index][$bits(row_frame_t)-1:0];

  assign row.set_index = head_start.set_index;
  assign row.head = head_frame.head;
  assign row.level = head_frame.level;
  assign row.row = head_start.row;
  assign row.width = head_frame.width;
  assign row.frame_start = head_start.frame_start;
  assign row.frame_end = head_start.frame_end;
  assign row.u = head_start.u;
  assign row.v = head_start.v;
  assign row.du = head_frame.du;
  assign row.dv = head_frame.dv;

  // no waiting row reads the frame fields that a first row is writing
  for (genvar e = 0; e < DEPTH; e++) begin : g_frame_check
    logic [POINTER_BITS-1:0] position;
    row_start_t start;

    assign position = POINTER_BITS'((e + DEPTH - int'(read_pointer)) % DEPTH);
    assign start = entry[e][$bits(row_start_t)-1:0];

    a_frame_free: assert property (@(posedge clk) disable iff (!rst_n)
      (flit_mine && flit >= 4'(START_FLITS) && (POINTER_BITS + 1)'(position) < count)
      |-> start.set_index != packet_set);
  end

  // the sender's credits keep every entry free until its packet starts
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> count != (POINTER_BITS + 1)'(DEPTH) || pop);

endmodule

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

  // packets of this kind, written a flit at a time into the entry at the write pointer
  logic flit_mine;
  logic [3:0] flit;
  logic push;
  logic pop;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;

  assign flit_mine = flit_valid && flit_kind == KIND;
  assign push = flit_mine && flit == 4'(ROW_FLITS - 1);
  assign pop = row_valid && row_ready;
  assign row_valid = count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit <= 4'd0;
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
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
      credit <= pop;
    end
  end

  // entries, one clock gate for each flit
  logic [PACKET_BITS-1:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entries
    for (genvar f = 0; f < ROW_FLITS; f++) begin : g_flits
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

  assign row = entry[read_pointer][$bits(row_desc_t)-1:0];

  // the sender's credits keep every entry free until its packet starts
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> count != (POINTER_BITS + 1)'(DEPTH) || pop);

endmodule

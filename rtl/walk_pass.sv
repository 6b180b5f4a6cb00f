module walk_pass
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic link_valid,
  input  logic [1:0] link_kind,
  input  logic [LINK_WIDTH-1:0] link_data,
  output logic link_credit,

  output logic pass_valid,
  input  logic pass_room,
  output logic [12:0] pass_tile_x,
  output logic [12:0] pass_tile_y,
  output logic [3:0] pass_need,
  output logic pass_last,
  output logic [4:0] pass_side
);

  // the walk takes two groups at a time, so that it gains on the lanes after every wait
  localparam int UNIT = 2 * LANES;

  logic row_valid;
  row_desc_t row;
  logic row_ready;

  row_link_receive #(
    .KIND(LINK_PREFETCH_ROW),
    .DEPTH(PREFETCH_ROWS)
  ) u_receive (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_kind(link_kind),
    .link_data(link_data),
    .row_valid(row_valid),
    .row(row),
    .row_ready(row_ready),
    .credit(link_credit)
  );

  // row being walked
  logic row_active;
  logic [31:0] group_u;
  logic [31:0] group_v;
  logic [31:0] row_du;
  logic [31:0] row_dv;
  logic [31:0] step_u;
  logic [31:0] step_v;
  logic [10:0] column;
  logic [10:0] width;
  logic [2:0] level;
  logic frame;

  logic group_ready;
  logic group_send;
  logic row_last_group;
  logic pair;
  logic alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  assign row_ready = alive && !row_active;
  assign group_send = row_active && group_ready;
  assign pair = ({1'b0, column} + 12'(LANES)) < {1'b0, width};
  assign row_last_group = ({1'b0, column} + 12'(UNIT)) >= {1'b0, width};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
    end else if (row_valid && row_ready) begin
      row_active <= 1'b1;
    end else if (group_send && row_last_group) begin
      row_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid && row_ready) begin
      group_u <= row.u;
      group_v <= row.v;
      row_du <= row.du;
      row_dv <= row.dv;
      step_u <= row.du * UNIT;
      step_v <= row.dv * UNIT;
      column <= 11'd0;
      width <= row.width;
      level <= row.level;
      frame <= row.set_index;
    end else if (group_send) begin
      group_u <= group_u + step_u;
      group_v <= group_v + step_v;
      column <= column + 11'(UNIT);
    end
  end

  // passes of each unit, as the lanes will take them; the take is formed here from the
  // prefetcher's registered room, so that it does not return across the boundary
  logic [UNIT-1:0] skip;
  logic pass_take;

  assign pass_take = pass_valid && pass_room;

  assign skip = pair ? '0 : {{LANES{1'b1}}, {LANES{1'b0}}};

  dir_pass #(
    .LANES(UNIT),
    .SIDE_WIDTH(5),
    .SPAN(6),
    .TILES_ONLY(1'b1),
    .BUFFERED(1'b0)
  ) u_split (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(row_active),
    .in_ready(group_ready),
    .in_hold(1'b0),
    .in_u(group_u),
    .in_v(group_v),
    .in_du(row_du),
    .in_dv(row_dv),
    .in_side({pair, level, frame}),
    .in_skip(skip),
    .issue_allow(1'b1),
    .issue(),
    .stuck(),
    .next_tile_x(),
    .next_tile_y(),
    .next_need(),
    .next_last(),
    .next_side(),
    .out_valid(pass_valid),
    .out_take(pass_take),
    .out_tile_x(pass_tile_x),
    .out_tile_y(pass_tile_y),
    .out_need(pass_need),
    .out_wx(),
    .out_wy(),
    .out_ax(),
    .out_ay(),
    .out_lanes(),
    .out_dx(),
    .out_dy(),
    .out_fx(),
    .out_fy(),
    .out_bdx(),
    .out_bdy(),
    .out_pair(),
    .out_last(pass_last),
    .out_side(pass_side)
  );

endmodule

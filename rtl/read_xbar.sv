module read_xbar
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] side_rst_n,

  // stage 4 command
  input  logic cmd_valid,
  input  logic [3:0][6:0] cmd_slot,
  input  logic [2:0] cmd_wx,
  input  logic [2:0] cmd_wy,
  input  logic [2:0] cmd_ax,
  input  logic [2:0] cmd_ay,
  input  logic [15:0] cmd_read,
  input  logic [3:0] cmd_alert_read,
  input  logic [7:0] cmd_write,
  input  logic [1:0] cmd_alert_write,
  input  logic [LANES-1:0] cmd_lanes,
  input  logic [LANES-1:0][1:0] cmd_dx,
  input  logic [LANES-1:0][1:0] cmd_dy,
  input  logic [LANES-1:0][7:0] cmd_fx,
  input  logic [LANES-1:0][7:0] cmd_fy,
  input  logic [LANES-1:0][3:0] cmd_alert_sel,
  input  logic [LANES-1:0] cmd_bad,
  input  logic cmd_group_done,
  input  group_tag_t cmd_tag,

  // fill half-beat
  input  logic [1:0] beat_valid,
  input  logic beat_alert,
  input  logic beat_half,
  input  logic beat_upper,
  input  logic [6:0] beat_slot,
  input  logic [1:0] beat_word,
  input  logic [31:0] beat_data,

  output logic release_valid,
  output logic release_frame_end,
  output logic release_frame,

  output logic posts_valid,
  output lane_posts_t [LANES-1:0] posts,
  output group_tag_t posts_tag
);

  logic [1:0][3:0][15:0] row1;
  logic [1:0][3:0][15:0] row0;
  logic [1:0][7:0] alert1;
  logic [1:0][7:0] alert0;

  // west side holds the even rows, east side the odd rows
  for (genvar s = 0; s < 2; s++) begin : g_side
    xbar_side #(
      .SIDE(1'(s))
    ) u_side (
      .clk(clk),
      .rst_n(side_rst_n[s]),
      .cmd_slot(cmd_slot),
      .cmd_wx(cmd_wx),
      .cmd_wy(cmd_wy),
      .cmd_ax(cmd_ax),
      .cmd_ay(cmd_ay),
      .cmd_read1(cmd_read[8 + 4 * s +: 4]),
      .cmd_read0(cmd_read[4 * s +: 4]),
      .cmd_alert_read1(cmd_alert_read[2 + s]),
      .cmd_alert_read0(cmd_alert_read[s]),
      .cmd_write(cmd_write[4 * s +: 4]),
      .cmd_alert_write(cmd_alert_write[s]),
      .beat_valid(beat_valid[s]),
      .beat_alert(beat_alert),
      .beat_half(beat_half),
      .beat_upper(beat_upper),
      .beat_slot(beat_slot),
      .beat_word(beat_word),
      .beat_data(beat_data),
      .row1(row1[s]),
      .row0(row0[s]),
      .alert1(alert1[s]),
      .alert0(alert0[s])
    );
  end

  xbar_select u_select (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_wy(cmd_wy),
    .cmd_ax(cmd_ax),
    .cmd_lanes(cmd_lanes),
    .cmd_dx(cmd_dx),
    .cmd_dy(cmd_dy),
    .cmd_fx(cmd_fx),
    .cmd_fy(cmd_fy),
    .cmd_alert_sel(cmd_alert_sel),
    .cmd_bad(cmd_bad),
    .cmd_group_done(cmd_group_done),
    .cmd_tag(cmd_tag),
    .row1(row1),
    .row0(row0),
    .alert1(alert1),
    .alert0(alert0),
    .release_valid(release_valid),
    .release_frame_end(release_frame_end),
    .release_frame(release_frame),
    .posts_valid(posts_valid),
    .posts(posts),
    .posts_tag(posts_tag)
  );

endmodule

module xbar_select
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // stage 4 lane data from the arbiter
  input  logic cmd_valid,
  input  logic [2:0] cmd_wy,
  input  logic [2:0] cmd_ax,
  input  logic [LANES-1:0] cmd_lanes,
  input  logic [LANES-1:0][1:0] cmd_dx,
  input  logic [LANES-1:0][1:0] cmd_dy,
  input  logic [LANES-1:0][7:0] cmd_fx,
  input  logic [LANES-1:0][7:0] cmd_fy,
  input  logic [LANES-1:0][3:0] cmd_alert_sel,
  input  logic [LANES-1:0] cmd_bad,
  input  logic cmd_group_done,
  input  group_tag_t cmd_tag,

  // stage 6 rotated rows of each side
  input  logic [1:0][3:0][15:0] row1,
  input  logic [1:0][3:0][15:0] row0,
  input  logic [1:0][7:0] alert1,
  input  logic [1:0][7:0] alert0,

  // groups leaving stage 5
  output logic release_valid,
  output logic release_frame_end,
  output logic release_frame,

  output logic posts_valid,
  output lane_posts_t [LANES-1:0] posts,
  output group_tag_t posts_tag
);

  typedef struct packed {
    logic wy0;
    logic ax0;
    logic [LANES-1:0][1:0] dx;
    logic [LANES-1:0][1:0] dy;
    logic [LANES-1:0][7:0] fx;
    logic [LANES-1:0][7:0] fy;
    logic [LANES-1:0][3:0] alert_sel;
    logic [LANES-1:0] bad;
    group_tag_t tag;
  } lane_data_t;

  lane_data_t cmd_data;

  always_comb begin
    cmd_data.wy0 = cmd_wy[0];
    cmd_data.ax0 = cmd_ax[0];
    cmd_data.dx = cmd_dx;
    cmd_data.dy = cmd_dy;
    cmd_data.fx = cmd_fx;
    cmd_data.fy = cmd_fy;
    cmd_data.alert_sel = cmd_alert_sel;
    cmd_data.bad = cmd_bad;
    cmd_data.tag = cmd_tag;
  end

  // lane data travel beside the reads, stages 5 to 7
  logic [2:0] valid_q;
  logic [2:0] done_q;
  logic [2:0][LANES-1:0] lanes_q;
  lane_data_t [2:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 3'd0;
      done_q <= 3'd0;
    end else begin
      valid_q <= {valid_q[1:0], cmd_valid && (cmd_lanes != '0)};
      done_q <= {done_q[1:0], cmd_valid && cmd_group_done};
    end
  end

  // the lane masks are read only under valid_q
  always_ff @(posedge clk) begin
    lanes_q <= {lanes_q[1:0], cmd_valid ? cmd_lanes : {LANES{1'b0}}};
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && (cmd_lanes != '0)) begin
      data_q[0] <= cmd_data;
    end
    if (valid_q[0]) begin
      data_q[1] <= data_q[0];
    end
    if (valid_q[1]) begin
      data_q[2] <= data_q[1];
    end
  end

  assign release_valid = done_q[0];
  assign release_frame_end = data_q[0].tag.frame_end;
  assign release_frame = data_q[0].tag.set_index;

  // window register
  logic [3:0][3:0][15:0] window;
  logic [1:0][1:0][7:0] alert_window;

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      window[0] <= row1[data_q[1].wy0];
      window[1] <= row1[!data_q[1].wy0];
      window[2] <= row0[data_q[1].wy0];
      window[3] <= row0[!data_q[1].wy0];
      alert_window[0][0] <= alert1[data_q[1].ax0];
      alert_window[0][1] <= alert1[!data_q[1].ax0];
      alert_window[1][0] <= alert0[data_q[1].ax0];
      alert_window[1][1] <= alert0[!data_q[1].ax0];
    end
  end

  // lane post select
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (valid_q[2] && lanes_q[2][i]) begin
        logic [1:0] dx;
        logic [1:0] dy;
        logic [2:0] dx_next;
        logic [2:0] dy_next;
        logic [7:0] alert_byte;
        dx = data_q[2].dx[i];
        dy = data_q[2].dy[i];
        dx_next = {1'b0, dx} + 3'd1;
        dy_next = {1'b0, dy} + 3'd1;
        alert_byte = alert_window[data_q[2].alert_sel[i][3]][data_q[2].alert_sel[i][2]];
        posts[i].e00 <= window[dy][dx];
        posts[i].e10 <= window[dy][dx_next[1:0]];
        posts[i].e01 <= window[dy_next[1:0]][dx];
        posts[i].e11 <= window[dy_next[1:0]][dx_next[1:0]];
        posts[i].fx <= data_q[2].fx[i];
        posts[i].fy <= data_q[2].fy[i];
        posts[i].alert <= alert_byte[2 * data_q[2].alert_sel[i][1:0] +: 2];
        posts[i].bad <= data_q[2].bad[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posts_valid <= 1'b0;
    end else begin
      posts_valid <= done_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (done_q[2]) begin
      posts_tag <= data_q[2].tag;
    end
  end

endmodule

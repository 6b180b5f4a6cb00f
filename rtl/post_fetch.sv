module post_fetch
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic west_rst_n,
  input  logic east_rst_n,
  input  logic scan_en,

  output logic fill_req_valid,
  input  logic fill_req_ready,
  output logic [12:0] fill_req_tile_x,
  output logic [12:0] fill_req_tile_y,
  output logic [2:0] fill_req_level,
  input  logic fill_rsp_valid,
  output logic fill_rsp_ready,
  input  logic [63:0] fill_rsp_data,
  input  logic fill_rsp_last,

  input  logic link_valid,
  input  logic [1:0] link_kind,
  input  logic [LINK_WIDTH-1:0] link_data,
  output logic link_credit,

  input  logic group_valid,
  input  group_desc_t group,
  output logic group_ready,

  output logic posts_valid,
  output lane_posts_t [LANES-1:0] posts,
  output group_tag_t posts_tag,

  output logic [15:0] discarded_count,
  output logic [15:0] bad_count
);

  // lane key and result buses, between the lane zone and the directory
  logic key_valid;
  logic [12:0] key_tile_x;
  logic [12:0] key_tile_y;
  logic [2:0] key_level;
  logic key_frame;
  logic result_valid;
  logic [3:0] result_hit;
  logic [3:0][4:0] result_way;

  // walk passes and allocations, between the prefetcher and the directory
  logic walk_valid;
  logic walk_compare;
  logic [12:0] walk_tile_x;
  logic [12:0] walk_tile_y;
  logic [11:0] walk_even_tag_x;
  logic [11:0] walk_even_tag_y;
  logic [3:0] walk_need;
  logic [2:0] walk_level;
  logic walk_frame;
  logic [11:0] walk_group;
  logic walk_last;
  logic walk_can_allocate;
  logic walk_done;
  logic walk_done_last;
  logic [11:0] walk_done_group;
  logic walk_allocate;
  logic [6:0] walk_allocate_slot;
  logic [12:0] walk_allocate_tile_x;
  logic [12:0] walk_allocate_tile_y;
  logic [2:0] walk_allocate_level;
  logic [11:0] credit_group;

  // use of the compare port: lane takes are counted at the compare, reuses and group numbers
  // where each lookup is presented (stage 1 for the lanes, the walk register for the walk)
  logic lane_lookup_take;
  logic lane_lookup_reuse;
  logic [11:0] lane_lookup_group;
  logic walk_lookup_take;
  logic walk_lookup_reuse;
  logic [11:0] walk_lookup_group;

  assign walk_lookup_group = walk_group;

  // tile ends and groups leaving stage 7
  logic done_valid;
  logic [6:0] done_slot;
  logic done_bad;
  logic release_valid;
  logic release_frame_end;
  logic release_frame;
  logic [11:0] release_group;

  logic request_offer;
  logic request_room;
  logic [12:0] request_tile_x;
  logic [12:0] request_tile_y;
  logic [2:0] request_level;
  logic [6:0] request_slot;

  // stages 1 to 4
  logic pass_valid;
  logic pass_ready;
  logic pass_stall;
  logic [3:0][4:0] pass_way;
  logic [3:0][6:0] pass_slot;
  logic [3:0] pass_need;
  logic [2:0] pass_wx;
  logic [2:0] pass_wy;
  logic [2:0] pass_ax;
  logic [2:0] pass_ay;
  logic [LANES-1:0] pass_lanes;
  logic [LANES-1:0][3:0] pass_quad_use;
  logic [LANES-1:0][15:0] pass_bank_use;
  logic [LANES-1:0][3:0] pass_alert_use;
  logic [LANES-1:0][1:0] pass_dx;
  logic [LANES-1:0][1:0] pass_dy;
  logic [LANES-1:0][7:0] pass_fx;
  logic [LANES-1:0][7:0] pass_fy;
  logic [LANES-1:0][3:0] pass_alert_sel;
  logic pass_group_last;
  group_tag_t pass_tag;

  dir_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .group_valid(group_valid),
    .group(group),
    .group_ready(group_ready),
    .key_valid(key_valid),
    .key_tile_x(key_tile_x),
    .key_tile_y(key_tile_y),
    .key_level(key_level),
    .key_frame(key_frame),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_way(result_way),
    .credit_group(credit_group),
    .lookup_reuse(lane_lookup_reuse),
    .lookup_group(lane_lookup_group),
    .pass_valid(pass_valid),
    .pass_ready(pass_ready),
    .pass_stall(pass_stall),
    .pass_way(pass_way),
    .pass_slot(pass_slot),
    .pass_need(pass_need),
    .pass_wx(pass_wx),
    .pass_wy(pass_wy),
    .pass_ax(pass_ax),
    .pass_ay(pass_ay),
    .pass_lanes(pass_lanes),
    .pass_quad_use(pass_quad_use),
    .pass_bank_use(pass_bank_use),
    .pass_alert_use(pass_alert_use),
    .pass_dx(pass_dx),
    .pass_dy(pass_dy),
    .pass_fx(pass_fx),
    .pass_fy(pass_fy),
    .pass_alert_sel(pass_alert_sel),
    .pass_group_last(pass_group_last),
    .pass_tag(pass_tag)
  );

  tile_dir u_dir (
    .clk(clk),
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .key_valid(key_valid),
    .key_tile_x(key_tile_x),
    .key_tile_y(key_tile_y),
    .key_level(key_level),
    .key_frame(key_frame),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_way(result_way),
    .lane_compare(lane_lookup_take),
    .walk_valid(walk_valid),
    .walk_compare(walk_compare),
    .walk_tile_x(walk_tile_x),
    .walk_tile_y(walk_tile_y),
    .walk_even_tag_x(walk_even_tag_x),
    .walk_even_tag_y(walk_even_tag_y),
    .walk_need(walk_need),
    .walk_level(walk_level),
    .walk_frame(walk_frame),
    .walk_group(walk_group),
    .walk_last(walk_last),
    .walk_compare_take(walk_lookup_take),
    .walk_reuse_take(walk_lookup_reuse),
    .walk_can_allocate(walk_can_allocate),
    .walk_done(walk_done),
    .walk_done_last(walk_done_last),
    .walk_done_group(walk_done_group),
    .walk_allocate(walk_allocate),
    .walk_allocate_slot(walk_allocate_slot),
    .walk_allocate_tile_x(walk_allocate_tile_x),
    .walk_allocate_tile_y(walk_allocate_tile_y),
    .walk_allocate_level(walk_allocate_level),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .release_valid(release_valid),
    .release_group(release_group),
    .release_frame_end(release_frame_end),
    .release_frame(release_frame)
  );

  prefetch u_prefetch (
    .clk(clk),
    .rst_n(east_rst_n),
    .pass_rst_n(rst_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_kind(link_kind),
    .link_data(link_data),
    .link_credit(link_credit),
    .walk_valid(walk_valid),
    .walk_compare(walk_compare),
    .walk_tile_x(walk_tile_x),
    .walk_tile_y(walk_tile_y),
    .walk_even_tag_x(walk_even_tag_x),
    .walk_even_tag_y(walk_even_tag_y),
    .walk_need(walk_need),
    .walk_level(walk_level),
    .walk_frame(walk_frame),
    .walk_group(walk_group),
    .walk_last(walk_last),
    .walk_compare_take(walk_lookup_take),
    .walk_reuse_take(walk_lookup_reuse),
    .walk_can_allocate(walk_can_allocate),
    .walk_done(walk_done),
    .walk_done_last(walk_done_last),
    .walk_done_group(walk_done_group),
    .walk_allocate(walk_allocate),
    .walk_allocate_slot(walk_allocate_slot),
    .walk_allocate_tile_x(walk_allocate_tile_x),
    .walk_allocate_tile_y(walk_allocate_tile_y),
    .walk_allocate_level(walk_allocate_level),
    .credit_group(credit_group),
    .release_group(release_group),
    .request_offer(request_offer),
    .request_room(request_room),
    .request_tile_x(request_tile_x),
    .request_tile_y(request_tile_y),
    .request_level(request_level),
    .request_slot(request_slot)
  );

  // fill beats to the sides, port 0 requests to the arbiter
  logic [1:0] beat_valid;
  logic beat_alert;
  logic beat_half;
  logic beat_upper;
  logic [6:0] beat_slot;
  logic [1:0] beat_word;
  logic [31:0] beat_data;
  logic [7:0] write_request;
  logic [7:0] write_force;
  logic [7:0] write_grant;
  logic [1:0] alert_write_request;
  logic [1:0] alert_write_force;
  logic [1:0] alert_write_grant;

  fill_unit u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .request_offer(request_offer),
    .request_room(request_room),
    .request_tile_x(request_tile_x),
    .request_tile_y(request_tile_y),
    .request_level(request_level),
    .request_slot(request_slot),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_tile_x(fill_req_tile_x),
    .fill_req_tile_y(fill_req_tile_y),
    .fill_req_level(fill_req_level),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_data(fill_rsp_data),
    .fill_rsp_last(fill_rsp_last),
    .beat_valid(beat_valid),
    .beat_alert(beat_alert),
    .beat_half(beat_half),
    .beat_upper(beat_upper),
    .beat_slot(beat_slot),
    .beat_word(beat_word),
    .beat_data(beat_data),
    .write_request(write_request),
    .write_force(write_force),
    .write_grant(write_grant),
    .alert_write_request(alert_write_request),
    .alert_write_force(alert_write_force),
    .alert_write_grant(alert_write_grant),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_bad(done_bad),
    .discarded_count(discarded_count),
    .bad_count(bad_count)
  );

  // slot states, written by allocations and tile ends and read for the entries that each set's
  // lookup hit; quadrant q lies in set s ^ q when quadrant 0 lies in set s
  logic [3:0] hit_valid;
  logic [3:0] hit_bad;
  logic [3:0] pass_tile_valid;
  logic [3:0] pass_tile_bad;

  slot_state u_slot_state (
    .clk(clk),
    .allocate_valid(walk_allocate),
    .allocate_slot(walk_allocate_slot),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_bad(done_bad),
    .read_way(pass_way),
    .read_valid(hit_valid),
    .read_bad(hit_bad)
  );

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pass_tile_valid[q] = hit_valid[pass_slot[0][6:5] ^ 2'(q)];
      pass_tile_bad[q] = hit_bad[pass_slot[0][6:5] ^ 2'(q)];
    end
  end

  // stage 5
  logic cmd_valid;
  logic [3:0][6:0] cmd_slot;
  logic [2:0] cmd_wx;
  logic [2:0] cmd_wy;
  logic [2:0] cmd_ax;
  logic [2:0] cmd_ay;
  logic [15:0] cmd_read;
  logic [3:0] cmd_alert_read;
  logic [7:0] cmd_write;
  logic [1:0] cmd_alert_write;
  logic [LANES-1:0] cmd_lanes;
  logic [LANES-1:0][1:0] cmd_dx;
  logic [LANES-1:0][1:0] cmd_dy;
  logic [LANES-1:0][7:0] cmd_fx;
  logic [LANES-1:0][7:0] cmd_fy;
  logic [LANES-1:0][3:0] cmd_alert_sel;
  logic [LANES-1:0] cmd_bad;
  logic cmd_group_done;
  group_tag_t cmd_tag;

  bank_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .pass_valid(pass_valid),
    .pass_ready(pass_ready),
    .stall(pass_stall),
    .pass_slot(pass_slot),
    .pass_need(pass_need),
    .pass_wx(pass_wx),
    .pass_wy(pass_wy),
    .pass_ax(pass_ax),
    .pass_ay(pass_ay),
    .pass_lanes(pass_lanes),
    .pass_quad_use(pass_quad_use),
    .pass_bank_use(pass_bank_use),
    .pass_alert_use(pass_alert_use),
    .pass_dx(pass_dx),
    .pass_dy(pass_dy),
    .pass_fx(pass_fx),
    .pass_fy(pass_fy),
    .pass_alert_sel(pass_alert_sel),
    .pass_group_last(pass_group_last),
    .pass_tag(pass_tag),
    .pass_tile_valid(pass_tile_valid),
    .pass_tile_bad(pass_tile_bad),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_bad(done_bad),
    .write_request(write_request),
    .write_force(write_force),
    .write_grant(write_grant),
    .alert_write_request(alert_write_request),
    .alert_write_force(alert_write_force),
    .alert_write_grant(alert_write_grant),
    .cmd_valid(cmd_valid),
    .cmd_slot(cmd_slot),
    .cmd_wx(cmd_wx),
    .cmd_wy(cmd_wy),
    .cmd_ax(cmd_ax),
    .cmd_ay(cmd_ay),
    .cmd_read(cmd_read),
    .cmd_alert_read(cmd_alert_read),
    .cmd_write(cmd_write),
    .cmd_alert_write(cmd_alert_write),
    .cmd_lanes(cmd_lanes),
    .cmd_dx(cmd_dx),
    .cmd_dy(cmd_dy),
    .cmd_fx(cmd_fx),
    .cmd_fy(cmd_fy),
    .cmd_alert_sel(cmd_alert_sel),
    .cmd_bad(cmd_bad),
    .cmd_group_done(cmd_group_done),
    .cmd_tag(cmd_tag)
  );

  // stages 6 to 9
  read_xbar u_xbar (
    .clk(clk),
    .rst_n(rst_n),
    .side_rst_n({east_rst_n, west_rst_n}),
    .cmd_valid(cmd_valid),
    .cmd_slot(cmd_slot),
    .cmd_wx(cmd_wx),
    .cmd_wy(cmd_wy),
    .cmd_ax(cmd_ax),
    .cmd_ay(cmd_ay),
    .cmd_read(cmd_read),
    .cmd_alert_read(cmd_alert_read),
    .cmd_write(cmd_write),
    .cmd_alert_write(cmd_alert_write),
    .cmd_lanes(cmd_lanes),
    .cmd_dx(cmd_dx),
    .cmd_dy(cmd_dy),
    .cmd_fx(cmd_fx),
    .cmd_fy(cmd_fy),
    .cmd_alert_sel(cmd_alert_sel),
    .cmd_bad(cmd_bad),
    .cmd_group_done(cmd_group_done),
    .cmd_tag(cmd_tag),
    .beat_valid(beat_valid),
    .beat_alert(beat_alert),
    .beat_half(beat_half),
    .beat_upper(beat_upper),
    .beat_slot(beat_slot),
    .beat_word(beat_word),
    .beat_data(beat_data),
    .release_valid(release_valid),
    .release_frame_end(release_frame_end),
    .release_frame(release_frame),
    .posts_valid(posts_valid),
    .posts(posts),
    .posts_tag(posts_tag)
  );

  // group numbers at stage 7, in step with the walk's
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_group <= 12'd0;
    end else if (release_valid) begin
      release_group <= release_group + 12'd1;
    end
  end

endmodule

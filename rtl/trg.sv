module trg (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  output logic fill_req_valid,
  input  logic fill_req_ready,
  output logic [12:0] fill_req_tile_x,
  output logic [12:0] fill_req_tile_y,
  output logic [2:0] fill_req_level,
  input  logic fill_rsp_valid,
  output logic fill_rsp_ready,
  input  logic [63:0] fill_rsp_data,
  input  logic fill_rsp_last,

  output logic [63:0] pix_tdata,
  output logic pix_tvalid,
  input  logic pix_tready,
  output logic pix_tlast,
  output logic pix_tuser,
  output logic [2:0] pix_tdest,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  import trg_pkg::*;

  // chains are stitched after placement, which connects these ports
  assign scan_out = 9'd0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .release_in(1'b1),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .release_in(1'b1),
    .scan_mode(scan_mode),
    .rst_n_out(apb_rst_n)
  );

  // Each region of the core takes the reset through a stage of its own, so that the reset's recovery
  // path to a register never runs the length of the strip. The pin clears every stage at once, and
  // the stages release from the synchronized reset, two edges after it, so every region leaves reset
  // on the same edge. Each passes the pin through in scan mode.
  logic west_rst_n;
  logic lane_rst_n;
  logic east_rst_n;

  reset_sync u_west_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .release_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(west_rst_n)
  );

  reset_sync u_lane_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .release_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(lane_rst_n)
  );

  reset_sync u_east_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .release_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(east_rst_n)
  );

  // APB registers and the crossings
  logic [HEADS-1:0] commit;
  logic [HEADS-1:0] control;
  logic control_write;
  logic [HEADS-1:0] pending;
  logic core_alive_seen;
  logic [HEADS-1:0] status_holds;
  logic [15:0] status_discarded;
  logic [15:0] status_bad;
  logic [2:0] committed_head;
  logic [3:0] committed_word;
  logic [31:0] committed_data;

  apb_regs u_apb_regs (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .commit(commit),
    .control(control),
    .control_write(control_write),
    .pending(pending),
    .core_alive_seen(core_alive_seen),
    .status_holds(status_holds),
    .status_discarded(status_discarded),
    .status_bad(status_bad),
    .committed_head(committed_head),
    .committed_word(committed_word),
    .committed_data(committed_data)
  );

  logic received;
  logic [2:0] received_head;
  logic [3:0] received_word;
  logic [31:0] received_data;
  logic buffer_full;
  logic [HEADS-1:0] holds;
  logic [HEADS-1:0] enable;
  logic enable_valid;
  logic [15:0] discarded_count;
  logic [15:0] bad_count;

  cfg_cdc u_cfg_cdc (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .commit(commit),
    .control(control),
    .control_write(control_write),
    .pending(pending),
    .core_alive_seen(core_alive_seen),
    .status_holds(status_holds),
    .status_discarded(status_discarded),
    .status_bad(status_bad),
    .committed_head(committed_head),
    .committed_word(committed_word),
    .committed_data(committed_data),
    .received(received),
    .received_head(received_head),
    .received_word(received_word),
    .received_data(received_data),
    .buffer_full(buffer_full),
    .holds(holds),
    .enable(enable),
    .enable_valid(enable_valid),
    .discarded_count(discarded_count),
    .bad_count(bad_count)
  );

  // the core's copies of the sets, beside the frame sequencer that loads them
  logic [2:0] read_head;
  logic [3:0] read_word;
  logic [31:0] read_data;
  logic [HEADS-1:0] load_busy;
  logic [HEADS-1:0] copy_busy;

  set_store u_set_store (
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .received(received),
    .received_head(received_head),
    .received_word(received_word),
    .received_data(received_data),
    .buffer_full(buffer_full),
    .read_head(read_head),
    .read_word(read_word),
    .read_data(read_data),
    .load_busy(load_busy),
    .copy_busy(copy_busy),
    .holds(holds)
  );

  // frames and the row mapper
  head_set_t active_set [2];
  logic [2:0] set_head [2];
  logic set_ready [2];
  logic set_release;
  logic set_release_index;

  frame_seq u_frame_seq (
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .holds(holds),
    .enable(enable),
    .enable_valid(enable_valid),
    .set_release(set_release),
    .set_release_index(set_release_index),
    .active_set(active_set),
    .set_head(set_head),
    .set_ready(set_ready),
    .read_head(read_head),
    .read_word(read_word),
    .read_data(read_data),
    .load_busy(load_busy),
    .copy_busy(copy_busy)
  );

  logic row_valid;
  row_desc_t row;
  logic row_ready;
  logic walk_valid;
  row_desc_t walk;
  logic walk_ready;

  row_mapper u_row_mapper (
    .clk(clk),
    .rst_n(west_rst_n),
    .active_set(active_set),
    .set_head(set_head),
    .set_ready(set_ready),
    .row_valid(row_valid),
    .row(row),
    .row_ready(row_ready),
    .walk_valid(walk_valid),
    .walk(walk),
    .walk_ready(walk_ready)
  );

  // row link from the west spine: set packets for the lane tags, rows for the prefetcher and the group walk
  logic link_valid;
  logic [1:0] link_kind;
  logic [LINK_WIDTH-1:0] link_data;
  logic prefetch_credit;
  logic walk_credit;

  row_link_send u_row_link (
    .clk(clk),
    .rst_n(west_rst_n),
    .active_set(active_set),
    .set_ready(set_ready),
    .row_valid(row_valid),
    .row(row),
    .row_ready(row_ready),
    .walk_valid(walk_valid),
    .walk(walk),
    .walk_ready(walk_ready),
    .prefetch_credit(prefetch_credit),
    .walk_credit(walk_credit),
    .link_valid(link_valid),
    .link_kind(link_kind),
    .link_data(link_data)
  );

  // groups, stage 0
  logic group_valid;
  group_desc_t group;
  logic group_ready;
  logic room;
  logic issue;
  logic [3:0] issue_pixels;

  group_walk u_group_walk (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_kind(link_kind),
    .link_data(link_data),
    .walk_credit(walk_credit),
    .group_valid(group_valid),
    .group(group),
    .group_ready(group_ready),
    .room(room),
    .issue(issue),
    .issue_pixels(issue_pixels)
  );

  // tile cache and post fetch, stages 1 to 9
  logic posts_valid;
  lane_posts_t [LANES-1:0] posts;
  group_tag_t posts_tag;

  post_fetch u_post_fetch (
    .clk(clk),
    .rst_n(lane_rst_n),
    .west_rst_n(west_rst_n),
    .east_rst_n(east_rst_n),
    .scan_en(scan_en),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_tile_x(fill_req_tile_x),
    .fill_req_tile_y(fill_req_tile_y),
    .fill_req_level(fill_req_level),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_data(fill_rsp_data),
    .fill_rsp_last(fill_rsp_last),
    .link_valid(link_valid),
    .link_kind(link_kind),
    .link_data(link_data),
    .link_credit(prefetch_credit),
    .group_valid(group_valid),
    .group(group),
    .group_ready(group_ready),
    .posts_valid(posts_valid),
    .posts(posts),
    .posts_tag(posts_tag),
    .discarded_count(discarded_count),
    .bad_count(bad_count)
  );

  // lanes, stages 10 to 13
  logic lane_valid [LANES];
  logic [1:0] row_phase;
  logic [1:0] column_phase;
  logic [4:0] density [5];
  logic [17:0] negative_threshold [5];
  logic group_done;
  logic [3:0] group_pixels;
  logic group_row_end;
  logic group_frame_start;
  logic group_frame_end;
  logic [2:0] group_head;
  logic group_set;

  lane_tag u_lane_tag (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .posts_valid(posts_valid),
    .posts_tag(posts_tag),
    .link_valid(link_valid),
    .link_kind(link_kind),
    .link_data(link_data),
    .lane_valid(lane_valid),
    .row_phase(row_phase),
    .column_phase(column_phase),
    .density(density),
    .negative_threshold(negative_threshold),
    .group_done(group_done),
    .group_pixels(group_pixels),
    .group_row_end(group_row_end),
    .group_frame_start(group_frame_start),
    .group_frame_end(group_frame_end),
    .group_head(group_head),
    .group_set(group_set)
  );

  // a set is free once the last group of its frame has left the lane output register
  assign set_release = group_done && group_frame_end;
  assign set_release_index = group_set;

  logic [7:0] code [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane #(
      .INDEX(i)
    ) u_lane (
      .clk(clk),
      .rst_n(lane_rst_n),
      .scan_en(scan_en),
      .post_valid(lane_valid[i]),
      .post(posts[i]),
      .row_phase(row_phase),
      .column_phase(column_phase),
      .density(density),
      .negative_threshold(negative_threshold),
      .code(code[i])
    );
  end

  // packer, output FIFO and pixel stream
  out_pack u_out_pack (
    .clk(clk),
    .rst_n(lane_rst_n),
    .issue(issue),
    .issue_pixels(issue_pixels),
    .room(room),
    .group_done(group_done),
    .code(code),
    .group_pixels(group_pixels),
    .group_row_end(group_row_end),
    .group_frame_start(group_frame_start),
    .group_head(group_head),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .pix_tdest(pix_tdest)
  );

  // pipeline latency, stage 0 to the lane output register
  logic [22:0] stage0_id;
  logic [22:0] stage9_id;

  assign stage0_id = {group.set_index, group.row, group.column};
  assign stage9_id = {posts_tag.set_index, posts_tag.row, posts_tag.column};

  // When a group's posts leave stage 9 and group_ready has been 1 in each of the eleven cycles
  // before, so that nothing held the group at stage 0 or behind it (a stall, a pass split, a wait
  // for credit), the same group (by set, row and column) entered the stage 0 register exactly ten
  // cycles earlier. The lane output register follows four cycles after stage 9, which makes the
  // 14 cycles from stage 0.
  a_front_latency: assert property (@(posedge clk) disable iff (!lane_rst_n)
    (posts_valid && $past(group_ready, 1) && $past(group_ready, 2) && $past(group_ready, 3)
     && $past(group_ready, 4) && $past(group_ready, 5) && $past(group_ready, 6) && $past(group_ready, 7)
     && $past(group_ready, 8) && $past(group_ready, 9) && $past(group_ready, 10) && $past(group_ready, 11))
    |-> ($past(issue, 11) && ($past(stage0_id, 10) == stage9_id)));

  a_lane_latency: assert property (@(posedge clk) disable iff (!lane_rst_n)
    group_done == $past(posts_valid, 4));

endmodule

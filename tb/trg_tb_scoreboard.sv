module trg_tb_scoreboard
  import trg_tb_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pix_tvalid,
  output logic pix_tready,
  input  logic [63:0] pix_tdata,
  input  logic pix_tlast,
  input  logic pix_tuser,
  input  logic [2:0] pix_tdest
);

  // frame in progress
  bit frame_active = 0;
  int frame_head;
  int frame_row;
  int frame_beat;
  int candidates [$];
  real frame_floor_time;
  logic [31:0] frame_crc;
  int frame_no_data;
  int frame_warning;
  int frame_mismatches;

  // frames since the last core reset
  real frame_start_times [$];
  real frame_end_times [$];
  longint frame_end_cycle;
  longint cycle;

  // throughput over rows
  longint measure_ends [$];
  int measure_widths [$];

  // stream handshake rules
  logic held_valid;
  logic [63:0] held_data;
  logic held_last;
  logic held_user;
  logic [2:0] held_dest;
  bit tready_state;

  function automatic int newest_written(int head);
    int newest;
    newest = -1;
    for (int index = 0; index < set_history[head].size(); index++) begin
      if (set_history[head][index].written < $realtime)
        newest = index;
    end
    return newest;
  endfunction

  // earliest set the frame may use, from the last frame, resets and acknowledged commits
  function automatic int oldest_allowed(int head, real floor_time);
    int oldest;
    oldest = used_set[head];
    if (reset_floor[head] > oldest)
      oldest = reset_floor[head];
    for (int index = 0; index < set_history[head].size(); index++) begin
      if (set_history[head][index].ack_seen && set_history[head][index].acked < floor_time && index > oldest)
        oldest = index;
    end
    return oldest;
  endfunction

  // codes that one pixel may take given the tile deliveries since the frame's floor
  function automatic bit pixel_allowed(head_regs_t regs, int column, int row, logic [7:0] observed, output bit missing);
    pixel_eval_t pixel;
    longint keys [5];
    delivery_t list [$];
    bit bad_possible;
    bit good_possible;
    bit allowed;
    missing = 0;
    pixel = evaluate_pixel(regs, column, row);
    if (history_exact)
      return observed == final_code(pixel.lit_code, post_alert(0, pixel.level, pixel.near_x, pixel.near_y), 1'b0);
    keys[0] = tile_key(pixel.level, pixel.x, pixel.y);
    keys[1] = tile_key(pixel.level, (pixel.x + 1) & 16'hffff, pixel.y);
    keys[2] = tile_key(pixel.level, pixel.x, (pixel.y + 1) & 16'hffff);
    keys[3] = tile_key(pixel.level, (pixel.x + 1) & 16'hffff, (pixel.y + 1) & 16'hffff);
    keys[4] = tile_key(pixel.level, pixel.near_x, pixel.near_y);
    bad_possible = 0;
    good_possible = 1;
    for (int k = 0; k < 5; k++) begin
      bit tile_good;
      bit tile_seen;
      tile_good = 0;
      tile_seen = 0;
      if (deliveries.exists(keys[k])) begin
        list = deliveries[keys[k]];
        foreach (list[d]) begin
          if (list[d].requested >= frame_floor_time && list[d].done <= $realtime) begin
            tile_seen = 1;
            if (list[d].bad)
              bad_possible = 1;
            else
              tile_good = 1;
          end
        end
      end
      if (!tile_seen)
        missing = 1;
      if (!tile_good)
        good_possible = 0;
    end
    allowed = 0;
    if (bad_possible && observed == CODE_NO_DATA)
      allowed = 1;
    if (good_possible && deliveries.exists(keys[4])) begin
      list = deliveries[keys[4]];
      foreach (list[d]) begin
        if (list[d].requested >= frame_floor_time && list[d].done <= $realtime && !list[d].bad) begin
          if (observed == final_code(pixel.lit_code, post_alert(list[d].version, pixel.level, pixel.near_x, pixel.near_y), 1'b0))
            allowed = 1;
        end
      end
    end
    return allowed;
  endfunction

  function automatic bit beat_matches(int head, int set_index, int row, int beat, logic [63:0] data, output int first_bad, output bit missing);
    head_regs_t regs;
    bit pixel_missing;
    regs = set_history[head][set_index].regs;
    first_bad = -1;
    missing = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (!pixel_allowed(regs, beat * 8 + lane, row, data[8 * lane +: 8], pixel_missing)) begin
        if (first_bad < 0)
          first_bad = lane;
      end
      if (pixel_missing)
        missing = 1;
    end
    return first_bad < 0;
  endfunction

  function automatic logic [63:0] expected_beat(int head, int set_index, int row, int beat);
    logic [63:0] data;
    for (int lane = 0; lane < 8; lane++)
      data[8 * lane +: 8] = plain_pixel(set_history[head][set_index].regs, beat * 8 + lane, row);
    return data;
  endfunction

  function automatic bit round_robin_due(int head);
    int next_head;
    next_head = last_head;
    for (int step = 0; step < HEADS; step++) begin
      next_head = (next_head + 1) % HEADS;
      if (ctrl_value[next_head])
        return next_head == head;
    end
    return 1;
  endfunction

  function automatic void start_frame(int head);
    int count;
    int oldest;
    int newest;
    count = frame_start_times.size();
    if (count >= lag_frames)
      frame_floor_time = frame_start_times[count - lag_frames];
    else
      frame_floor_time = core_release_time;
    if (floor_from_end && frame_end_times.size() >= lag_frames)
      frame_floor_time = frame_end_times[frame_end_times.size() - lag_frames] - floor_margin_ns;
    if (frame_floor_time < floor_all_left)
      frame_floor_time = floor_all_left;
    if (count >= lag_frames + 1 && last_control_event < frame_start_times[count - 1 - lag_frames] && !round_robin_due(head))
      report_error($sformatf("frame of head %0d out of round-robin order after head %0d (enable %b)", head, last_head, ctrl_value));
    if (frame_start_times.size() > 0 && cycle - frame_end_cycle > longint'(max_frame_gap))
      max_frame_gap = int'(cycle - frame_end_cycle);
    frame_start_times.push_back($realtime);
    frame_active = 1;
    frame_head = head;
    frame_row = 0;
    frame_beat = 0;
    frame_crc = 32'hffff_ffff;
    frame_no_data = 0;
    frame_warning = 0;
    frame_mismatches = 0;
    candidates.delete();
    oldest = oldest_allowed(head, frame_floor_time);
    newest = newest_written(head);
    if (oldest < 0)
      oldest = 0;
    for (int index = oldest; index <= newest; index++) begin
      if (!set_history[head][index].excluded)
        candidates.push_back(index);
    end
    if (candidates.size() == 0)
      report_error($sformatf("frame of head %0d started, but no committed set can be in use", head));
    if (trace)
      $display("%0t frame start head %0d sets %0d to %0d", $time, head, oldest, newest);
    last_head = head;
  endfunction

  function automatic void finish_frame();
    int chosen;
    chosen = (candidates.size() > 0) ? candidates[0] : -1;
    if (chosen >= 0 && chosen > used_set[frame_head])
      used_set[frame_head] = chosen;

    // a commit cut by an APB reset that this frame could have used was dropped
    for (int index = chosen + 1; chosen >= 0 && index < set_history[frame_head].size(); index++) begin
      if (set_history[frame_head][index].dropped_at > 0.0 && frame_floor_time > set_history[frame_head][index].dropped_at + 100.0)
        set_history[frame_head][index].excluded = 1;
    end
    frames_done++;
    frames_done_head[frame_head]++;
    no_data_pixels += frame_no_data;
    warning_pixels += frame_warning;
    last_frame_crc = ~frame_crc;
    last_frame_set = chosen;
    last_set_of_head[frame_head] = chosen;
    if (print_frames && chosen >= 0) begin
      string words;
      words = "";
      for (int index = 0; index < HEAD_REGISTERS; index++)
        words = {words, $sformatf(" %08x", head_register(set_history[frame_head][chosen].regs, index))};
      $display("FRAME %0d head %0d crc %08x alert %0d regs%s", frames_done, frame_head, ~frame_crc, history_exact ? 0 : -1, words);
    end
    frame_active = 0;
    frame_end_cycle = cycle;
    frame_end_times.push_back($realtime);
  endfunction

  function automatic void row_done();
    if (!measure_active) begin
      measure_ends.delete();
      measure_widths.delete();
      return;
    end
    measure_ends.push_back(cycle);
    measure_widths.push_back(frame_width(set_history[frame_head][candidates[0]].regs));
    if (measure_ends.size() > 33) begin
      measure_ends.pop_front();
      measure_widths.pop_front();
    end
    if (measure_ends.size() == 33) begin
      int pixels;
      real rate;
      pixels = 0;
      for (int k = 1; k < 33; k++)
        pixels += measure_widths[k];
      rate = real'(pixels) / real'(measure_ends[32] - measure_ends[0]) / real'(LANES);
      if (rate < phase_min_rate)
        phase_min_rate = rate;
      if (rate < overall_min_rate)
        overall_min_rate = rate;
    end
  endfunction

  function automatic void take_beat();
    int row_beats;
    int keep [$];
    int first_bad;
    bit missing;
    head_regs_t regs;

    if (pix_tuser) begin
      if (frame_active)
        report_error($sformatf("head %0d frame cut at row %0d beat %0d by a new frame", frame_head, frame_row, frame_beat));
      start_frame(int'(pix_tdest));
    end else if (!frame_active) begin
      report_error($sformatf("beat without a frame start (tdest %0d)", pix_tdest));
      return;
    end
    if (int'(pix_tdest) != frame_head)
      report_error($sformatf("tdest %0d inside a frame of head %0d", pix_tdest, frame_head));
    if (candidates.size() == 0)
      return;

    // keep the sets that explain every beat so far
    foreach (candidates[k]) begin
      regs = set_history[frame_head][candidates[k]].regs;
      if (frame_row < frame_height(regs) && frame_beat < frame_width(regs) / 8) begin
        if (beat_matches(frame_head, candidates[k], frame_row, frame_beat, pix_tdata, first_bad, missing)) begin
          if (pix_tlast == (frame_beat == frame_width(regs) / 8 - 1))
            keep.push_back(candidates[k]);
        end
      end
    end
    if (keep.size() == 0) begin
      int set_index;
      logic [63:0] expected;
      frame_mismatches++;
      set_index = candidates[candidates.size() - 1];
      regs = set_history[frame_head][set_index].regs;
      expected = expected_beat(frame_head, set_index, frame_row, frame_beat);
      void'(beat_matches(frame_head, set_index, frame_row, frame_beat, pix_tdata, first_bad, missing));
      report_error($sformatf("head %0d frame %0d row %0d beat %0d: got %016x last %0d, expected %016x last %0d (set %0d, first pixel off %0d)%s%s",
                             frame_head, frames_done + 1, frame_row, frame_beat, pix_tdata, pix_tlast, expected,
                             frame_beat == frame_width(regs) / 8 - 1, set_index, first_bad,
                             history_exact ? "" : " with alert version 0 and no bad tile shown",
                             missing ? ", and a tile has no delivery since the frame's set was taken" : ""));
    end else begin
      candidates = keep;
    end

    for (int lane = 0; lane < 8; lane++) begin
      frame_crc = crc32_byte(frame_crc, pix_tdata[8 * lane +: 8]);
      if (pix_tdata[8 * lane +: 8] == CODE_NO_DATA)
        frame_no_data++;
      if (pix_tdata[8 * lane +: 8] == CODE_WARNING)
        frame_warning++;
    end

    // position
    regs = set_history[frame_head][candidates[0]].regs;
    row_beats = frame_width(regs) / 8;
    frame_beat++;
    if (frame_beat >= row_beats || pix_tlast) begin
      row_done();
      frame_beat = 0;
      frame_row++;
      if (frame_row >= frame_height(regs))
        finish_frame();
    end
  endfunction

  // ready pattern: runs of random length, high for tready_percent of the time
  always @(posedge clk) begin
    if (tready_percent >= 100) begin
      tready_state <= 1'b1;
    end else if ($urandom_range(15) == 0) begin
      tready_state <= ($urandom_range(99) < tready_percent);
    end else if (tready_burst == 0) begin
      tready_state <= ($urandom_range(99) < tready_percent);
    end
  end

  assign pix_tready = tready_state;

  always @(posedge clk or negedge rst_n) begin
    if (!armed) begin
      frame_active = 0;
      held_valid <= 1'b0;
    end else if (!rst_n) begin
      if (frame_active)
        frames_cut++;
      frame_active = 0;
      frame_start_times.delete();
      frame_end_times.delete();
      measure_ends.delete();
      measure_widths.delete();
      held_valid <= 1'b0;
    end else begin
      cycle <= cycle + 1;

      // four-state and handshake rules
      if ($isunknown(pix_tvalid))
        report_error("pix_tvalid unknown");
      else if (pix_tvalid && $isunknown({pix_tdata, pix_tlast, pix_tuser, pix_tdest}))
        report_error("pixel beat with unknown bits");
      if (held_valid && !(pix_tvalid && pix_tdata == held_data && pix_tlast == held_last && pix_tuser == held_user && pix_tdest == held_dest))
        report_error("pixel beat changed or dropped before pix_tready");
      held_valid <= pix_tvalid && !pix_tready;
      held_data <= pix_tdata;
      held_last <= pix_tlast;
      held_user <= pix_tuser;
      held_dest <= pix_tdest;

      if (pix_tvalid === 1'b1 && pix_tready) begin
        beats_taken++;
        take_beat();
      end
    end
  end

endmodule

  int rate_width = 72;
  int rate_height = 64;
  int rate_round_frames = 7;
  int rate_rounds = 4;

  // pixel port timing of the frames that a round measures
  bit rate_measure = 0;
  bit rate_in_frame = 0;
  int rate_frames_started = 0;
  int rate_frame_rows;
  int rate_frame_pixels;
  int rate_row_pixels;
  longint rate_frame_first;
  longint rate_last_frame_end = -1;
  longint rate_row_ends [$];
  int rate_row_widths [$];
  int rate_finished [$];
  int rate_round;
  int rate_windows = 0;
  real rate_least = 1.0e9;
  int rate_least_round = -1;
  int rate_least_frame = -1;
  real rate_round_least;
  real rate_frame_least = 1.0e9;
  real rate_round_frame_least;
  longint rate_frame_pixel_sum = 0;
  longint rate_frame_cycle_sum = 0;
  longint rate_longest_gap = 0;

  always @(posedge clk) begin
    if (rst_n && rate_measure && pix_tvalid === 1'b1 && pix_tready === 1'b1) begin
      if (pix_tuser) begin
        rate_frames_started++;
        rate_in_frame = (rate_frames_started <= rate_round_frames);
        rate_frame_first = cycle;
        rate_frame_rows = 0;
        rate_frame_pixels = 0;
        rate_row_pixels = 0;
        if (rate_in_frame && rate_last_frame_end >= 0 && cycle - rate_last_frame_end > rate_longest_gap)
          rate_longest_gap = cycle - rate_last_frame_end;

        // the scoreboard stops at the first frame after the round, as this block does
        if (!rate_in_frame)
          measure_active = 0;
      end
      if (rate_in_frame) begin
        rate_row_pixels += 8;
        rate_frame_pixels += 8;
      end
      if (rate_in_frame && pix_tlast) begin
        rate_row_ends.push_back(cycle);
        rate_row_widths.push_back(rate_row_pixels);
        rate_row_pixels = 0;
        rate_frame_rows++;

        // 32 rows from the end of the row before them
        if (rate_row_ends.size() == 33) begin
          int pixels;
          real rate;
          pixels = 0;
          for (int k = 1; k < 33; k++)
            pixels += rate_row_widths[k];
          rate = real'(pixels) / real'(rate_row_ends[32] - rate_row_ends[0]) / real'(LANES);
          rate_windows++;
          if (rate < rate_round_least)
            rate_round_least = rate;
          if (rate < rate_least) begin
            rate_least = rate;
            rate_least_round = rate_round;
            rate_least_frame = rate_frames_started;
          end
          rate_row_ends.pop_front();
          rate_row_widths.pop_front();
        end

        // from the frame's first beat to its last
        if (rate_frame_rows == rate_height) begin
          real rate;
          rate = real'(rate_frame_pixels) / real'(cycle - rate_frame_first + 1) / real'(LANES);
          if (rate < rate_round_frame_least)
            rate_round_frame_least = rate;
          if (rate < rate_frame_least)
            rate_frame_least = rate;
          rate_frame_pixel_sum += rate_frame_pixels;
          rate_frame_cycle_sum += cycle - rate_frame_first + 1;
          rate_last_frame_end = cycle;
          rate_finished.push_back(int'(pix_tdest));
          rate_in_frame = 0;
        end
      end
    end
  end

  function automatic void read_rate_options();
    void'($value$plusargs("width=%d", rate_width));
    void'($value$plusargs("height=%d", rate_height));
    void'($value$plusargs("round_frames=%d", rate_round_frames));
    void'($value$plusargs("rounds=%d", rate_rounds));
  endfunction

  // own altitude within 600 ft of the terrain under the own ship, so that few frames are of one
  // color and the pixels tell a frame's set from the one before
  function automatic head_regs_t throughput_regs();
    head_regs_t regs;
    int ground;
    regs = random_regs(rate_width, rate_height, 4.0, 4.0);
    ground = post_elevation(frame_level(regs), int'(regs.pos_x[31:16]), int'(regs.pos_y[31:16]));
    regs.altitude = {16'h0, 16'(ground + int'($urandom_range(1200)) - 600)};
    return regs;
  endfunction

  // next frame of the round to leave the port, read at the falling edge so that the
  // scoreboard has finished the frame
  task automatic wait_rate_frame(output int head);
    int waited;
    waited = 0;
    while (rate_finished.size() == 0) begin
      @(negedge clk);
      waited++;
      if (waited > 50 * rate_width * rate_height + 100000) begin
        report_error($sformatf("throughput: round %0d, no frame in %0d cycles after %0d of %0d", rate_round, waited,
                               rate_frames_started, rate_round_frames));
        show_status();
        finish_bench();
      end
    end
    head = rate_finished.pop_front();
  endtask

  // worst legal workload: every frame of six heads at a new position, heading and map level,
  // at four pixels per post and a fetch latency of 500 cycles. each round starts from an idle
  // block, and its rate windows stay inside it
  task automatic test_throughput_sets();
    int drawn_set [HEADS];
    int alike;
    read_rate_options();
    fetch_latency = 500;
    lag_frames = 2;
    tready_percent = 100;
    if (rate_round_frames * rate_height < 33)
      report_error($sformatf("throughput: %0d frames of %0d rows hold no window of 32 rows", rate_round_frames, rate_height));
    power_on();
    foreach (drawn_set[head])
      drawn_set[head] = -1;
    alike = 0;

    for (rate_round = 0; rate_round < rate_rounds; rate_round++) begin
      int done;
      for (int head = 0; head < HEADS; head++)
        write_head(head, throughput_regs());
      commit_and_wait(6'h3f);

      // fresh windows in the testbench and in the scoreboard
      floor_all_left = $realtime;
      rate_frames_started = 0;
      rate_in_frame = 0;
      rate_last_frame_end = -1;
      rate_row_ends.delete();
      rate_row_widths.delete();
      rate_finished.delete();
      rate_round_least = 1.0e9;
      rate_round_frame_least = 1.0e9;
      scoreboard.measure_ends.delete();
      scoreboard.measure_widths.delete();
      rate_measure = 1;
      measure_active = 1;
      set_ctrl(6'h3f);

      // a head draws again six frames later, so its next set is committed when its frame ends
      done = 0;
      while (done < rate_round_frames) begin
        int head;
        wait_rate_frame(head);
        done++;
        if (last_set_of_head[head] == drawn_set[head]) begin
          if (frames_differ(set_history[head][set_history[head].size() - 1].regs, set_history[head][drawn_set[head]].regs))
            report_error($sformatf("throughput: round %0d frame %0d of head %0d drew the set of the head's frame before",
                                   rate_round, done, head));
          else
            alike++;
        end
        drawn_set[head] = last_set_of_head[head];
        if (done + HEADS <= rate_round_frames) begin
          write_head(head, throughput_regs());
          commit(6'b1 << head);
        end
      end
      rate_measure = 0;
      measure_active = 0;
      set_ctrl(6'h00);

      // wait for 6000 idle cycles rather than the usual 200, because a frame already started
      // stalls for a row of tiles, over 2000 cycles at 1280 pixels
      quiet_until_idle(400000, 6000);
      $display("throughput round %0d: least rate over 32 rows %0.3f, least frame rate %0.3f", rate_round,
               rate_round_least, rate_round_frame_least);
    end

    $display("throughput: %0d rounds of %0d frames of %0dx%0d, %0d windows, least rate over 32 rows in round %0d at frame %0d",
             rate_rounds, rate_round_frames, rate_width, rate_height, rate_windows, rate_least_round, rate_least_frame);
    $display("longest gap between two frames of a round: %0d cycles", rate_longest_gap);
    $display("frames drawn alike by their set and the head's set before: %0d", alike);
    $display("FIGURE least_rate_32_rows %0.3f", rate_least);
    $display("FIGURE frame_rate %0.3f", rate_frame_least);
    $display("FIGURE mean_frame_rate %0.3f",
             real'(rate_frame_pixel_sum) / real'(rate_frame_cycle_sum > 0 ? rate_frame_cycle_sum : 1) / real'(LANES));
    if (rate_windows == 0)
      report_error("throughput: no window of 32 rows was measured");
    else if (overall_min_rate > rate_least + 1.0e-9 || overall_min_rate < rate_least - 1.0e-9)
      report_error($sformatf("throughput: the scoreboard measured %0.4f over 32 rows, the testbench %0.4f", overall_min_rate, rate_least));
    else if (rate_least < 0.6)
      report_error($sformatf("throughput: %0dx%0d, least rate over 32 rows %0.3f pixels per cycle per lane, below 0.6",
                             rate_width, rate_height, rate_least));
  endtask

  function automatic bit throughput_test(input string name);
    return name == "throughput_sets";
  endfunction

  // generous: a frame at one pixel in 16 cycles, every round drained
  function automatic real throughput_limit_us(input string name);
    read_rate_options();
    return 1000.0 + real'(rate_rounds) * (real'(rate_round_frames) * (16.0 * real'(rate_width * rate_height) + 5000.0) + 60000.0)
           * period_ns / 1000.0;
  endfunction

  task automatic run_throughput(input string name);
    case (name)
      "throughput_sets": test_throughput_sets();
      default: report_error($sformatf("no throughput test named %s", name));
    endcase
  endtask

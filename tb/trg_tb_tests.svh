  int plus_rows;
  int plus_width;
  int plus_frames;

  task automatic read_run_options(input int rows, input int width, input int frames);
    plus_rows = rows;
    plus_width = width;
    plus_frames = frames;
    void'($value$plusargs("rows=%d", plus_rows));
    void'($value$plusargs("width=%d", plus_width));
    void'($value$plusargs("frames=%d", plus_frames));
    void'($value$plusargs("latency=%d", fetch_latency));
  endtask

  // an APB transfer attempted in reset must not be taken
  task automatic probe_apb_in_reset();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = REG_ID;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (3) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_register_access();
    logic [31:0] data;
    head_regs_t regs;
    logic [31:0] masks [HEAD_REGISTERS] = '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'h0007_ffff,
                                            32'h0000_ffff, 32'h07ff_07ff, 32'h07ff_07ff, 32'hffff_ffff,
                                            32'hffff_ffff, 32'h0000_ffff, 32'h1f1f_1f1f, 32'h0000_001f};
    apb_expect(REG_ID, 32'hffff_ffff, {16'h5452, 8'(HEADS), 8'(LANES)}, "ID");
    apb_expect(REG_CTRL, 32'h0000_003f, 32'h0, "CTRL after reset");
    apb_expect(REG_COMMIT, 32'h0000_003f, 32'h0, "COMMIT after reset");
    apb_expect(REG_STATUS, 32'h0000_013f, 32'h0000_0100, "STATUS after reset");
    apb_write(REG_ID, 32'h1234_5678, 1);
    apb_write(REG_STATUS, 32'h3f, 1);
    apb_write(REG_FILL_STATUS, 32'hffff_ffff, 1);
    apb_expect(REG_ID, 32'hffff_ffff, {16'h5452, 8'(HEADS), 8'(LANES)}, "ID after a refused write");
    foreach (masks[index]) begin
      apb_read(HEAD_BASE + HEAD_STRIDE * 2 + 12'(4 * index), data);
      if (data != 32'h0)
        report_error($sformatf("head 2 register %0d reads %08x after reset", index, data));
    end
    for (logic [11:0] address = 12'h014; address < 12'h100; address += 12'h4c) begin
      apb_read(address, data, 1);
      if (data != 32'h0)
        report_error($sformatf("unmapped %03x reads %08x", address, data));
      apb_write(address, 32'hffff_ffff, 1);
    end
    apb_read(HEAD_BASE + HEAD_STRIDE * 6, data, 1);
    apb_read(HEAD_BASE + 12'h30, data, 1);
    apb_read(12'hffc, data, 1);

    // staged registers of every head read back what was written
    for (int head = 0; head < HEADS; head++) begin
      for (int index = 0; index < HEAD_REGISTERS; index++)
        regs[32 * index +: 32] = $urandom;
      write_head(head, regs);
    end
    for (int head = 0; head < HEADS; head++) begin
      foreach (masks[index]) begin
        apb_read(HEAD_BASE + HEAD_STRIDE * 12'(head) + 12'(4 * index), data);
        if ((data & masks[index]) != (head_register(staged[head], index) & masks[index]))
          report_error($sformatf("head %0d register %0d reads %08x, written %08x", head, index, data,
                                 head_register(staged[head], index)));
      end
    end
    apb_expect(REG_COMMIT, 32'h0000_003f, 32'h0, "COMMIT after staged writes");
  endtask

  // basic: pixel-exact frames at several scales and headings, two heads on different levels and altitudes
  task automatic test_basic();
    real headings [7] = '{0.0, 30.0, 90.0, 135.0, 200.0, 271.0, 333.0};
    real scales [7] = '{4.0, 6.0, 8.0, 16.0, 32.0, 5.0, 4.5};
    print_frames = 1;
    lag_frames = 3;
    fetch_latency = 60;
    power_on();
    check_register_access();

    for (int step = 0; step < 7; step++) begin
      write_head(0, make_regs(3000.3 + 40.0 * step, 7000.7, headings[step], scales[step], 2, 3300 + 100 * step, 160, 12));
      write_head(1, make_regs(41000.5, 23000.25 + 40.0 * step, headings[step] + 90.0, scales[6 - step], 5, 4600 - 150 * step, 128, 16));
      commit_and_wait(6'b000011);
      if (step == 0) begin
        set_ctrl(6'b000011);
        wait_first_beat(3000, "the first frame after reset");
      end
      wait_head_frames(0, 2, 40000, "basic");
      wait_head_frames(1, 2, 40000, "basic");
    end
    expect_status(6'b000011, "basic");
    expect_fill_status(0, 0, "basic");

    // each head change goes to disjoint tiles, so every frame starts cold
    if (max_frame_gap > 2000)
      report_error($sformatf("%0d cycles between two frames at a fetch latency of %0d", max_frame_gap, fetch_latency));
  endtask

  // workload: headings around the circle at four pixels per post, three heads, fetch latency 500
  task automatic test_workload();
    real headings [16] = '{0.0, 45.0, 90.0, 135.0, 180.0, 225.0, 270.0, 315.0, 22.5, 67.5, 112.5, 157.5, 202.5, 247.5, 292.5, 337.5};
    int issued;
    real start_ns;
    real heading_of [3];
    read_run_options(40, 1280, 12);
    fetch_latency = 500;
    void'($value$plusargs("latency=%d", fetch_latency));
    lag_frames = 2;
    power_on();
    for (int head = 0; head < 3; head++)
      write_head(head, make_regs(5000.0 + 3000.0 * head, 9000.0 + 2000.0 * head, headings[head], 4.0, head, 4000 + 500 * head, plus_width, plus_rows));
    commit_and_wait(6'b000111);
    set_ctrl(6'b000111);
    issued = 3;
    wait_first_beat(5000, "the first frame after reset");
    measure_active = 1;
    start_ns = $realtime;
    $display("FIGURE workload_start_ns %0.0f", start_ns);

    // recommit each head with the next heading as soon as its frame ends
    for (int head = 0; head < 3; head++)
      heading_of[head] = headings[head];
    while (frames_done < plus_frames) begin
      int head;
      phase_min_rate = 1.0e9;
      wait_frames(1, 400000, "workload");
      head = last_head;
      $display("workload frame %0d, head %0d, heading about %0.1f: least lane pixels per cycle over 32 rows ending in it %0.3f",
               frames_done, head, heading_of[head], phase_min_rate);
      if (issued < plus_frames) begin
        write_head(head, make_regs(5000.0 + 3000.0 * head + 37.0 * issued, 9000.0 + 2000.0 * head - 23.0 * issued,
                                   headings[issued % 16], 4.0, head, 4000 + 500 * head, plus_width, plus_rows));
        commit(6'b1 << head);
        heading_of[head] = headings[issued % 16];
        issued++;
      end
    end
    measure_active = 0;
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    $display("workload: %0d frames of %0dx%0d, fetch latency %0d, least lane pixels per cycle over 32 rows %0.3f",
             frames_done, plus_width, plus_rows, fetch_latency, overall_min_rate);
    $display("FIGURE lane_pixels_per_cycle %0.3f", overall_min_rate);

    // the bar holds at every lane count, and at 9 and 10 lanes a packer overflow shows as lost or shifted pixels
    if (overall_min_rate < 0.6)
      report_error($sformatf("%0d lanes: %0.3f pixels per cycle per lane, below 0.6", LANES, overall_min_rate));
  endtask

  // latency: throughput at fetch latencies of 100 and 300 cycles, at 0 and 45 degrees; the
  // workload run gives 500 cycles at every heading
  task automatic test_latency();
    int latencies [2] = '{100, 300};
    real headings [2] = '{0.0, 45.0};
    read_run_options(17, 1280, 2);
    lag_frames = 2;
    power_on();
    for (int phase = 0; phase < 4; phase++) begin
      int latency;
      real heading;
      latency = latencies[phase / 2];
      heading = headings[phase % 2];
      if (phase > 0) begin
        set_ctrl(6'b000000);
        quiet_until_idle(200000);
      end
      fetch_latency = latency;
      write_head(0, make_regs(12000.0 + 1000.0 * phase, 4000.0, heading, 4.0, 1, 3500, plus_width, plus_rows));
      write_head(1, make_regs(30000.0, 50000.0 - 1000.0 * phase, heading, 4.0, 4, 5200, plus_width, plus_rows));
      commit_and_wait(6'b000011);
      set_ctrl(6'b000011);
      wait_first_beat(20000, "a cold start");
      phase_min_rate = 1.0e9;
      measure_active = 1;
      wait_frames(plus_frames, 400000, "latency");
      measure_active = 0;
      $display("latency %0d heading %0.0f: least lane pixels per cycle over 32 rows %0.3f", latency, heading, phase_min_rate);
      if (phase_min_rate < 0.6)
        report_error($sformatf("fetch latency %0d, heading %0.0f: %0.3f pixels per cycle per lane, below 0.6", latency, heading, phase_min_rate));
    end
  endtask

  // core reset alone in mid-traffic, the fetch model reset with it, accesses right after release
  task automatic test_core_reset();
    lag_frames = 3;
    fetch_latency = 60;
    power_on();
    write_head(0, make_regs(2100.5, 3300.25, 20.0, 4.0, 1, 3800, 192, 16));
    write_head(1, make_regs(60000.0, 100.0, 200.0, 5.0, 6, 4100, 128, 20));
    commit_and_wait(6'b000011);
    set_ctrl(6'b000011);
    wait_first_beat(3000, "the first frame after reset");
    wait_frames(2, 60000, "before the core reset");

    for (int round = 0; round < 3; round++) begin
      // stop in the middle of a frame while tiles are in flight
      wait (fill_rsp_valid === 1'b1);
      wait_cycles(7 + 13 * round);
      write_head(round % 2, make_regs(2100.5 + 50.0 * round, 3300.25, 20.0 + 45.0 * round, 4.0 + round, 1 + round, 3800 - 300 * round, 192, 16));
      if (round == 1)
        commit(6'b1 << (round % 2));
      wait (pix_tvalid === 1'b1);
      wait_cycles(3 * round);
      #(1.7 * round);
      core_reset_begin();
      #(200.0 + 37.0 * round);
      unrequested_after_reset = 1;
      fork
        core_reset_end();
        begin
          // APB access in the first pclk cycle after release
          if (round != 1)
            commit(6'b1 << (round % 2));
        end
      join
      wait_first_beat(3000, "a core reset");
      unrequested_after_reset = 0;
      wait_commit(6'b000011);
      expect_fill_status(1, 0, "after a core reset");
      expect_status(6'b000011, "after a core reset");
      wait_head_frames(0, 2, 80000, "after a core reset");
      wait_head_frames(1, 2, 80000, "after a core reset");
    end
  endtask

  // APB reset alone in mid-traffic with a commit in progress
  task automatic test_apb_reset();
    head_regs_t kept [2];
    int started;
    lag_frames = 3;
    fetch_latency = 40;
    power_on();
    kept[0] = make_regs(8000.0, 8000.0, 60.0, 8.0, 3, 2500, 64, 8);
    kept[1] = make_regs(16000.0, 100.0, 300.0, 6.0, 0, 5500, 96, 6);
    write_head(0, kept[0]);
    write_head(1, kept[1]);
    commit_and_wait(6'b000011);
    set_ctrl(6'b000011);
    wait_first_beat(3000, "the first frame after reset");
    wait_frames(3, 40000, "before the APB reset");

    for (int round = 0; round < 2; round++) begin
      int cut_before;
      write_head(round, make_regs(8000.0 + 100.0 * round, 8100.0, 10.0, 8.0, 3, 1500, 64, 8));
      cut_before = frames_cut;
      commit(6'b1 << round);
      repeat (round) @(posedge pclk);
      #(3.3 * round);
      apb_reset_begin();
      probe_apb_in_reset();
      #(200.0 - 100.0);
      apb_reset_end();

      // first pclk cycle after release
      apb_waits_allowed = 1;
      apb_expect(REG_CTRL, 32'h0000_003f, 32'h0, "CTRL after an APB reset");
      apb_waits_allowed = 0;
      apb_expect(REG_COMMIT, 32'h0000_003f, 32'h0, "COMMIT after an APB reset");
      apb_expect(HEAD_BASE + 12'h10, 32'h0000_ffff, 32'h0, "ALTITUDE of head 0 after an APB reset");
      expect_status(6'b000011, "after an APB reset");

      // rendering stops once CTRL (0) has reached the core
      started = frames_done;
      wait_cycles(3000);
      if (frames_done - started > 3)
        report_error($sformatf("%0d frames after an APB reset, before CTRL was written again", frames_done - started));
      started = frames_done;
      wait_cycles(1500);
      if (frames_done != started)
        report_error("frames still start after an APB reset");
      if (frames_cut != cut_before)
        report_error("a frame was cut by an APB reset");

      // the core kept its sets
      set_ctrl(6'b000011);
      wait_head_frames(0, 2, 40000, "after an APB reset");
      wait_head_frames(1, 2, 40000, "after an APB reset");
      write_head(0, make_regs(8200.0, 8000.0, 100.0, 8.0, 2, 2000 - 300 * round, 64, 8));
      write_head(1, make_regs(16000.0, 200.0, 300.0, 6.0, 0, 5000 + 100 * round, 96, 6));
      commit_and_wait(6'b000011);
      wait_head_frames(0, 3, 40000, "after an APB reset and new commits");
      wait_head_frames(1, 3, 40000, "after an APB reset and new commits");
    end

    // with scan_mode at 1 the pin drives the domain, so the access right after release
    // needs no wait state, and the synchronizer has released before scan_mode falls again
    @(negedge pclk);
    scan_mode = 1'b1;
    apb_expect(REG_ID, 32'hffff_ffff, {16'h5452, 8'(HEADS), 8'(LANES)}, "ID with scan_mode at 1");
    apb_reset_begin();
    probe_apb_in_reset();
    #(200.0 - 100.0);
    apb_reset_end();
    apb_expect(REG_CTRL, 32'h0000_003f, 32'h0, "CTRL right after an APB reset with scan_mode at 1");
    apb_expect(REG_ID, 32'hffff_ffff, {16'h5452, 8'(HEADS), 8'(LANES)}, "ID after an APB reset with scan_mode at 1");
    @(negedge pclk);
    scan_mode = 1'b0;
    apb_expect(REG_ID, 32'hffff_ffff, {16'h5452, 8'(HEADS), 8'(LANES)}, "ID after scan_mode fell");
  endtask

  // both resets at their minimum length, alone and together, swept over a set transfer
  task automatic test_reset_sweep();
    int offsets;
    int taken;
    int dropped;
    real start;
    offsets = 28;
    taken = 0;
    dropped = 0;
    void'($value$plusargs("offsets=%d", offsets));
    lag_frames = 4;
    fetch_latency = 20;

    // the power-up state is random in this run, and the resets come before the first clock edge
    power_on(200.0);
    write_head(0, make_regs(100.0, 200.0, 0.0, 32.0, 0, 3000, 16, 2));
    write_head(1, make_regs(300.0, 400.0, 90.0, 24.0, 1, 3500, 8, 3));
    commit_and_wait(6'b000011);
    write_head(1, make_regs(300.0, 400.0, 90.0, 24.0, 1, 3600, 8, 3));
    start = $realtime;
    commit_and_wait(6'b000010);
    $display("a set transfer takes about %0.0f ns (COMMIT polled every 40 ns)", $realtime - start);
    set_ctrl(6'b000011);
    wait_first_beat(3000, "the first frame after reset");
    wait_frames(4, 20000, "before the sweep");

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        int head;
        real phase;
        head = offset % 2;
        write_head(head, make_regs(100.0 + 200.0 * head, 200.0 + 200.0 * head, 90.0 * head, 32.0 - 8.0 * head, head,
                                   3000 + 37 * offset + 500 * kind, 16 - 8 * head, 2 + head));
        commit(6'b1 << head);
        wait_cycles(offset);
        phase = 0.5 + real'($urandom_range(800)) / 100.0;
        #(phase);
        if (kind != 1)
          core_reset_begin();
        if (kind != 0)
          apb_reset_begin();
        #200.0;
        if (kind != 1)
          core_reset_end();
        if (kind != 0)
          apb_reset_end();

        if (kind == 0) begin
          wait_commit(6'b000011);
        end else begin
          apb_waits_allowed = 1;
          set_ctrl(6'b000011);
          apb_waits_allowed = 0;
        end
        if (kind == 2) begin
          write_head(0, make_regs(100.0, 200.0, 0.0, 32.0, 0, 2900 - offset, 16, 2));
          write_head(1, make_regs(300.0, 400.0, 90.0, 24.0, 1, 3700 + offset, 8, 3));
          commit_and_wait(6'b000011);
        end
        wait_head_frames(0, 1, 20000, "after a reset in the sweep");
        wait_head_frames(1, 1, 20000, "after a reset in the sweep");
        if (kind == 1 && used_set[head] == set_history[head].size() - 1)
          taken++;
        else if (kind == 1)
          dropped++;
      end
      if (kind == 1)
        $display("commits cut by an APB reset: %0d taken whole, %0d dropped or not yet drawn", taken, dropped);
      $display("reset sweep kind %0d: %0d offsets, %0d frames so far", kind, offsets, frames_done);
    end
    wait_head_frames(0, lag_frames + 1, 20000, "after the sweep");
    wait_head_frames(1, lag_frames + 1, 20000, "after the sweep");
    expect_status(6'b000011, "after the sweep");
  endtask

  // fill faults: an unrequested beat and fill_rsp_last on beats 10, 16, 18 and 19
  task automatic test_fill_faults();
    logic [31:0] data;
    history_exact = 0;
    lag_frames = 2;
    fetch_latency = 30;
    fault_plan[3] = 10;
    fault_plan[14] = 16;
    fault_plan[27] = 18;
    fault_plan[41] = 19;
    power_on();
    write_head(0, make_regs(1000.0, 1000.0, 0.0, 8.0, 0, 3000, 256, 32));
    write_head(1, make_regs(2000.0, 3000.0, 30.0, 6.0, 1, 4000, 192, 24));
    commit_and_wait(6'b000011);
    set_ctrl(6'b000011);
    wait_first_beat(3000, "the first frame after reset");
    while (requests_taken < 45)
      wait_frames(1, 60000, "fill faults");
    wait_frames(2, 60000, "fill faults");
    inject_unrequested = 1;
    for (int waited = 0; unrequested_sent == 0; waited++) begin
      @(posedge clk);
      if (waited > 20000) begin
        report_error($sformatf("the unrequested beat was not sent: %0d requests outstanding, fill_rsp_valid %b fill_rsp_ready %b",
                               fetch.pending.size(), fill_rsp_valid, fill_rsp_ready));
        finish_bench();
      end
    end
    wait_frames(3, 60000, "after an unrequested beat");
    expect_fill_status(1, 4, "fill faults");
    if (bad_sent != 4)
      report_error($sformatf("the fetch model sent %0d bad tiles, expected 4", bad_sent));
    if (no_data_pixels == 0)
      report_error("no pixel showed the no-data code");
  endtask

  // back-pressure on pix_tready
  task automatic test_backpressure();
    lag_frames = 3;
    fetch_latency = 80;
    tready_percent = 55;
    tready_burst = 1;
    power_on();
    write_head(0, make_regs(7000.0, 7000.0, 45.0, 4.0, 0, 3000, 256, 24));
    write_head(1, make_regs(9000.0, 1000.0, 300.0, 5.0, 7, 4500, 160, 30));
    commit_and_wait(6'b000011);
    set_ctrl(6'b000011);
    wait_first_beat(5000, "the first frame after reset");
    wait_frames(4, 100000, "back-pressure in bursts");

    // a long stall fills the output FIFO
    tready_percent = 0;
    wait_cycles(3000);
    tready_percent = 55;
    wait_frames(3, 100000, "after a long stall");
    tready_burst = 0;
    tready_percent = 30;
    wait_frames(2, 100000, "back-pressure every cycle");
  endtask

  // alert bits changed between frames of a cached frame
  task automatic test_alert_update();
    head_regs_t regs;
    int expected_new;
    int warnings_before;
    history_exact = 0;
    lag_frames = 2;
    fetch_latency = 40;
    power_on();
    regs = make_regs(1000.5, 2000.5, 0.0, 32.0, 0, 2500, 1280, 16);
    write_head(0, regs);
    commit_and_wait(6'b000001);
    set_ctrl(6'b000001);
    wait_first_beat(3000, "the first frame after reset");
    wait_frames(3, 40000, "before the alert change");

    // warnings that only version B has
    expected_new = 0;
    for (int row = 0; row < frame_height(regs); row++) begin
      for (int column = 0; column < frame_width(regs); column++) begin
        pixel_eval_t pixel;
        pixel = evaluate_pixel(regs, column, row);
        if (post_alert(1, pixel.level, pixel.near_x, pixel.near_y)[1] && !post_alert(0, pixel.level, pixel.near_x, pixel.near_y)[1])
          expected_new++;
      end
    end
    if (expected_new == 0)
      report_error("alert version B adds no warning to this frame");
    alert_version = 1;
    warnings_before = warning_pixels;
    wait_frames(1, 40000, "after the alert change");
    wait_frames(3, 40000, "after the alert change");
    $display("alert change: %0d new warning pixels a frame, %0d warning pixels in the last three frames",
             expected_new, warning_pixels - warnings_before);

    // 16 tile columns by 4 tile rows at one pixel per post take 16 entries of every set, so
    // two frames in flight fill each set without an eviction and every entry is freed at the
    // end of its frame. then every alert bit changes, and an entry that outlived its frame
    // shows the old bits after the frames that could still hold them.
    regs = make_regs(802.25, 2026.25, 0.0, 1.0, 1, 2500, 120, 24);
    regs.origin = '0;
    floor_from_end = 1;
    repeat_window_cycles = 300;
    alert_version = 0;
    write_head(0, regs);
    commit(6'b000001);
    wait_frames(4, 40000, "frames over 16 tiles of each set");
    alert_version = 2;
    wait_frames(6, 40000, "frames over 16 tiles of each set after every alert bit changed");

    // with no frame behind it, the walk idles on its last pass while that frame's entries are
    // freed. the frame ends on a tile corner, so that pass holds an entry of every set. every
    // frame after a restart must fetch each of its tiles again, with the bits of the new
    // version. both sets are free at the restart, so the two first frames request the same
    // tiles close together
    regs = make_regs(800.25, 2030.25, 0.0, 1.0, 1, 2500, 120, 24);
    regs.origin = '0;
    write_head(0, regs);
    commit(6'b000001);
    wait_frames(4, 40000, "frames that end on a tile corner");
    repeat_window_cycles = 0;
    fetch_latency = 150;
    set_ctrl(6'b000000);
    quiet_until_idle(40000);
    wait_cycles(400);
    alert_version = 0;
    floor_all_left = $realtime;
    set_ctrl(6'b000001);
    wait_frames(4, 60000, "frames after the walk stopped and restarted");
  endtask

  // below four pixels per post: groups that span three tile columns
  task automatic test_small_scale();
    real x_posts [5] = '{805.3, 807.6, 1603.9, 2405.1, 3007.7};
    real scales [5] = '{0.5, 1.0, 0.9, 0.5, 1.0};
    real headings [5] = '{0.0, 0.0, 0.0, 30.0, 250.0};
    lag_frames = 3;
    fetch_latency = 40;
    power_on();
    for (int step = 0; step < 5; step++) begin
      head_regs_t regs;
      // at heading 0 every row lies one step below half a post, so a lane whose v step is
      // off by one takes the nearest post of the next row
      regs = make_regs(x_posts[step], 500.5 + 64.0 * step - ((headings[step] == 0.0) ? 1.0 / 65536.0 : 0.0),
                       headings[step], scales[step], step, 3200, 256, 4);
      regs.origin = '0;
      write_head(0, regs);
      commit_and_wait(6'b000001);
      if (step == 0) begin
        set_ctrl(6'b000001);
        wait_first_beat(5000, "the first frame after reset");
      end
      wait_head_frames(0, 2, 200000, "small scale");
    end
    row_wrap_frames();
  endtask

  // rows of three tile columns at two posts a pixel. each row ends by allocating the tile of
  // the set in which the next row begins, so the next row's first walk pass hits the entry
  // allocated just before, one way below, in the cycle after the allocation. no tile is
  // requested twice within the fetch latency, because a later frame of the head walks only
  // after this frame has left the lanes
  task automatic row_wrap_frames();
    real headings [2] = '{0.0, 180.0};
    int requests_before;
    requests_before = requests_taken;
    repeat_window_cycles = fetch_latency;
    for (int step = 0; step < 4; step++) begin
      real heading;
      heading = headings[step % 2];
      for (int head = 0; head < 2; head++) begin
        head_regs_t regs;
        real x;
        real y;
        // rows run over posts 8 tx + 1 to 8 tx + 16 with tx even, the first row in one tile
        // row and the second across two
        x = 1600.0 + 800.0 * head + 64.0 * step + ((heading == 0.0) ? 1.25 : 15.25);
        y = 2400.0 + 800.0 * head + 64.0 * step + 8.0 * (step / 2) + ((heading == 0.0) ? 1.5 : 5.5);
        regs = make_regs(x, y, heading, 0.5, 1 + head, 3000 + 200 * head, 8, 4);
        regs.origin = '0;
        write_head(head, regs);
      end
      commit_and_wait(6'b000011);
      if (step == 0)
        set_ctrl(6'b000011);
      wait_head_frames(0, lag_frames + 1, 40000, "rows that wrap onto the entry beside an allocation");
      wait_head_frames(1, lag_frames + 1, 40000, "rows that wrap onto the entry beside an allocation");
    end
    repeat_window_cycles = 0;
    $display("row wrap: %0d tile requests", requests_taken - requests_before);
  endtask

  // commits once and twice, refused commits, and commits that meet a frame start
  task automatic test_commits();
    logic [31:0] data;
    lag_frames = 4;
    fetch_latency = 30;
    power_on();
    write_head(0, make_regs(500.0, 500.0, 10.0, 8.0, 0, 3000, 64, 8));
    write_head(1, make_regs(900.0, 900.0, 100.0, 8.0, 1, 3300, 64, 8));
    commit_and_wait(6'b000011);
    set_ctrl(6'b000011);
    wait_first_beat(3000, "the first frame after reset");
    wait_frames(4, 20000, "first frames");

    // head 0 once, head 1 twice
    write_head(0, make_regs(500.0, 500.0, 10.0, 8.0, 0, 2600, 64, 8));
    commit_and_wait(6'b000001);
    write_head(1, make_regs(900.0, 900.0, 100.0, 8.0, 1, 3900, 64, 8));
    commit_and_wait(6'b000010);
    write_head(1, make_regs(900.0, 900.0, 100.0, 8.0, 1, 4200, 64, 8));
    commit_and_wait(6'b000010);
    wait_head_frames(0, lag_frames + 2, 40000, "after commits");
    wait_head_frames(1, lag_frames + 2, 40000, "after commits");
    if (used_set[0] != set_history[0].size() - 1 || used_set[1] != set_history[1].size() - 1)
      report_error("the newest committed sets are not in use");

    // a commit that names a pending head is refused whole
    write_head(1, make_regs(900.0, 900.0, 100.0, 8.0, 1, 9000, 64, 8));
    write_head(0, make_regs(500.0, 500.0, 10.0, 8.0, 0, 2700, 64, 8));
    commit(6'b000001);
    apb_read(REG_COMMIT, data);
    if (data[0] != 1'b1)
      report_error("COMMIT does not show head 0 pending right after its commit");
    commit(6'b000011, 1);
    commit(6'b000001, 1);
    wait_commit(6'b000001);
    wait_head_frames(1, lag_frames + 2, 40000, "after a refused commit");

    // commits meeting frame starts
    for (int round = 0; round < 40; round++) begin
      int head;
      int frames;
      head = round % 2;
      if (round < 24) begin
        int beats;
        int before_end;
        int turn;
        head_regs_t regs;

        // successive sets of a head differ in every word, so a set copied half before and
        // half after the core took the new one matches neither
        turn = (round / 2) % 2;
        regs = make_regs(500.0 + 400.0 * head + 24.0 * turn, 500.0 + 400.0 * head - 16.0 * turn,
                         10.0 + 90.0 * head + 25.0 * turn, (turn == 1) ? 6.0 : 8.0, head + 2 * turn,
                         2000 + 97 * round + 1500 * turn, 64, 8);
        if (turn == 1) begin
          regs.origin = {5'h0, 11'd2, 5'h0, 11'd24};
          regs.band_a = {16'(200), 16'(700)};
          regs.band_b = {16'(-300), 16'(100)};
          regs.band_c = {16'h0, 16'(-700)};
          regs.density = {3'h0, 5'd12, 3'h0, 5'd6, 3'h0, 5'd10, 3'h0, 5'd14};
          regs.density_b = {27'h0, 5'd5};
        end
        write_head(head, regs);

        // the next frame's copy of a head's set is loaded as its last frame leaves the lanes,
        // so these rounds commit 1 to 12 beats before the end of a frame of that head and
        // the core takes the new set while the copy is made.
        before_end = 1 + round / 2;
        @(posedge clk iff (pix_tvalid === 1'b1 && pix_tready && pix_tuser && pix_tdest == 3'(head)));
        beats = 1;
        while (beats < 64 - before_end) begin
          @(posedge clk);
          if (pix_tvalid === 1'b1 && pix_tready)
            beats++;
        end
      end else begin
        write_head(head, make_regs(500.0 + 400.0 * head, 500.0 + 400.0 * head, 10.0 + 90.0 * head, 8.0, head,
                                   2000 + 97 * round, 64, 8));
        frames = frames_done;
        while (frames_done == frames)
          @(posedge clk);
        wait_cycles($urandom_range(120));
      end
      commit(6'b1 << head);
      wait_commit(6'b1 << head);
    end
    wait_head_frames(0, lag_frames + 2, 40000, "after the last commit");
    wait_head_frames(1, lag_frames + 2, 40000, "after the last commit");
    if (used_set[0] != set_history[0].size() - 1 || used_set[1] != set_history[1].size() - 1)
      report_error("the newest committed sets are not in use at the end");
  endtask

  // random register sets, latencies, ready patterns, commits and enables
  task automatic test_random();
    logic [5:0] enable;
    read_run_options(0, 0, 40);
    lag_frames = 4;
    fetch_latency = 10 + $urandom_range(190);
    fetch_request_ready_percent = 60 + $urandom_range(40);
    tready_percent = 70 + $urandom_range(30);
    power_on();
    for (int head = 0; head < 3; head++)
      write_head(head, random_regs(8 * (1 + $urandom_range(31)), 1 + $urandom_range(15), 0.5, 32.0));
    commit_and_wait(6'b000111);
    enable = 6'b000111;
    set_ctrl(enable);
    wait_first_beat(20000, "the first frame after reset");
    while (frames_done < plus_frames) begin
      int head;
      wait_frames(1, 400000, "random");
      head = $urandom_range(2);
      case ($urandom_range(3))
        0: begin
          write_head(head, random_regs(8 * (1 + $urandom_range(31)), 1 + $urandom_range(15), 0.5, 32.0));
          commit(6'b1 << head);
        end
        1: begin
          enable = enable ^ (6'b1 << head);
          if (enable == 6'b0)
            enable = 6'b1 << head;
          set_ctrl(enable);
        end
        2: begin
          fetch_latency = 10 + $urandom_range(300);
          tready_percent = 40 + $urandom_range(60);
        end
        default: ;
      endcase
    end
    $display("random: %0d frames, enable %b", frames_done, enable);
  endtask

  task automatic run_test(input string name);
    case (name)
      "basic": test_basic();
      "workload": test_workload();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "fill_faults": test_fill_faults();
      "backpressure": test_backpressure();
      "alert_update": test_alert_update();
      "small_scale": test_small_scale();
      "commits": test_commits();
      "random": test_random();
      default: report_error($sformatf("no test named %s", name));
    endcase
  endtask

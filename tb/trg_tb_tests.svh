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
    logic [31:0] masks [HEAD_REGISTERS];
    foreach (masks[index])
      masks[index] = head_register_mask(index);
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
      // a core reset ends the frames and fills of the last phase at once
      if (phase > 0) begin
        set_ctrl(6'b000000);
        core_reset_pulse();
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
      #(core_reset_ns + 37.0 * round);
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

  // both resets at their minimum length, alone and together, started in each clk cycle of a set
  // transfer. successive sets of a head differ in every word, so a set taken in part is seen
  task automatic test_reset_sweep();
    head_regs_t sets [2][2];
    int turns [2];
    int span;
    int offsets [$];
    int taken;
    int dropped;
    real transfer_ns;
    taken = 0;
    dropped = 0;
    lag_frames = 4;
    fetch_latency = 20;

    // the power-up state is random in this run, and the resets come before the first clock edge
    power_on(core_reset_ns, apb_reset_ns);
    for (int head = 0; head < 2; head++) begin
      sets[head][0] = turn_set(head, 0);
      sets[head][1] = turn_set(head, 1);
      check_tear_visible(sets[head][0], sets[head][1], $sformatf("reset sweep, head %0d", head));
      write_head(head, sets[head][0]);
      turns[head] = 0;
    end
    commit_and_wait(6'b000011);
    turns[1] = 1;
    write_head(1, sets[1][1]);
    measure_transfer(1, transfer_ns);
    span = int'(transfer_ns / period_ns) + 8;
    sweep_offsets(span, int'(transfer_ns / period_ns) / 12, 37, offsets);
    set_ctrl(6'b000011);
    wait_first_beat(3000, "the first frame after reset");
    wait_frames(4, 20000, "before the sweep");

    for (int kind = 0; kind < 3; kind++) begin
      foreach (offsets[step]) begin
        int head;
        int offset;
        real phase;
        string what;
        offset = offsets[step];
        head = step % 2;
        what = $sformatf("reset sweep kind %0d offset %0d", kind, offset);
        turns[head] ^= 1;
        write_head(head, sets[head][turns[head]]);
        commit(6'b1 << head);
        wait_cycles(offset);
        phase = 0.5 + real'($urandom_range(800)) / 100.0;
        #(phase);
        if (kind != 1)
          core_reset_begin();
        if (kind != 0)
          apb_reset_begin();
        fork
          if (kind != 1) begin
            #(core_reset_ns);
            core_reset_end();
          end
          if (kind != 0) begin
            #(apb_reset_ns);
            apb_reset_end();
          end
        join

        // an access in the first pclk cycle after release. after both resets only the swept
        // head is enabled and committed again, which halves the sets sent
        apb_waits_allowed = (kind != 0);
        case (kind)
          0: apb_expect(REG_ID, 32'hffff_ffff, {16'h5452, 8'(HEADS), 8'(LANES)}, what);
          1: set_ctrl(6'b000011);
          default: set_ctrl(6'b1 << head);
        endcase
        apb_waits_allowed = 0;
        if (kind == 2) begin
          turns[head] ^= 1;
          write_head(head, sets[head][turns[head]]);
          commit(6'b1 << head);
        end

        // a commit that a core reset met is taken whole once the core is out of reset
        if (kind == 1) begin
          wait_head_frames(head, 1, 20000, what);
          if (used_set[head] == set_history[head].size() - 1)
            taken++;
          else
            dropped++;
        end else begin
          wait_commit(6'b000011);
          wait_newest_set(head, lag_frames + 2, what);
        end
      end
      if (kind == 1)
        $display("commits cut by an APB reset: %0d taken whole, %0d dropped or not yet drawn", taken, dropped);
      $display("reset sweep kind %0d: %0d of the %0d cycles, %0d frames so far", kind, offsets.size(), span, frames_done);
    end
    for (int head = 0; head < 2; head++)
      write_head(head, sets[head][turns[head]]);
    commit_and_wait(6'b000011);
    set_ctrl(6'b000011);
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
    plus_frames += frames_done;
    while (frames_done < plus_frames) begin
      int head;
      wait_frames(1, 400000, "random");
      head = $urandom_range(2);
      case ($urandom_range(3))
        0: begin
          write_head(head, random_regs(8 * (1 + $urandom_range(31)), 1 + $urandom_range(15), 0.5, 32.0));
          // a commit while the head's last set is still crossing is refused, as the interface states
          wait_commit(6'b1 << head);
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

  // frame starts by clk cycle, for the sweeps
  longint frame_start_cycles [$];

  always @(posedge clk) begin
    if (pix_tvalid === 1'b1 && pix_tready && pix_tuser) begin
      frame_start_cycles.push_back(cycle);
      if (frame_start_cycles.size() > 4000)
        void'(frame_start_cycles.pop_front());
    end
  end

  // two sets of head 0 or 1 that differ in every word, so that a set taken in part from each
  // matches neither. the frames are two rows of two or three groups, and the places, altitudes
  // and bands were chosen so that each single word of the other set changes the frame
  function automatic head_regs_t turn_set(int head, int turn);
    real x_posts [2] = '{20916.3, 10444.3};
    real y_posts [2] = '{13575.6, 26375.6};
    real headings [2] = '{10.0, 340.0};
    real pixels_per_post [2] = '{3.0, 2.0};
    int altitudes [2][2] = '{'{3800, 3900}, '{2400, 2000}};
    logic [31:0] band_a [2] = '{{16'(275), 16'(775)}, {16'(1025), 16'(1450)}};
    logic [31:0] band_b [2] = '{{16'(-525), 16'(-425)}, {16'(-950), 16'(950)}};
    logic [31:0] band_c [2] = '{{16'h0, 16'(-1150)}, {16'h0, 16'(-1425)}};
    logic [31:0] density [2] = '{{3'h0, 5'd13, 3'h0, 5'd15, 3'h0, 5'd10, 3'h0, 5'd13},
                                 {3'h0, 5'd7, 3'h0, 5'd14, 3'h0, 5'd13, 3'h0, 5'd16}};
    logic [4:0] density_b [2] = '{5'd14, 5'd16};
    head_regs_t regs;
    regs = make_regs(x_posts[head] + 3.0 * turn, y_posts[head] - 2.0 * turn, headings[head] + 25.0 * turn,
                     pixels_per_post[head] * ((turn == 1) ? 1.25 : 1.0), head + 2 * turn,
                     altitudes[head][turn], 16 + 8 * turn, 2);
    if (turn == 1) begin
      regs.origin = {5'h0, 11'd0, 5'h0, 11'd15};
      regs.band_a = band_a[head];
      regs.band_b = band_b[head];
      regs.band_c = band_c[head];
      regs.density = density[head];
      regs.density_b = {27'h0, density_b[head]};
    end
    return regs;
  endfunction

  // a sweep can only see a torn set if every single word taken from the other set changes the frame
  task automatic check_tear_visible(input head_regs_t first, input head_regs_t second, input string what);
    for (int index = 0; index < HEAD_REGISTERS; index++) begin
      head_regs_t mixed;
      mixed = regs_with_word(first, index, head_register(second, index));
      if (!frames_differ(mixed, first) || !frames_differ(mixed, second))
        report_error($sformatf("%s: a set with register %0d of the other set draws the frame of one of them", what, index));
      mixed = regs_with_word(second, index, head_register(first, index));
      if (!frames_differ(mixed, first) || !frames_differ(mixed, second))
        report_error($sformatf("%s: a set with register %0d of the other set draws the frame of one of them", what, index));
    end
  endtask

  // rst_n alone at its minimum length
  task automatic core_reset_pulse();
    core_reset_begin();
    #(core_reset_ns);
    core_reset_end();
  endtask

  // starts of a sweep over a set transfer of span cycles, with words of about word cycles. every
  // cycle is taken from the commit to the end of word 0 and over word 11 and what follows it.
  // words 1 to 10 cross alike, and a reset or an access treats them alike, so only every
  // step-th cycle of them is taken, about one in two words at a changing phase. +sweep_step=N
  // replaces the step of every sweep, and 1 takes every cycle at several times the run time
  function automatic void sweep_offsets(input int span, input int word, input int step, output int offsets [$]);
    offsets = {};
    void'($value$plusargs("sweep_step=%d", step));
    if (step < 1)
      step = 1;
    for (int offset = 0; offset < span; offset++) begin
      if (offset < word + 6 || offset >= span - word - 8 || (offset - word - 6) % step == 0)
        offsets.push_back(offset);
    end
  endfunction

  task automatic measure_transfer(input int head, output real transfer_ns);
    real start;
    commit(6'b1 << head);
    start = $realtime;
    wait_commit(6'b1 << head);
    transfer_ns = $realtime - start;
    $display("a set transfer of head %0d took about %0.0f ns (COMMIT polled every 40 ns)", head, transfer_ns);
  endtask

  // frames of a head until one draws the content of its newest committed set
  task automatic wait_newest_set(input int head, input int limit_frames, input string what);
    for (int frame = 0; frame < limit_frames; frame++) begin
      wait_head_frames(head, 1, 40000, what);
      if (last_set_of_head[head] >= 0
          && set_history[head][last_set_of_head[head]].regs == set_history[head][set_history[head].size() - 1].regs)
        return;
    end
    report_error($sformatf("%s: head %0d did not draw its newest set within %0d frames", what, head, limit_frames));
  endtask

  task automatic expect_newest_set(input int head, input string what);
    if (used_set[head] != set_history[head].size() - 1)
      report_error($sformatf("%s: head %0d draws committed set %0d, the newest is %0d", what, head, used_set[head],
                             set_history[head].size() - 1));
  endtask

  // below four pixels per post a row needs more tiles of a set than the set holds. at two pixels
  // per post and heading 0 a row of 1280 pixels touches 80 tile columns, 40 in each set of its
  // tile row. each phase starts cold with the new set
  task automatic test_small_scale_full_set();
    real pixels_per_post [5] = '{2.0, 2.0, 2.0, 2.0, 1.0};
    real headings [5] = '{0.0, 0.0, 90.0, 45.0, 0.0};
    int latencies [5] = '{40, 500, 300, 200, 100};
    real y_offsets [5] = '{3.5, 7.75, 3.5, 3.5, 7.75};
    int rows;
    rows = 2;
    void'($value$plusargs("rows=%d", rows));
    lag_frames = 2;
    power_on();
    for (int phase = 0; phase < 5; phase++) begin
      head_regs_t regs;
      pixel_eval_t pixel;

      // at two pixels per post the first post of a group is 8 tx + 2 or 8 tx + 6, so every other
      // group keeps the first tile of the group before it and adds the next tile column
      regs = make_regs(4000.0 + 2000.0 * phase + 2.25, 6000.0 + 1000.0 * phase + y_offsets[phase], headings[phase],
                       pixels_per_post[phase], phase, 3000 + 200 * phase, 1280, rows);
      regs.origin = '0;
      fetch_latency = latencies[phase];

      // one tile early in the row and one in its middle stay filling for 2,000 cycles more, so
      // the lanes stop on them while the walk fills its sets
      slow_tiles.delete();
      pixel = evaluate_pixel(regs, 96, 0);
      slow_tiles[tile_key(pixel.level, pixel.x, pixel.y)] = 2000;
      pixel = evaluate_pixel(regs, 704, 0);
      slow_tiles[tile_key(pixel.level, pixel.x, pixel.y)] = 2000;

      // a core reset ends the frames and fills of the last phase at once
      if (phase > 0) begin
        set_ctrl(6'b000000);
        core_reset_pulse();
      end
      write_head(0, regs);
      commit_and_wait(6'b000001);
      set_ctrl(6'b000001);
      wait_first_beat(40000, $sformatf("a cold start at %0.1f pixels per post, heading %0.0f", pixels_per_post[phase], headings[phase]));
      wait_head_frames(0, 1, 200000, $sformatf("%0.1f pixels per post, heading %0.0f, fetch latency %0d",
                                                pixels_per_post[phase], headings[phase], latencies[phase]));
      expect_newest_set(0, "full sets");
      $display("full sets: %0.1f pixels per post, heading %0.0f, fetch latency %0d: %0d tile requests so far",
               pixels_per_post[phase], headings[phase], latencies[phase], requests_taken);
    end
    slow_tiles.delete();
  endtask

  // rst_n alone while the staged registers of head 0 differ from its committed set. the core
  // must draw the committed set again after the reset, never the staged one
  task automatic test_core_reset_uncommitted();
    head_regs_t committed;
    head_regs_t other;
    lag_frames = 3;
    fetch_latency = 30;
    power_on();
    committed = turn_set(0, 0);
    other = turn_set(0, 1);
    check_tear_visible(committed, other, "uncommitted writes");
    write_head(0, committed);
    write_head(1, turn_set(1, 0));
    commit_and_wait(6'b000011);
    set_ctrl(6'b000011);
    wait_first_beat(3000, "the first frame after reset");
    wait_frames(4, 20000, "before the core resets");

    for (int round = 0; round < 5; round++) begin
      string what;
      what = $sformatf("round %0d after an uncommitted write", round);
      write_head(0, committed);
      case (round)
        // POS_X alone, as software moves the position before it commits
        0: begin
          apb_write(HEAD_BASE + 12'h00, other.pos_x);
          staged[0] = regs_with_word(staged[0], 0, other.pos_x);
        end
        1: write_head(0, other);
        // a commit of head 1 in flight through the crossing when the core reset falls
        4: begin
          write_head(0, other);
          write_head(1, turn_set(1, set_history[1].size() % 2));
          commit(6'b000010);
        end
        default: ;
      endcase

      core_reset_begin();
      fork
        begin
          #(core_reset_ns);
          core_reset_end();
        end
        if (round == 2) begin
          apb_write(HEAD_BASE + 12'h10, other.altitude);
          staged[0] = regs_with_word(staged[0], 4, other.altitude);
        end
      join

      // staged writes in the first pclk cycles after release, while the sets are sent again
      if (round == 3) begin
        apb_write(HEAD_BASE + 12'h04, other.pos_y);
        staged[0] = regs_with_word(staged[0], 1, other.pos_y);
        apb_write(HEAD_BASE + 12'h08, other.trig);
        staged[0] = regs_with_word(staged[0], 2, other.trig);
      end
      wait_first_beat(5000, what);
      wait_commit(6'b000011);
      wait_head_frames(0, lag_frames + 1, 40000, what);
      wait_head_frames(1, lag_frames + 1, 40000, what);
      if (used_set[0] != apb_committed[0])
        report_error($sformatf("%s: head 0 draws set %0d, committed %0d", what, used_set[0], apb_committed[0]));
      expect_newest_set(1, what);
    end

    // the staged set goes to the core whole once it is committed
    write_head(0, other);
    commit_and_wait(6'b000001);
    wait_head_frames(0, lag_frames + 2, 40000, "after the staged set was committed");
    expect_newest_set(0, "after the staged set was committed");
  endtask

  // commits swept two clk cycles at a time against the frame starts of one head. frames before
  // the new set is taken keep the old set's period, so a sweep of the commit over the longer
  // period puts a frame start in many cycles of the transfer. commits end on pclk edges, so the
  // first beats seen at each distance from a commit are counted only as a figure
  task automatic test_transfer_frame_sweep();
    head_regs_t sets [2];
    real transfer_ns;
    longint period;
    int span;
    int limit;
    int turn;
    int covered;
    int offset;
    bit seen [int];
    lag_frames = 3;
    fetch_latency = 20;
    limit = 1000;
    void'($value$plusargs("offsets=%d", limit));
    power_on();
    sets[0] = turn_set(0, 0);
    sets[1] = turn_set(0, 1);
    check_tear_visible(sets[0], sets[1], "frame start sweep");
    write_head(0, sets[0]);
    commit_and_wait(6'b000001);
    set_ctrl(6'b000001);
    wait_first_beat(3000, "the first frame after reset");
    write_head(0, sets[1]);
    measure_transfer(0, transfer_ns);
    turn = 1;
    wait_head_frames(0, lag_frames + 2, 20000, "before the sweep");
    expect_newest_set(0, "before the sweep");

    // the longer frame period of the two sets
    period = 0;
    for (int round = 0; round < 2; round++) begin
      int first;
      first = frame_start_cycles.size();
      wait_head_frames(0, 3, 20000, "frame period");
      if (frame_start_cycles[first + 2] - frame_start_cycles[first + 1] > period)
        period = frame_start_cycles[first + 2] - frame_start_cycles[first + 1];
      turn ^= 1;
      write_head(0, sets[turn]);
      commit_and_wait(6'b000001);
      wait_head_frames(0, lag_frames + 1, 20000, "frame period");
    end
    span = int'(transfer_ns / period_ns) + int'(period);
    $display("frame start sweep: frames every %0d cycles or fewer, %0d cycles to cover", period, span);

    covered = 0;
    for (offset = 0; offset < period && offset < limit; offset += 2) begin
      longint start_cycle;
      int first;
      turn ^= 1;
      write_head(0, sets[turn]);
      @(posedge clk iff (pix_tvalid === 1'b1 && pix_tready && pix_tuser));
      wait_cycles(offset);
      first = frame_start_cycles.size();
      commit(6'b000001);
      start_cycle = cycle;
      wait_commit(6'b000001);
      wait_newest_set(0, lag_frames + 2, $sformatf("frame start sweep, offset %0d", offset));
      for (int k = first; k < frame_start_cycles.size(); k++) begin
        longint distance;
        distance = frame_start_cycles[k] - start_cycle;
        if (distance >= 0 && distance < longint'(span) && !seen.exists(int'(distance))) begin
          seen[int'(distance)] = 1;
          covered++;
        end
      end
      if (trace && offset % 50 == 49)
        $display("frame start sweep: %0d commits, %0d of %0d cycles", offset + 1, covered, span);
    end
    $display("frame start sweep: %0d commits, a first beat of a frame in %0d of the %0d cycles after a commit",
             (offset + 1) / 2, covered, span);
    for (int distance = 0; distance < span && trace; distance++) begin
      if (!seen.exists(distance))
        $display("frame start sweep: no first beat %0d cycles after a commit", distance);
    end
  endtask

  // an APB read of the head, a write to it and a commit of it, each started in every pclk cycle
  // of the head's set transfer. one transfer takes all three, two pclk cycles apart, and two
  // extra steps start the write and the commit in cycle 0 as well
  task automatic test_transfer_apb_sweep();
    head_regs_t sets [2];
    real transfer_ns;
    int span;
    int offsets [$];
    int turn;
    int refused;
    int accepted_count;
    lag_frames = 3;
    fetch_latency = 20;
    power_on();
    sets[0] = turn_set(0, 0);
    sets[1] = turn_set(0, 1);
    check_tear_visible(sets[0], sets[1], "APB sweep");
    write_head(0, sets[0]);
    commit_and_wait(6'b000001);
    set_ctrl(6'b000001);
    wait_first_beat(3000, "the first frame after reset");
    write_head(0, sets[1]);
    measure_transfer(0, transfer_ns);
    turn = 1;
    span = int'(transfer_ns / 20.0) + 4;
    sweep_offsets(span, int'(transfer_ns / 20.0) / 12, 17, offsets);
    offsets.push_front(-2);
    offsets.push_front(-4);
    wait_newest_set(0, lag_frames + 2, "before the sweep");

    refused = 0;
    accepted_count = 0;
    foreach (offsets[step]) begin
      int offset;
      int index;
      int in_flight;
      int drawn;
      bit accepted;
      logic [31:0] data;
      logic [11:0] address;
      string what;
      offset = offsets[step];
      index = (offset + 4) % HEAD_REGISTERS;
      address = HEAD_BASE + 12'(4 * index);
      what = $sformatf("APB sweep offset %0d", offset);
      turn ^= 1;
      write_head(0, sets[turn]);
      commit(6'b000001);
      in_flight = set_history[0].size() - 1;
      if (offset > 0)
        repeat (offset) @(posedge pclk);

      // the read returns the staged word
      if (offset >= 0) begin
        apb_read(address, data);
        if ((data & head_register_mask(index)) != (head_register(sets[turn], index) & head_register_mask(index)))
          report_error($sformatf("%s: register %0d reads %08x during its transfer, staged %08x", what, index, data,
                                 head_register(sets[turn], index)));
      end
      if (offset >= -2) begin
        apb_write(address, head_register(sets[turn ^ 1], index));
        staged[0] = regs_with_word(staged[0], index, head_register(sets[turn ^ 1], index));
      end
      commit_either(6'b000001, accepted);
      if (accepted)
        accepted_count++;
      else
        refused++;

      // the frame draws the set in transfer whole, or the accepted commit after it
      wait_commit(6'b000001);
      wait_newest_set(0, lag_frames + 2, what);
      drawn = accepted ? set_history[0].size() - 1 : in_flight;
      if (set_history[0][last_set_of_head[0]].regs != set_history[0][drawn].regs)
        report_error($sformatf("%s: head 0 does not draw the set committed %s", what, accepted ? "last" : "before the accesses"));

      // the next commit carries the staged set whole, with the word written during the transfer
      apb_expect(address, head_register_mask(index), head_register(staged[0], index), what);
      if (!accepted) begin
        commit_and_wait(6'b000001);
        wait_newest_set(0, lag_frames + 2, what);
      end
    end
    $display("APB sweep: %0d of the %0d pclk cycles, %0d frames so far", offsets.size(), span, frames_done);
    $display("commits during a transfer of the same head: %0d refused, %0d accepted", refused, accepted_count);
    if (refused == 0)
      report_error("no commit met a transfer of its head");
  endtask

  // rst_n alone at its minimum length, then a commit of the head in every pclk cycle of the
  // resend of its committed set. COMMIT reads 0 during a resend and the commit is accepted, and
  // every frame draws the resent set or the new one, whole
  task automatic test_resend_commit_sweep();
    head_regs_t sets [2];
    real transfer_ns;
    int span;
    int offsets [$];
    int turn;
    lag_frames = 3;
    fetch_latency = 20;
    power_on();
    sets[0] = turn_set(0, 0);
    sets[1] = turn_set(0, 1);
    check_tear_visible(sets[0], sets[1], "commits during a resend");
    write_head(0, sets[0]);
    commit_and_wait(6'b000001);
    set_ctrl(6'b000001);
    wait_first_beat(3000, "the first frame after reset");
    write_head(0, sets[1]);
    measure_transfer(0, transfer_ns);
    turn = 1;
    span = int'(transfer_ns / 20.0) + 8;
    sweep_offsets(span, int'(transfer_ns / 20.0) / 12, 17, offsets);
    wait_newest_set(0, lag_frames + 2, "before the sweep");

    foreach (offsets[step]) begin
      int offset;
      logic [31:0] data;
      string what;
      offset = offsets[step];
      what = $sformatf("commit %0d pclk cycles after a core reset", offset);
      turn ^= 1;
      write_head(0, sets[turn]);
      core_reset_pulse();
      repeat (offset) @(posedge pclk);
      apb_read(REG_COMMIT, data);
      if (data[0] !== 1'b0)
        report_error($sformatf("%s: COMMIT reads %02x while the head's committed set is sent again", what, data[5:0]));
      commit(6'b000001);
      wait_commit(6'b000001);
      wait_newest_set(0, lag_frames + 3, what);
    end
    $display("commits during a resend: %0d of the %0d pclk cycles, %0d frames so far", offsets.size(), span, frames_done);
  endtask

  // groups that share a first tile across frame starts, set index changes, map level changes and
  // head changes. every pixel of these frames lies in one tile, with its neighbours, so every
  // group of a frame and the first group of the next one look up the same tile numbers
  task automatic test_kept_lookup();
    head_regs_t regs;
    lag_frames = 3;
    fetch_latency = 100;
    repeat_window_cycles = 0;
    power_on();

    // two heads at one position and range on different levels
    write_head(0, make_regs(1603.5, 2403.5, 0.0, 64.0, 1, 3000, 64, 32));
    write_head(1, make_regs(1603.5, 2403.5, 0.0, 64.0, 4, 3000, 64, 32));
    commit_and_wait(6'b000011);
    set_ctrl(6'b000011);
    wait_first_beat(3000, "the first frame after reset");
    wait_head_frames(0, lag_frames + 2, 40000, "two levels at one position");
    wait_head_frames(1, lag_frames + 2, 40000, "two levels at one position");

    // heads 0 and 1 on one level and one tile with different altitudes, and head 2 in another tile
    // of the same directory set. each frame frees its entries when it ends, and the next frame on
    // the same set index takes the lowest free entry, so a frame that kept the lookup of the frame
    // before it would read another tile
    write_head(0, make_regs(1603.5, 2403.5, 0.0, 64.0, 2, 2600, 64, 32));
    write_head(1, make_regs(1603.5, 2403.5, 0.0, 64.0, 2, 3700, 64, 32));
    write_head(2, make_regs(1619.5, 2435.5, 0.0, 64.0, 2, 3100, 64, 32));
    commit_and_wait(6'b000111);
    set_ctrl(6'b000111);
    wait_head_frames(0, lag_frames + 3, 60000, "three heads on one level");
    wait_head_frames(1, lag_frames + 3, 60000, "three heads on one level");
    wait_head_frames(2, lag_frames + 3, 60000, "three heads on one level");
    expect_newest_set(0, "three heads on one level");

    // one head, so that every frame start changes only the set index
    set_ctrl(6'b000001);
    wait_head_frames(0, lag_frames + 3, 40000, "one head in one tile");

    // one head whose level changes with every commit at the same position
    for (int round = 0; round < 6; round++) begin
      write_head(0, make_regs(1603.5, 2403.5, 0.0, 64.0, (round % 2 == 0) ? 3 : 6, 2800, 64, 32));
      commit_and_wait(6'b000001);
      wait_head_frames(0, lag_frames + 1, 40000, "one head whose level changes");
      expect_newest_set(0, "one head whose level changes");
    end

    // rows that end in the tile where the next row begins, across a tile boundary: at 16 pixels
    // per post a row of 64 pixels spans four posts, so each row needs two tile columns
    regs = make_regs(1605.5, 2403.9, 0.0, 16.0, 5, 3300, 64, 40);
    regs.origin = '0;
    write_head(0, regs);
    regs = make_regs(1605.5, 2403.9, 180.0, 16.0, 0, 3300, 64, 40);
    regs.origin = '0;
    write_head(1, regs);
    commit_and_wait(6'b000011);
    set_ctrl(6'b000011);
    wait_head_frames(0, lag_frames + 2, 60000, "rows across a tile boundary");
    wait_head_frames(1, lag_frames + 2, 60000, "rows across a tile boundary");
    expect_newest_set(0, "rows across a tile boundary");
    expect_newest_set(1, "rows across a tile boundary");
  endtask

  // bad tiles read by groups that keep one lookup. every fetch of these tiles ends early, so each
  // pixel whose four posts or nearest post lie in them must show the no-data code and every
  // other pixel its exact code
  task automatic test_bad_tile_kept_lookup();
    real x_posts [3] = '{3205.5, 3208.5, 3203.5};
    real y_posts [3] = '{4803.5, 4815.2, 4819.5};
    int bad_columns [3] = '{1, 0, 0};
    int bad_rows [3] = '{0, 1, 0};
    logic [31:0] data;
    history_exact = 0;
    lag_frames = 2;
    fetch_latency = 120;
    power_on();
    for (int phase = 0; phase < 3; phase++) begin
      head_regs_t regs;
      int expected;
      int frames_before;
      int no_data_before;
      int tile_x;
      int tile_y;
      string what;
      what = $sformatf("bad tile phase %0d", phase);

      // phase 0: the tile right of the first one, which groups add to the need of a kept lookup.
      // phase 1: the tile below, under the upper rows. phase 2: the first tile of every group
      regs = make_regs(x_posts[phase], y_posts[phase], 0.0, 32.0, 2 + phase, 3000, 128, 16);
      regs.origin = '0;
      tile_x = int'($floor(x_posts[phase])) / 8 + bad_columns[phase];
      tile_y = int'($floor(y_posts[phase])) / 8 + bad_rows[phase];
      fault_tiles.delete();
      fault_tiles[tile_key(2 + phase, 8 * tile_x, 8 * tile_y)] = 12;

      expected = 0;
      for (int row = 0; row < frame_height(regs); row++) begin
        for (int column = 0; column < frame_width(regs); column++) begin
          pixel_eval_t pixel;
          bit touches;
          pixel = evaluate_pixel(regs, column, row);
          touches = 0;
          for (int k = 0; k < 4; k++) begin
            if (((pixel.x + k % 2) & 16'hffff) / 8 == tile_x && ((pixel.y + k / 2) & 16'hffff) / 8 == tile_y)
              touches = 1;
          end
          if (pixel.near_x / 8 == tile_x && pixel.near_y / 8 == tile_y)
            touches = 1;
          if (touches)
            expected++;
        end
      end
      if (expected == 0 || expected == frame_width(regs) * frame_height(regs) && phase != 2)
        report_error($sformatf("%s: %0d of the frame's pixels touch the bad tile", what, expected));

      if (phase > 0) begin
        set_ctrl(6'b000000);
        quiet_until_idle(100000);
      end
      write_head(0, regs);
      commit_and_wait(6'b000001);
      frames_before = frames_done;
      no_data_before = no_data_pixels;
      set_ctrl(6'b000001);
      wait_first_beat(5000, what);
      wait_head_frames(0, 4, 40000, what);
      set_ctrl(6'b000000);
      quiet_until_idle(100000);
      if (no_data_pixels - no_data_before != expected * (frames_done - frames_before))
        report_error($sformatf("%s: %0d no-data pixels in %0d frames, expected %0d a frame", what,
                               no_data_pixels - no_data_before, frames_done - frames_before, expected));
      else
        $display("%s: %0d no-data pixels in each of %0d frames", what, expected, frames_done - frames_before);
    end
    expect_fill_status(0, bad_sent, "bad tiles");
    fault_tiles.delete();
  endtask

  // knobs back at their defaults before the next test of a run
  task automatic clear_settings();
    fetch_latency = 40;
    fetch_request_ready_percent = 100;
    alert_version = 0;
    fault_plan.delete();
    fault_tiles.delete();
    slow_tiles.delete();
    inject_unrequested = 0;
    unrequested_after_reset = 0;
    tready_percent = 100;
    tready_burst = 1;
    lag_frames = 2;
    floor_from_end = 0;
    floor_all_left = 0.0;
    repeat_window_cycles = 0;
    history_exact = 1;
    measure_active = 0;
    phase_min_rate = 1.0e9;
    max_frame_gap = 0;
    apb_waits_allowed = 0;
    print_frames = $test$plusargs("print_frames");
  endtask

  // tests that share a run, in order. fill_faults must come first, because its fault plan counts
  // the fetch model's requests from power-on
  function automatic void run_members(input string name, output string members [$]);
    members = {};
    case (name)
      "pixels": members = {"basic", "backpressure", "random"};
      "core_reset_sets": members = {"core_reset_uncommitted", "resend_commit_sweep"};
      "tile_faults": members = {"fill_faults", "bad_tile_kept_lookup"};
      "small_scales": members = {"small_scale", "small_scale_full_set"};
      "transfers": members = {"commits", "transfer_frame_sweep", "transfer_apb_sweep"};
      default: members = {name};
    endcase
  endfunction

  function automatic real run_limit_us(input string name);
    string members [$];
    real limit;
    run_members(name, members);
    limit = 0.0;
    foreach (members[index]) begin
      case (members[index])
        "workload", "latency", "small_scale_full_set": limit += 3000.0;
        "transfer_frame_sweep", "transfer_apb_sweep", "resend_commit_sweep", "reset_sweep": limit += 5000.0;
        default: limit += 1000.0;
      endcase
    end
    return limit;
  endfunction

  task automatic run_one(input string name);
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
      "small_scale_full_set": test_small_scale_full_set();
      "core_reset_uncommitted": test_core_reset_uncommitted();
      "transfer_frame_sweep": test_transfer_frame_sweep();
      "transfer_apb_sweep": test_transfer_apb_sweep();
      "resend_commit_sweep": test_resend_commit_sweep();
      "kept_lookup": test_kept_lookup();
      "bad_tile_kept_lookup": test_bad_tile_kept_lookup();
      default: report_error($sformatf("no test named %s", name));
    endcase
  endtask

  task automatic run_test(input string name);
    string members [$];
    run_members(name, members);
    foreach (members[index]) begin
      if (index > 0)
        clear_settings();
      $display("%0.1f us: %s, %0d frames so far", $realtime / 1000.0, members[index], frames_done);
      run_one(members[index]);
    end
  endtask

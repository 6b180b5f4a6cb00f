module trg_tb;
  import trg_tb_pkg::*;

  localparam int LANES = trg_pkg::LANES;

  // clocks
  real period_ns = 9.259;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    // off the 10 ps grid of the pclk events, because Verilator dropped a clk edge that fell on the
    // same instant as the APB task's wake-up
    #1.303;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk runs at 20 ns with an odd offset against clk
  initial begin
    #3.7;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ports
  logic fill_req_valid;
  logic fill_req_ready;
  logic [12:0] fill_req_tile_x;
  logic [12:0] fill_req_tile_y;
  logic [2:0] fill_req_level;
  logic fill_rsp_valid;
  logic fill_rsp_ready;
  logic [63:0] fill_rsp_data;
  logic fill_rsp_last;
  logic [63:0] pix_tdata;
  logic pix_tvalid;
  logic pix_tready;
  logic pix_tlast;
  logic pix_tuser;
  logic [2:0] pix_tdest;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode = 1'b0;
  logic [8:0] scan_out;

  trg dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_tile_x(fill_req_tile_x),
    .fill_req_tile_y(fill_req_tile_y),
    .fill_req_level(fill_req_level),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_data(fill_rsp_data),
    .fill_rsp_last(fill_rsp_last),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .pix_tdest(pix_tdest),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  trg_tb_fetch fetch (
    .clk(clk),
    .rst_n(rst_n),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_tile_x(fill_req_tile_x),
    .fill_req_tile_y(fill_req_tile_y),
    .fill_req_level(fill_req_level),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_data(fill_rsp_data),
    .fill_rsp_last(fill_rsp_last)
  );

  trg_tb_scoreboard #(
    .LANES(LANES)
  ) scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tdata(pix_tdata),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .pix_tdest(pix_tdest)
  );

  // the core's outputs stay quiet while its reset or synchronizer holds it
  int core_quiet_edges = 0;
  int apb_quiet_edges = 0;
  bit apb_waits_allowed = 0;

  // a random power-up state may give a synchronized reset without an edge, which the
  // first clock edge then applies, so the first edge after power-on is not judged
  int armed_edges = 0;

  always @(posedge clk) begin
    if (armed && armed_edges < 2)
      armed_edges <= armed_edges + 1;
    if (!armed)
      core_quiet_edges <= 0;
    else if (!rst_n)
      core_quiet_edges <= 2;
    else if (core_quiet_edges > 0)
      core_quiet_edges <= core_quiet_edges - 1;
    if (armed_edges < 1) begin
    end else if (!rst_n || core_quiet_edges > 0) begin
      if (pix_tvalid !== 1'b0 || fill_req_valid !== 1'b0 || fill_rsp_ready !== 1'b0)
        report_error($sformatf("core port active in reset: pix_tvalid %b fill_req_valid %b fill_rsp_ready %b",
                               pix_tvalid, fill_req_valid, fill_rsp_ready));
    end else if ($isunknown({fill_req_valid, fill_rsp_ready})) begin
      report_error("fill link control unknown out of reset");
    end else if (fill_req_valid && $isunknown({fill_req_tile_x, fill_req_tile_y, fill_req_level})) begin
      report_error("tile request with unknown bits");
    end
  end

  always @(negedge rst_n) begin
    #0.5;
    if (armed && armed_edges >= 2)
    if (pix_tvalid !== 1'b0 || fill_req_valid !== 1'b0 || fill_rsp_ready !== 1'b0)
      report_error("core ports did not stop when rst_n fell");
  end

  always @(posedge pclk) begin
    if (!armed)
      apb_quiet_edges <= 0;
    else if (!presetn)
      apb_quiet_edges <= scan_mode ? 0 : 2;
    else if (apb_quiet_edges > 0)
      apb_quiet_edges <= apb_quiet_edges - 1;
    if ((!presetn || apb_quiet_edges > 0) && apb_psel && apb_penable && apb_pready !== 1'b0)
      report_error("APB transfer accepted in reset");
    if (armed && presetn && apb_psel && $isunknown(apb_pready))
      report_error("apb_pready unknown");
  end

  // APB master
  head_regs_t staged [HEADS];
  logic [5:0] ctrl_written = '0;

  // inputs change at the falling edge of pclk, or just after the rising edge that ends the
  // transfer, and outputs are sampled at the rising edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 40) begin
        report_error($sformatf("APB access to %03x never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (waits > 0 && !apb_waits_allowed)
      report_error($sformatf("APB access to %03x took %0d wait states", address, waits));
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
      report_error($sformatf("APB access to %03x returned unknown bits", address));
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error != expect_error)
      report_error($sformatf("APB write %03x = %08x: pslverr %0d, expected %0d", address, data, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error != expect_error)
      report_error($sformatf("APB read %03x: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      report_error($sformatf("%s: read %03x = %08x, expected %08x under mask %08x", what, address, data, value, mask));
  endtask

  task automatic write_head(input int head, input head_regs_t regs);
    for (int index = 0; index < HEAD_REGISTERS; index++)
      apb_write(HEAD_BASE + HEAD_STRIDE * head + 12'(4 * index), head_register(regs, index));
    staged[head] = regs;
  endtask

  task automatic set_ctrl(input logic [5:0] enable);
    apb_write(REG_CTRL, {26'h0, enable});
    ctrl_written = enable;
    ctrl_value = enable;
    last_control_event = $realtime;
  endtask

  // commit the staged registers of every head in mask, where the outcome is free
  task automatic commit_either(input logic [5:0] mask, output bit accepted);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, REG_COMMIT, {26'h0, mask}, unused, error);
    accepted = !error;
    if (!error) begin
      for (int head = 0; head < HEADS; head++) begin
        if (mask[head]) begin
          set_record_t record;
          record.regs = staged[head];
          record.written = $realtime;
          record.acked = 0.0;
          record.ack_seen = 0;
          record.dropped_at = 0.0;
          record.excluded = 0;
          set_history[head].push_back(record);
          apb_committed[head] = set_history[head].size() - 1;
        end
      end
      last_control_event = $realtime;
    end
  endtask

  task automatic commit(input logic [5:0] mask, input bit expect_error = 0);
    bit accepted;
    commit_either(mask, accepted);
    if (accepted == expect_error)
      report_error($sformatf("commit %b: pslverr %0d, expected %0d", mask, !accepted, expect_error));
  endtask

  // poll COMMIT until no head of mask is pending
  task automatic wait_commit(input logic [5:0] mask, input int limit_us = 20);
    logic [31:0] data;
    real start;
    start = $realtime;
    forever begin
      apb_read(REG_COMMIT, data);
      if ((data[5:0] & mask) == 6'h0)
        break;
      if ($realtime - start > limit_us * 1000.0) begin
        report_error($sformatf("commit of %b still pending after %0d us (COMMIT %02x)", mask, limit_us, data[5:0]));
        break;
      end
    end
    for (int head = 0; head < HEADS; head++) begin
      if (mask[head] && set_history[head].size() > 0 && !set_history[head][set_history[head].size() - 1].ack_seen) begin
        set_history[head][set_history[head].size() - 1].ack_seen = 1;
        set_history[head][set_history[head].size() - 1].acked = $realtime;
      end
    end
  endtask

  task automatic commit_and_wait(input logic [5:0] mask);
    commit(mask);
    wait_commit(mask);
  endtask

  // resets
  task automatic core_reset_begin();
    for (int head = 0; head < HEADS; head++) begin
      reset_floor[head] = (apb_committed[head] >= 0) ? apb_committed[head] : set_history[head].size();
      used_set[head] = -1;
    end
    deliveries.delete();
    rst_n = 1'b0;
    last_control_event = $realtime;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_release_time = $realtime;
    last_control_event = $realtime;
  endtask

  task automatic apb_reset_begin();
    presetn = 1'b0;
    for (int head = 0; head < HEADS; head++) begin
      apb_committed[head] = -1;
      staged[head] = '0;
      for (int index = 0; index < set_history[head].size(); index++) begin
        if (!set_history[head][index].ack_seen && set_history[head][index].dropped_at == 0.0)
          set_history[head][index].dropped_at = $realtime;
      end
    end
    ctrl_written = '0;
    last_control_event = $realtime;
  endtask

  task automatic apb_reset_end();
    presetn = 1'b1;
    ctrl_value = '0;
    last_control_event = $realtime;
  endtask

  // register sets
  function automatic head_regs_t make_regs(real x_posts, real y_posts, real heading_degrees, real pixels_per_post,
                                           int level, int altitude, int width, int height);
    head_regs_t regs;
    real radians;
    int sine;
    int cosine;
    int scale;
    radians = heading_degrees * 3.14159265358979 / 180.0;
    sine = int'($rtoi($floor($sin(radians) * 16384.0 + 0.5)));
    cosine = int'($rtoi($floor($cos(radians) * 16384.0 + 0.5)));
    scale = int'($rtoi($floor(16384.0 / pixels_per_post + 0.5)));
    if (scale > 65535)
      scale = 65535;
    regs = '0;
    regs.pos_x = 32'($rtoi(x_posts * 65536.0));
    regs.pos_y = 32'($rtoi(y_posts * 65536.0));
    regs.trig = {16'(cosine), 16'(sine)};
    regs.scale = {13'h0, 3'(level), 16'(scale)};
    regs.altitude = {16'h0, 16'(altitude)};
    regs.origin = {5'h0, 11'(height * 3 / 4), 5'h0, 11'(width / 2)};
    regs.size = {5'h0, 11'(height), 5'h0, 11'(width)};
    regs.band_a = {16'(500), 16'(1000)};
    regs.band_b = {16'(-500), 16'(0)};
    regs.band_c = {16'h0, 16'(-1000)};
    regs.density = {3'h0, 5'd8, 3'h0, 5'd4, 3'h0, 5'd8, 3'h0, 5'd16};
    regs.density_b = {27'h0, 5'd3};
    return regs;
  endfunction

  function automatic head_regs_t random_regs(int width, int height, real min_pixels_per_post, real max_pixels_per_post);
    head_regs_t regs;
    real pixels_per_post;
    pixels_per_post = min_pixels_per_post + (max_pixels_per_post - min_pixels_per_post) * real'($urandom_range(1000)) / 1000.0;
    regs = make_regs(real'($urandom_range(65535)) + real'($urandom_range(65535)) / 65536.0,
                     real'($urandom_range(65535)) + real'($urandom_range(65535)) / 65536.0,
                     real'($urandom_range(3599)) / 10.0, pixels_per_post, $urandom_range(7),
                     int'($urandom_range(9000)) - 500, width, height);
    regs.origin = {5'h0, 11'($urandom_range(height)), 5'h0, 11'($urandom_range(width))};
    regs.band_a = {16'(int'($urandom_range(1200)) - 600), 16'(int'($urandom_range(1500)) + 500)};
    regs.band_b = {16'(int'($urandom_range(800)) - 1600), 16'(int'($urandom_range(800)) - 1000)};
    regs.band_c = {16'h0, 16'(int'($urandom_range(1000)) - 3000)};
    regs.density = {3'h0, 5'($urandom_range(16)), 3'h0, 5'($urandom_range(16)), 3'h0, 5'($urandom_range(16)), 3'h0, 5'($urandom_range(16))};
    regs.density_b = {27'h0, 5'($urandom_range(16))};
    return regs;
  endfunction

  // waits with watchdogs
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames(input int count, input int limit_cycles, input string what);
    int target;
    int waited;
    target = frames_done + count;
    waited = 0;
    while (frames_done < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        report_error($sformatf("%s: %0d of %0d frames in %0d cycles", what, count - (target - frames_done), count, limit_cycles));
        finish_bench();
      end
    end
  endtask

  task automatic wait_head_frames(input int head, input int count, input int limit_cycles, input string what);
    int target;
    int waited;
    target = frames_done_head[head] + count;
    waited = 0;
    while (frames_done_head[head] < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        report_error($sformatf("%s: head %0d drew %0d of %0d frames in %0d cycles", what, head, count - (target - frames_done_head[head]), count, limit_cycles));
        finish_bench();
      end
    end
  endtask

  // the first beat after a cold start must come within the limit
  task automatic wait_first_beat(input int limit_cycles, input string what);
    longint start_beats;
    int waited;
    start_beats = beats_taken;
    waited = 0;
    while (beats_taken == start_beats) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        report_error($sformatf("%s: no beat within %0d cycles", what, limit_cycles));
        show_status();
        finish_bench();
      end
    end
    $display("first beat after %s in %0d cycles", what, waited);
  endtask

  // the APB side's view of the fill status after it has crossed
  task automatic expect_fill_status(input int discarded, input int bad, input string what);
    logic [31:0] data;
    repeat (60) @(posedge pclk);
    apb_read(REG_FILL_STATUS, data);
    if (data[15:0] != 16'(discarded) || data[31:16] != 16'(bad))
      report_error($sformatf("%s: FILL_STATUS discarded %0d bad %0d, expected %0d and %0d", what, data[15:0], data[31:16], discarded, bad));
    else
      $display("%s: FILL_STATUS discarded %0d bad %0d", what, data[15:0], data[31:16]);
  endtask

  task automatic expect_status(input logic [5:0] holds, input string what);
    logic [31:0] data;
    repeat (60) @(posedge pclk);
    apb_read(REG_STATUS, data);
    if (data[5:0] != holds || data[8] != 1'b1)
      report_error($sformatf("%s: STATUS %03x, expected heads %b and the core out of reset", what, data[8:0], holds));
  endtask

  task automatic show_status();
    logic [31:0] status;
    logic [31:0] pending;
    logic [31:0] fill;
    logic [31:0] enable;
    apb_read(REG_STATUS, status);
    apb_read(REG_COMMIT, pending);
    apb_read(REG_FILL_STATUS, fill);
    apb_read(REG_CTRL, enable);
    $display("CTRL %02x, STATUS %03x, COMMIT %02x, FILL_STATUS %08x, %0d tile requests taken", enable[5:0], status[8:0],
             pending[5:0], fill, requests_taken);
  endtask

  task automatic quiet_until_idle(input int limit_cycles, input int idle_cycles = 200);
    int idle;
    int waited;
    idle = 0;
    waited = 0;
    while (idle < idle_cycles && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
      idle = (pix_tvalid === 1'b1) ? 0 : idle + 1;
    end
  endtask

  task automatic finish_bench();
    if (frames_done == 0)
      report_error("no frame was drawn");
    $display("frames %0d, beats %0d, frames cut by reset %0d, tile requests %0d, no-data pixels %0d, warning pixels %0d",
             frames_done, beats_taken, frames_cut, requests_taken, no_data_pixels, warning_pixels);
    $display("longest gap from the last beat of a frame to the first beat of the next: %0d cycles", max_frame_gap);
    $display("simulated %0.1f us, %0d clk cycles", $realtime / 1000.0, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // power-on: both resets for their minimum length; nothing is judged before
  task automatic power_on(input real length_ns = 200.0, input real apb_length_ns = -1.0);
    if (armed) begin
      restart(length_ns, (apb_length_ns < 0.0) ? length_ns : apb_length_ns);
      return;
    end
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    armed = 1;

    // a reset synchronizer that powers up at 0 holds its domain in reset with no falling edge
    // (the core's regions release four edges after the pin, the APB side two).
    // silicon clears every flop by level, but simulation clears a flop on a gated clock only at
    // an edge, so each pin first rises until its synchronizer has released and falls again
    // before the next edge of that clock. no flop is clocked out of reset in between. the core
    // pin is held for 12 edges first, so that the assertions' $past history, 11 cycles deep,
    // holds reset values when the domain leaves reset for that moment.
    fork
      begin
        repeat (12) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #1.0;
        rst_n = 1'b0;
        #(length_ns);
        core_reset_end();
      end
      begin
        repeat (2) @(posedge pclk);
        presetn = 1'b1;
        repeat (2) @(posedge pclk);
        #1.0;
        presetn = 1'b0;
        #((apb_length_ns < 0.0) ? length_ns : apb_length_ns);
        apb_reset_end();
      end
    join
    wait_cycles(4);
  endtask

  // a later test of a run starts from both resets together, and no committed set survives them
  task automatic restart(input real length_ns, input real apb_length_ns);
    @(negedge clk);
    core_reset_begin();
    apb_reset_begin();
    bad_sent = 0;
    unrequested_sent = 0;
    requests_taken = 0;
    for (int head = 0; head < HEADS; head++) begin
      set_history[head] = {};
      used_set[head] = -1;
      reset_floor[head] = -1;
      last_set_of_head[head] = -1;
    end
    fork
      begin
        #(length_ns);
        core_reset_end();
      end
      begin
        #(apb_length_ns);
        apb_reset_end();
      end
    join
    repeat (3) @(posedge pclk);
  endtask

  `include "trg_tb_tests.svh"
  `include "trg_tb_throughput.svh"

  string test_name;
  int seed;
  real limit_us;

  initial begin
    $readmemh("tests/cases/terrain_elevation.hex", elevation_table);
    $readmemh("tests/cases/terrain_alert_a.hex", alert_table_a);
    $readmemh("tests/cases/terrain_alert_b.hex", alert_table_b);
    for (int head = 0; head < HEADS; head++)
      set_history[head] = {};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    print_frames = $test$plusargs("print_frames");
    trace = $test$plusargs("trace");
    limit_us = throughput_test(test_name) ? throughput_limit_us(test_name) : run_limit_us(test_name);
    void'($value$plusargs("limit_us=%f", limit_us));
    $display("test %s, seed %0d, LANES %0d, clk period %0.3f ns", test_name, seed, LANES, period_ns);
    if (throughput_test(test_name))
      run_throughput(test_name);
    else
      run_test(test_name);
    finish_bench();
  end

  // watchdog over the whole run
  initial begin
    #1;
    #(limit_us * 1000.0);
    report_error($sformatf("watchdog: test still running after %0.0f us", limit_us));
    finish_bench();
  end

endmodule

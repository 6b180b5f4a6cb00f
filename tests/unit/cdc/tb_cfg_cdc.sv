module tb_cfg_cdc;
  import trg_pkg::*;

  real clk_ns = 9.259;
  real pclk_ns = 20.0;
  real clk_phase_ns = 1.3;
  real pclk_phase_ns = 3.7;
  real step_ns = 0.1;
  real presetn_ns = 40.0;
  real rst_n_ns = 50.0;
  int least_placements = 200;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n_pin = 0;
  logic presetn_pin = 0;

  // resets as the top level releases them
  logic core_first_rst_n;
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n_pin),
    .release_in(1'b1),
    .scan_mode(1'b0),
    .rst_n_out(core_first_rst_n)
  );

  reset_sync u_west_reset (
    .clk(clk),
    .rst_n_in(rst_n_pin),
    .release_in(core_first_rst_n),
    .scan_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn_pin),
    .release_in(1'b1),
    .scan_mode(1'b0),
    .rst_n_out(apb_rst_n)
  );

  // APB side: CTRL and the committed files
  logic [HEADS-1:0] commit = '0;
  logic [HEADS-1:0] control;
  logic [HEADS-1:0] control_value = '0;
  logic control_write = 1'b0;
  logic [HEADS-1:0] pending;
  logic core_alive_seen;
  logic [HEADS-1:0] status_holds;
  logic [15:0] status_discarded;
  logic [15:0] status_bad;
  logic [2:0] committed_head;
  logic [3:0] committed_word;
  logic [31:0] committed_data;
  logic [7:0] generation [HEADS];

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      control <= '0;
    end else if (control_write) begin
      control <= control_value;
    end
  end

  initial begin
    for (int h = 0; h < HEADS; h++)
      generation[h] = 8'(h * 40);
  end

  always @(posedge pclk) begin
    for (int h = 0; h < HEADS; h++) begin
      if (commit[h])
        generation[h] <= generation[h] + 8'd1;
    end
  end

  // every word of every commit differs
  always_comb begin
    committed_data = '0;
    if (int'(committed_head) < HEADS)
      committed_data = {generation[committed_head], 5'd0, committed_head, committed_word, 12'(committed_word * 273)};
  end

  // core side: status inputs that change in every cycle
  logic received;
  logic [2:0] received_head;
  logic [3:0] received_word;
  logic [31:0] received_data;
  logic [HEADS-1:0] holds;
  logic [HEADS-1:0] enable;
  logic enable_valid;
  logic [15:0] discarded_count;
  logic [15:0] bad_count;
  logic [15:0] tick = 16'd0;

  function automatic logic [HEADS-1:0] holds_of(input logic [15:0] count);
    return HEADS'(count[5:0] ^ count[11:6]);
  endfunction

  function automatic logic [15:0] bad_of(input logic [15:0] count);
    return {count[7:0], count[15:8]} ^ 16'h5a5a;
  endfunction

  always @(posedge clk)
    tick <= tick + 16'd1;

  assign discarded_count = tick;
  assign holds = holds_of(tick);
  assign bad_count = bad_of(tick);

  cfg_cdc dut (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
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
    .buffer_full(1'b0),
    .holds(holds),
    .enable(enable),
    .enable_valid(enable_valid),
    .discarded_count(discarded_count),
    .bad_count(bad_count)
  );

  // rules, counted by placement
  localparam int RULE_ENABLE = 0;
  localparam int RULE_SNAPSHOT = 1;
  localparam int RULE_HELD = 2;
  localparam int RULE_FIRST = 3;
  localparam int RULES = 4;

  string rule_text [RULES] = '{
    "changed held_enable while control_take was 1",
    "changed the status snapshot while status_take was 1",
    "changed the held register while set_take was 1",
    "took a first status after rst_n from before the reset"
  };

  int hits [RULES];
  bit placement_hit [RULES];
  int placement_counts [RULES];
  int total_counts [RULES];
  int errors = 0;

  task automatic violation(input int rule, input string message);
    hits[rule]++;
    placement_hit[rule] = 1;
    if (hits[rule] <= 3)
      $error("%s", message);
  endtask

  task automatic fault(input string message);
    errors++;
    $error("%s", message);
  endtask

  // last change of each crossing register
  realtime enable_changed = -1.0;
  realtime snapshot_changed = -1.0;
  realtime held_changed = -1.0;

  // event loops rather than always blocks, which the simulator would take for logic and run once
  initial forever begin
    @(dut.held_enable);
    enable_changed = $realtime;
  end

  initial forever begin
    @(dut.snapshot_holds or dut.snapshot_discarded or dut.snapshot_bad);
    snapshot_changed = $realtime;
  end

  initial forever begin
    @(dut.held_head or dut.held_word or dut.held_data);
    held_changed = $realtime;
  end

  // a take at an edge reads what stood there since the edge before. the check runs 1 ps after the
  // edge, so that a change made at the edge itself counts as well
  realtime clk_edge = 0.0;
  realtime pclk_edge = 0.0;

  always @(posedge clk) begin
    bit control_taking;
    bit set_taking;
    realtime last_edge;
    control_taking = dut.control_take;
    set_taking = dut.set_take;
    last_edge = clk_edge;
    clk_edge = $realtime;
    #(0.001);
    if (control_taking)
      assert (enable_changed < last_edge)
      else violation(RULE_ENABLE, $sformatf("held_enable changed at %0.3f ns, in the clk cycle %0.3f to %0.3f ns in which control_take was 1",
                                           enable_changed, last_edge, clk_edge));
    if (set_taking)
      assert (held_changed < last_edge)
      else violation(RULE_HELD, $sformatf("the held register changed at %0.3f ns, in the clk cycle %0.3f to %0.3f ns in which set_take was 1",
                                         held_changed, last_edge, clk_edge));
  end

  // the first status taken after a core reset must be sampled after its release
  bit status_armed = 0;
  bit core_released = 0;
  logic [15:0] release_tick;

  always @(negedge core_rst_n) begin
    status_armed = 1;
    core_released = 0;
  end

  always @(posedge core_rst_n) begin
    #(0.001);
    release_tick = tick;
    core_released = 1;
  end

  always @(posedge pclk) begin
    bit status_taking;
    realtime last_edge;
    logic [HEADS-1:0] taken_holds;
    logic [15:0] taken_discarded;
    logic [15:0] taken_bad;
    status_taking = dut.status_take;
    taken_holds = dut.snapshot_holds;
    taken_discarded = dut.snapshot_discarded;
    taken_bad = dut.snapshot_bad;
    last_edge = pclk_edge;
    pclk_edge = $realtime;
    #(0.001);
    if (status_taking) begin
      assert (snapshot_changed < last_edge)
      else violation(RULE_SNAPSHOT, $sformatf("the snapshot changed at %0.3f ns, in the pclk cycle %0.3f to %0.3f ns in which status_take was 1",
                                             snapshot_changed, last_edge, pclk_edge));
      if (status_armed && core_released) begin
        assert (16'(taken_discarded - release_tick) < 16'd4096 && taken_holds == holds_of(taken_discarded)
                && taken_bad == bad_of(taken_discarded))
        else violation(RULE_FIRST, $sformatf("the first status taken after rst_n, at %0.3f ns, holds count %04x, the count at release was %04x",
                                            pclk_edge, taken_discarded, release_tick));
        status_armed = 0;
      end
    end
  end

  // stimulus
  task automatic write_control(input logic [HEADS-1:0] value);
    @(negedge pclk);
    control_value = value;
    control_write = 1'b1;
    @(negedge pclk);
    control_write = 1'b0;
  endtask

  task automatic commit_head(input int head);
    @(negedge pclk);
    commit = HEADS'(1) << head;
    @(negedge pclk);
    commit = '0;
  endtask

  // both sides out of reset, every channel idle and nothing to send
  task automatic wait_quiet(input string what);
    for (int cycle = 0; cycle <= 40000; cycle++) begin
      @(posedge pclk);
      if (apb_rst_n && core_rst_n && dut.core_alive_seen && dut.apb_alive_seen && pending == '0 && !dut.sending
          && int'(dut.set_state) == 0 && int'(dut.control_state) == 0 && !dut.dirty && !dut.control_resend)
        return;
    end
    fault($sformatf("%s: the channels are not idle after 40000 pclk cycles", what));
  endtask

  task automatic wait_status_taken(input string what);
    for (int cycle = 0; cycle < 1000 && status_armed; cycle++)
      @(posedge pclk);
    if (status_armed) begin
      fault($sformatf("%s: no status taken after rst_n", what));
      status_armed = 0;
    end
  endtask

  // kind 0 presetn alone, 1 rst_n alone, 2 both, each at its minimum length
  task automatic pulse_resets(input int kind);
    fork
      if (kind != 1) begin
        presetn_pin = 1'b0;
        #(presetn_ns);
        presetn_pin = 1'b1;
      end
      if (kind != 0) begin
        rst_n_pin = 1'b0;
        #(rst_n_ns);
        rst_n_pin = 1'b1;
      end
    join
  endtask

  function automatic bit take_of(input int channel);
    case (channel)
      0: return dut.control_take;
      1: return dut.status_take;
      default: return dut.set_take;
    endcase
  endfunction

  string channel_names [3] = '{"control", "status", "set"};
  string take_names [3] = '{"control_take", "status_take", "set_take"};
  string kind_names [3] = '{"presetn alone", "rst_n alone", "both resets"};
  int channel_rules [3] = '{RULE_ENABLE, RULE_SNAPSHOT, RULE_HELD};
  int uncovered = 0;

  // placements cover two cycles of the receiving side, the take and the acknowledge, and never fewer
  // than least_placements
  task automatic sweep(input int channel, input int kind);
    int placements;
    int covered;
    string name;
    placements = int'($ceil(2.0 * ((channel == 1) ? pclk_ns : clk_ns) / step_ns));
    if (placements < least_placements)
      placements = least_placements;
    name = $sformatf("%s, %s, pclk %0g ns", channel_names[channel], kind_names[kind], pclk_ns);
    covered = 0;
    for (int r = 0; r < RULES; r++) begin
      placement_counts[r] = 0;
      hits[r] = 0;
    end

    for (int placement = 0; placement < placements; placement++) begin
      string what;
      what = $sformatf("%s, placement %0d", name, placement);
      wait_quiet(what);
      for (int r = 0; r < RULES; r++)
        placement_hit[r] = 0;

      // start of the take window: the receiving side's request synchronizer rises
      case (channel)
        0: begin
          write_control('0);
          wait_quiet(what);
          write_control(HEADS'(6'h3f));
          @(posedge dut.control_request_seen);
        end
        1: @(posedge dut.status_request_seen);
        default: begin
          commit_head(placement % HEADS);
          repeat (placement % SET_WORDS + 1)
            @(posedge dut.set_request_seen);
        end
      endcase

      #(step_ns * placement);
      if (take_of(channel))
        covered++;
      pulse_resets(kind);

      wait_quiet(what);
      if (kind != 0)
        wait_status_taken(what);
      if (channel == 0) begin
        logic [HEADS-1:0] expected;
        expected = (kind == 1) ? HEADS'(6'h3f) : '0;
        assert (enable === expected && enable_valid === 1'b1)
        else fault($sformatf("%s: enable %02x (valid %b) after the reset, expected %02x", what, enable, enable_valid, expected));
      end
      for (int r = 0; r < RULES; r++) begin
        placement_counts[r] += int'(placement_hit[r]);
        total_counts[r] += int'(placement_hit[r]);
      end
    end

    $display("%s: %0d of %0d placements %s (the reset fell while %s was 1 in %0d)", name,
             placement_counts[channel_rules[channel]], placements, rule_text[channel_rules[channel]], take_names[channel], covered);
    if (kind != 0)
      $display("%s: %0d of %0d placements %s", name, placement_counts[RULE_FIRST], placements, rule_text[RULE_FIRST]);
    for (int r = 0; r < RULE_FIRST; r++) begin
      if (r != channel_rules[channel] && placement_counts[r] > 0)
        $display("%s: %0d of %0d placements %s", name, placement_counts[r], placements, rule_text[r]);
    end
    if (covered == 0) begin
      $display("%s: no reset fell while %s was 1", name, take_names[channel]);
      uncovered++;
    end
  endtask

  int power_on_hits;

  initial begin
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    void'($value$plusargs("placements=%d", least_placements));
    fork
      begin
        #(clk_phase_ns);
        forever #(clk_ns / 2.0) clk = ~clk;
      end
      begin
        #(pclk_phase_ns);
        forever #(pclk_ns / 2.0) pclk = ~pclk;
      end
    join_none

    // power-on: both resets, then one set of every head
    #(100.0);
    rst_n_pin = 1'b1;
    presetn_pin = 1'b1;
    for (int head = 0; head < HEADS; head++)
      commit_head(head);
    wait_quiet("power-on");
    write_control(HEADS'(6'h3f));
    wait_quiet("power-on");
    power_on_hits = 0;
    for (int r = 0; r < RULES; r++) begin
      power_on_hits += hits[r];
      total_counts[r] = 0;
    end
    if (power_on_hits > 0)
      fault("rules broken before the sweeps");

    for (int channel = 0; channel < 3; channel++) begin
      for (int kind = 0; kind < 3; kind++)
        sweep(channel, kind);
    end

    $display("placements in all: held_enable %0d, snapshot %0d, held register %0d, first status %0d",
             total_counts[RULE_ENABLE], total_counts[RULE_SNAPSHOT], total_counts[RULE_HELD], total_counts[RULE_FIRST]);
    if (errors == 0 && uncovered == 0 && total_counts.sum() == 0)
      $display("PASS");
    else
      $display("FAIL %0d placements broke a rule, %0d other errors, %0d sweeps missed the take window",
               total_counts.sum(), errors, uncovered);
    $finish;
  end

  // watchdog
  initial begin
    #(20.0e6);
    $display("FAIL watchdog: still running after 20 ms");
    $finish;
  end

endmodule

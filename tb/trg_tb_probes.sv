module trg_tb_probes
  import trg_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic lane_take,
  input logic lane_reuse,
  input logic [11:0] lane_group,
  input logic walk_take,
  input logic walk_reuse,
  input logic [11:0] walk_group
);

  longint cycles = 0;
  longint lane_takes = 0;
  longint lane_reuses = 0;
  longint walk_takes = 0;
  longint walk_reuses = 0;
  int least_lead = 4096;
  longint lead_sum = 0;
  longint lead_count = 0;
  logic [11:0] walk_latest;
  bit walk_seen = 0;

  // group numbers wrap at 4096 and the walk runs at most about 4,000 groups ahead, so the lead
  // is the difference modulo 4096
  always @(posedge clk) begin
    if (!rst_n) begin
      walk_seen <= 0;
    end else if (measure_active) begin
      cycles <= cycles + 1;
      lane_takes <= lane_takes + longint'(lane_take);
      lane_reuses <= lane_reuses + longint'(lane_reuse);
      walk_takes <= walk_takes + longint'(walk_take);
      walk_reuses <= walk_reuses + longint'(walk_reuse);
      if (walk_take || walk_reuse) begin
        walk_latest <= walk_group;
        walk_seen <= 1;
      end
      if ((lane_take || lane_reuse) && walk_seen) begin
        int lead;
        lead = int'(12'(walk_latest - lane_group));
        if (lead < least_lead)
          least_lead <= lead;
        lead_sum <= lead_sum + longint'(lead);
        lead_count <= lead_count + 1;
      end
    end
  end

  final begin
    if (cycles > 0) begin
      $display("PORTUSE lane takes %0d reuses %0d cycles %0d", lane_takes, lane_reuses, cycles);
      $display("PORTUSE walk takes %0d reuses %0d cycles %0d", walk_takes, walk_reuses, cycles);
      $display("WALKLEAD least %0d groups", (lead_count > 0) ? least_lead : -1);
      $display("WALKLEAD mean %0d groups", (lead_count > 0) ? lead_sum / lead_count : -1);
    end
  end

endmodule

bind post_fetch trg_tb_probes probes (
  .clk(clk),
  .rst_n(rst_n),
  .lane_take(lane_lookup_take),
  .lane_reuse(lane_lookup_reuse),
  .lane_group(lane_lookup_group),
  .walk_take(walk_lookup_take),
  .walk_reuse(walk_lookup_reuse),
  .walk_group(walk_lookup_group)
);

// the held enable, the status snapshot and the held register must not change over a cycle in which the
// other side can take them (TRG register set transfer, Crossing paths)
module trg_tb_crossing_probes (
  input logic clk,
  input logic pclk,
  input logic control_take,
  input logic status_take,
  input logic set_take,
  input logic [trg_pkg::HEADS-1:0] held_enable,
  input logic [trg_pkg::HEADS-1:0] snapshot_holds,
  input logic [15:0] snapshot_discarded,
  input logic [15:0] snapshot_bad,
  input logic [2:0] held_head,
  input logic [3:0] held_word,
  input logic [31:0] held_data
);

  realtime enable_changed = -1.0;
  realtime snapshot_changed = -1.0;
  realtime held_changed = -1.0;
  realtime clk_edge = 0.0;
  realtime pclk_edge = 0.0;
  bit control_at_edge = 0;
  bit set_at_edge = 0;
  bit status_at_edge = 0;
  longint control_takes = 0;
  longint status_takes = 0;
  longint set_takes = 0;
  longint changed_takes = 0;

  task automatic changed(input string what, input realtime change, input realtime take);
    changed_takes++;
    $error("%s changed at %0.3f ns, in the cycle that ends with its take at %0.3f ns", what, change, take);
  endtask

  // a change is judged as it happens and again at the next take, so that one made at the edge of a
  // take is caught whichever the simulator runs first. no delay is added, because timed events that
  // meet a clock edge have made the simulator drop that edge
  initial forever begin
    @(held_enable);
    enable_changed = $realtime;
    assert (!(control_at_edge && enable_changed == clk_edge))
    else changed("held_enable", enable_changed, clk_edge);
  end

  initial forever begin
    @(snapshot_holds or snapshot_discarded or snapshot_bad);
    snapshot_changed = $realtime;
    assert (!(status_at_edge && snapshot_changed == pclk_edge))
    else changed("the status snapshot", snapshot_changed, pclk_edge);
  end

  initial forever begin
    @(held_head or held_word or held_data);
    held_changed = $realtime;
    assert (!(set_at_edge && held_changed == clk_edge))
    else changed("the held register", held_changed, clk_edge);
  end

  always @(posedge clk) begin
    control_at_edge = control_take;
    set_at_edge = set_take;
    if (control_at_edge) begin
      control_takes++;
      assert (enable_changed < clk_edge)
      else changed("held_enable", enable_changed, $realtime);
    end
    if (set_at_edge) begin
      set_takes++;
      assert (held_changed < clk_edge)
      else changed("the held register", held_changed, $realtime);
    end
    clk_edge = $realtime;
  end

  always @(posedge pclk) begin
    status_at_edge = status_take;
    if (status_at_edge) begin
      status_takes++;
      assert (snapshot_changed < pclk_edge)
      else changed("the status snapshot", snapshot_changed, $realtime);
    end
    pclk_edge = $realtime;
  end

  final
    $display("CROSSING takes checked: control %0d, status %0d, set %0d, %0d with a change", control_takes, status_takes,
             set_takes, changed_takes);

endmodule

bind cfg_cdc trg_tb_crossing_probes crossing_probes (
  .clk(clk),
  .pclk(pclk),
  .control_take(control_take),
  .status_take(status_take),
  .set_take(set_take),
  .held_enable(held_enable),
  .snapshot_holds(snapshot_holds),
  .snapshot_discarded(snapshot_discarded),
  .snapshot_bad(snapshot_bad),
  .held_head(held_head),
  .held_word(held_word),
  .held_data(held_data)
);

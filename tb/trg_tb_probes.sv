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

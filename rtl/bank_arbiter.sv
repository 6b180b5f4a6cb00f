module bank_arbiter
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // pass from stage 4
  input  logic pass_valid,
  output logic pass_ready,
  output logic stall,
  input  logic [3:0][6:0] pass_slot,
  input  logic [3:0] pass_need,
  input  logic [2:0] pass_wx,
  input  logic [2:0] pass_wy,
  input  logic [2:0] pass_ax,
  input  logic [2:0] pass_ay,
  input  logic [LANES-1:0] pass_lanes,
  input  logic [LANES-1:0][3:0] pass_quad_use,
  input  logic [LANES-1:0][15:0] pass_bank_use,
  input  logic [LANES-1:0][3:0] pass_alert_use,
  input  logic [LANES-1:0][1:0] pass_dx,
  input  logic [LANES-1:0][1:0] pass_dy,
  input  logic [LANES-1:0][7:0] pass_fx,
  input  logic [LANES-1:0][7:0] pass_fy,
  input  logic [LANES-1:0][3:0] pass_alert_sel,
  input  logic pass_group_last,
  input  group_tag_t pass_tag,

  // state of the slots that the pass reads, and tile ends
  input  logic [3:0] pass_tile_valid,
  input  logic [3:0] pass_tile_bad,
  input  logic done_valid,
  input  logic [6:0] done_slot,
  input  logic done_bad,

  // fill writes waiting for port 0
  input  logic [7:0] write_request,
  input  logic [7:0] write_force,
  output logic [7:0] write_grant,
  input  logic [1:0] alert_write_request,
  input  logic [1:0] alert_write_force,
  output logic [1:0] alert_write_grant,

  // stage 6 command
  output logic cmd_valid,
  output logic [3:0][6:0] cmd_slot,
  output logic [2:0] cmd_wx,
  output logic [2:0] cmd_wy,
  output logic [2:0] cmd_ax,
  output logic [2:0] cmd_ay,
  output logic [15:0] cmd_read,
  output logic [3:0] cmd_alert_read,
  output logic [7:0] cmd_write,
  output logic [1:0] cmd_alert_write,
  output logic [LANES-1:0] cmd_lanes,
  output logic [LANES-1:0][1:0] cmd_dx,
  output logic [LANES-1:0][1:0] cmd_dy,
  output logic [LANES-1:0][7:0] cmd_fx,
  output logic [LANES-1:0][7:0] cmd_fy,
  output logic [LANES-1:0][3:0] cmd_alert_sel,
  output logic [LANES-1:0] cmd_bad,
  output logic cmd_group_done,
  output group_tag_t cmd_tag
);

  typedef struct packed {
    logic [3:0][6:0] slot;
    logic [3:0] need;
    logic [2:0] wx;
    logic [2:0] wy;
    logic [2:0] ax;
    logic [2:0] ay;
    logic [LANES-1:0][3:0] quad_use;
    logic [LANES-1:0][15:0] bank_use;
    logic [LANES-1:0][3:0] alert_use;
    logic [LANES-1:0][1:0] dx;
    logic [LANES-1:0][1:0] dy;
    logic [LANES-1:0][7:0] fx;
    logic [LANES-1:0][7:0] fy;
    logic [LANES-1:0][3:0] alert_sel;
    logic group_last;
    group_tag_t tag;
  } pass_t;

  pass_t in_pass;

  always_comb begin
    in_pass.slot = pass_slot;
    in_pass.need = pass_need;
    in_pass.wx = pass_wx;
    in_pass.wy = pass_wy;
    in_pass.ax = pass_ax;
    in_pass.ay = pass_ay;
    in_pass.quad_use = pass_quad_use;
    in_pass.bank_use = pass_bank_use;
    in_pass.alert_use = pass_alert_use;
    in_pass.dx = pass_dx;
    in_pass.dy = pass_dy;
    in_pass.fx = pass_fx;
    in_pass.fy = pass_fy;
    in_pass.alert_sel = pass_alert_sel;
    in_pass.group_last = pass_group_last;
    in_pass.tag = pass_tag;
  end

  // skid buffer in front of stage 5
  logic skid_valid;
  pass_t skid;
  logic [LANES-1:0] skid_lanes;

  // stage 5 register
  logic arb_valid;
  pass_t arb;
  logic [LANES-1:0] remaining;

  logic accept;
  logic arb_free;
  logic arb_load;
  logic pass_done;

  assign pass_ready = !skid_valid;
  assign accept = pass_valid && pass_ready;

  // Tile state by quadrant, read from the slot state table at stage 4 and updated by the fill unit's
  // tile ends, so that it always equals the table's state of the slot. A slot that a pass holds only
  // goes from filling to valid while the pass waits, which is the one change that these registers
  // follow.
  logic [3:0] skid_tile_valid;
  logic [3:0] skid_tile_bad;
  logic [3:0] tile_valid;
  logic [3:0] tile_bad;
  logic [3:0] in_valid_next;
  logic [3:0] in_bad_next;
  logic [3:0] skid_valid_next;
  logic [3:0] skid_bad_next;
  logic [3:0] arb_valid_next;
  logic [3:0] arb_bad_next;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic in_done;
      logic skid_done;
      logic arb_done;
      in_done = done_valid && (pass_slot[q] == done_slot);
      skid_done = done_valid && (skid.slot[q] == done_slot);
      arb_done = done_valid && (arb.slot[q] == done_slot);
      in_valid_next[q] = pass_tile_valid[q] || in_done;
      in_bad_next[q] = in_done ? done_bad : pass_tile_bad[q];
      skid_valid_next[q] = skid_tile_valid[q] || skid_done;
      skid_bad_next[q] = skid_done ? done_bad : skid_tile_bad[q];
      arb_valid_next[q] = tile_valid[q] || arb_done;
      arb_bad_next[q] = arb_done ? done_bad : tile_bad[q];
    end
  end

  // a tile end on a slot that a waiting pass needs must find the pass's copy of its state filling
  for (genvar q = 0; q < 4; q++) begin : g_copy
    a_copy_filling: assert property (@(posedge clk) disable iff (!rst_n)
      (done_valid && arb_valid && arb.need[q] && (arb.slot[q] == done_slot)) |-> (!tile_valid[q] && !tile_bad[q]));

    a_skid_copy_filling: assert property (@(posedge clk) disable iff (!rst_n)
      (done_valid && skid_valid && skid.need[q] && (skid.slot[q] == done_slot)) |-> (!skid_tile_valid[q] && !skid_tile_bad[q]));
  end

  logic [3:0] quad_valid;
  logic [3:0] quad_bad;

  assign quad_valid = ~arb.need | tile_valid;
  assign quad_bad = arb.need & tile_bad;

  // lanes whose tiles are ready, and the port-0 words they read
  logic [LANES-1:0] ready_lanes;
  logic [7:0] bank_need0;
  logic [1:0] alert_need0;

  always_comb begin
    bank_need0 = 8'd0;
    alert_need0 = 2'd0;
    for (int i = 0; i < LANES; i++) begin
      ready_lanes[i] = remaining[i] && ((arb.quad_use[i] & ~quad_valid) == 4'd0);
      if (ready_lanes[i]) begin
        bank_need0 = bank_need0 | arb.bank_use[i][7:0];
        alert_need0 = alert_need0 | arb.alert_use[i][1:0];
      end
    end
    if (!arb_valid) begin
      bank_need0 = 8'd0;
      alert_need0 = 2'd0;
    end
  end

  // fill writes take port 0 when it is idle or after their wait
  assign write_grant = write_request & (~bank_need0 | write_force);
  assign alert_write_grant = alert_write_request & (~alert_need0 | alert_write_force);

  logic [LANES-1:0] grant;
  logic [15:0] read;
  logic [3:0] alert_read;
  logic [LANES-1:0] bad;

  always_comb begin
    read = 16'd0;
    alert_read = 4'd0;
    for (int i = 0; i < LANES; i++) begin
      logic blocked;
      blocked = ((arb.bank_use[i][7:0] & write_grant) != 8'd0) || ((arb.alert_use[i][1:0] & alert_write_grant) != 2'd0);
      grant[i] = ready_lanes[i] && !blocked;
      bad[i] = (arb.quad_use[i] & quad_bad) != 4'd0;
      if (grant[i]) begin
        read = read | arb.bank_use[i];
        alert_read = alert_read | arb.alert_use[i];
      end
    end
  end

  assign pass_done = arb_valid && ((remaining & ~grant) == '0);
  assign arb_free = !arb_valid || pass_done;
  assign arb_load = arb_free && (skid_valid || accept);

  // stages 1 to 4 see the stall a cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= arb_valid && !pass_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !arb_free;
    end else begin
      skid_valid <= accept && !arb_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid <= in_pass;
      skid_lanes <= pass_lanes;
      skid_tile_valid <= in_valid_next;
      skid_tile_bad <= in_bad_next;
    end else begin
      skid_tile_valid <= skid_valid_next;
      skid_tile_bad <= skid_bad_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arb_valid <= 1'b0;
      remaining <= '0;
    end else if (arb_free) begin
      arb_valid <= skid_valid || accept;
      // an empty stage 5 serves no lanes, so an idle cycle never reads the last pass's slots again
      if (skid_valid) begin
        remaining <= skid_lanes;
      end else if (accept) begin
        remaining <= pass_lanes;
      end else begin
        remaining <= '0;
      end
    end else begin
      remaining <= remaining & ~grant;
    end
  end

  always_ff @(posedge clk) begin
    if (arb_load) begin
      arb <= skid_valid ? skid : in_pass;
    end
    if (!arb_load) begin
      tile_valid <= arb_valid_next;
      tile_bad <= arb_bad_next;
    end else if (skid_valid) begin
      tile_valid <= skid_valid_next;
      tile_bad <= skid_bad_next;
    end else begin
      tile_valid <= in_valid_next;
      tile_bad <= in_bad_next;
    end
  end

  // stage 6 command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_read <= 16'd0;
      cmd_alert_read <= 4'd0;
      cmd_write <= 8'd0;
      cmd_alert_write <= 2'd0;
    end else begin
      cmd_valid <= (grant != '0) || (write_grant != 8'd0) || (alert_write_grant != 2'd0);
      cmd_read <= read;
      cmd_alert_read <= alert_read;
      cmd_write <= write_grant;
      cmd_alert_write <= alert_write_grant;
    end
  end

  // lanes and the group end are read only with cmd_valid
  always_ff @(posedge clk) begin
    cmd_lanes <= grant;
    cmd_group_done <= pass_done && arb.group_last;
    cmd_slot <= arb.slot;
    cmd_wx <= arb.wx;
    cmd_wy <= arb.wy;
    cmd_ax <= arb.ax;
    cmd_ay <= arb.ay;
    cmd_dx <= arb.dx;
    cmd_dy <= arb.dy;
    cmd_fx <= arb.fx;
    cmd_fy <= arb.fy;
    cmd_alert_sel <= arb.alert_sel;
    cmd_bad <= bad;
    cmd_tag <= arb.tag;
  end

endmodule

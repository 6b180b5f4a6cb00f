module slot_state
  import trg_pkg::*;
(
  input  logic clk,

  // allocation from the directory's write register
  input  logic allocate_valid,
  input  logic [6:0] allocate_slot,

  // tile end from the fill unit
  input  logic done_valid,
  input  logic [6:0] done_slot,
  input  logic done_bad,

  // one read a set, slot {set, way}
  input  logic [3:0][4:0] read_way,
  output logic [3:0] read_valid,
  output logic [3:0] read_bad
);

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] bad;

  // The table takes no reset: a pass uses only the states of slots that its lookup returned, and
  // each of those was written filling before its group's credit. An allocation and a tile end
  // never name one slot in the same cycle, because only a filling slot ends and only a free or
  // valid one is allocated.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate_valid && (allocate_slot == 7'(s))) begin
        valid[s] <= 1'b0;
        bad[s] <= 1'b0;
      end else if (done_valid && (done_slot == 7'(s))) begin
        valid[s] <= 1'b1;
        bad[s] <= done_bad;
      end
    end
  end

  a_end_filling: assert property (@(posedge clk)
    done_valid |-> (!valid[done_slot] && !bad[done_slot]));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_valid[k] = valid[{2'(k), read_way[k]}];
      read_bad[k] = bad[{2'(k), read_way[k]}];
    end
  end

endmodule

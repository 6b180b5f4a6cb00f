module slot_state
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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

  // An allocation and a tile end never name one slot in the same cycle, because only a filling
  // slot ends and only a free or valid one is allocated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate_valid && (allocate_slot == 7'(s))) begin
          valid[s] <= 1'b0;
        end else if (done_valid && (done_slot == 7'(s))) begin
          valid[s] <= 1'b1;
        end
      end
    end
  end

  // bad is read only for slots that were allocated since reset, so it takes no reset
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate_valid && (allocate_slot == 7'(s))) begin
        bad[s] <= 1'b0;
      end else if (done_valid && (done_slot == 7'(s))) begin
        bad[s] <= done_bad;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_valid[k] = valid[{2'(k), read_way[k]}];
      read_bad[k] = bad[{2'(k), read_way[k]}];
    end
  end

endmodule

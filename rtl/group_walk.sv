module group_walk
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic link_valid,
  input  logic [1:0] link_kind,
  input  logic [LINK_WIDTH-1:0] link_data,
  output logic walk_credit,

  output logic group_valid,
  output group_desc_t group,
  input  logic group_ready,

  input  logic room,
  output logic issue,
  output logic [3:0] issue_pixels
);

  localparam int CREDIT_CAP = LANES + 7;

  // walk rows from the link
  logic next_valid;
  row_desc_t next;
  logic take_next;

  row_link_receive #(
    .KIND(LINK_WALK_ROW),
    .DEPTH(WALK_ROWS)
  ) u_receive (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_kind(link_kind),
    .link_data(link_data),
    .row_valid(next_valid),
    .row(next),
    .row_ready(take_next),
    .credit(walk_credit)
  );

  // pixel credits: eight a cycle, so no more than a beat a cycle on average
  // the issue condition is kept in registers, so that the stage 0 load enable is a short AND
  logic [4:0] credits;
  logic [5:0] credits_sum;
  logic credits_ok;
  logic row_open;
  logic [10:0] column;
  logic [10:0] remaining;
  logic last_group;
  logic load_group;

  assign load_group = row_open && credits_ok && room && (!group_valid || group_ready);
  assign take_next = next_valid && (!row_open || (load_group && last_group));

  assign issue = load_group;
  assign issue_pixels = last_group ? remaining[3:0] : 4'(LANES);

  assign credits_sum = {1'b0, credits} + 6'd8 - (load_group ? 6'(LANES) : 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 5'd0;
      credits_ok <= 1'b0;
    end else if (credits_sum > 6'(CREDIT_CAP)) begin
      credits <= 5'(CREDIT_CAP);
      credits_ok <= 1'b1;
    end else begin
      credits <= credits_sum[4:0];
      credits_ok <= credits_sum >= 6'(LANES);
    end
  end

  // row being swept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_open <= 1'b0;
      remaining <= 11'd0;
      last_group <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      if (group_ready) begin
        group_valid <= 1'b0;
      end
      if (load_group) begin
        group_valid <= 1'b1;
        remaining <= remaining - 11'(LANES);
        last_group <= remaining - 11'(LANES) <= 11'(LANES);
        if (last_group) begin
          row_open <= 1'b0;
        end
      end
      if (take_next) begin
        row_open <= 1'b1;
        remaining <= next.width;
        last_group <= next.width <= 11'(LANES);
      end
    end
  end

  // the column only goes into the group descriptor, and each row clears it before its first group
  always_ff @(posedge clk) begin
    if (take_next) begin
      column <= 11'd0;
    end else if (load_group) begin
      column <= column + 11'(LANES);
    end
  end

  logic row_set;
  logic [2:0] row_head;
  logic [2:0] row_level;
  logic [10:0] row_index;
  logic row_frame_start;
  logic row_frame_end;
  logic [31:0] row_du;
  logic [31:0] row_dv;
  logic [31:0] step_u;
  logic [31:0] step_v;
  logic [31:0] current_u;
  logic [31:0] current_v;

  always_ff @(posedge clk) begin
    if (take_next) begin
      row_set <= next.set_index;
      row_head <= next.head;
      row_level <= next.level;
      row_index <= next.row;
      row_frame_start <= next.frame_start;
      row_frame_end <= next.frame_end;
      row_du <= next.du;
      row_dv <= next.dv;
      step_u <= next.du * LANES;
      step_v <= next.dv * LANES;
      current_u <= next.u;
      current_v <= next.v;
    end else if (load_group) begin
      current_u <= current_u + step_u;
      current_v <= current_v + step_v;
    end
  end

  // stage 0
  always_ff @(posedge clk) begin
    if (load_group) begin
      group.set_index <= row_set;
      group.head <= row_head;
      group.level <= row_level;
      group.row <= row_index;
      group.column <= column;
      group.frame_start <= row_frame_start && column == 11'd0;
      group.frame_end <= last_group && row_frame_end;
      group.row_end <= last_group;
      group.u <= current_u;
      group.v <= current_v;
      group.du <= row_du;
      group.dv <= row_dv;
      for (int i = 0; i < LANES; i++) begin
        group.lane_mask[i] <= 11'(i) < remaining;
      end
    end
  end

endmodule

module lane #(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic post_valid,
  input  trg_pkg::lane_posts_t post,
  input  logic [1:0] row_phase,
  input  logic [1:0] column_phase,

  input  logic [4:0] density [5],
  input  logic [17:0] negative_threshold [5],

  output logic [7:0] code
);

  localparam logic [1:0] LANE_PHASE = 2'(INDEX);

  // ordered dither matrix, row-major
  localparam logic [63:0] DITHER = {
    4'd5, 4'd13, 4'd7, 4'd15,
    4'd9, 4'd1, 4'd11, 4'd3,
    4'd6, 4'd14, 4'd4, 4'd12,
    4'd10, 4'd2, 4'd8, 4'd0
  };

  logic valid8;
  logic valid9;
  logic valid10;
  logic gated_clk8;
  logic gated_clk9;
  logic gated_clk10;
  logic gated_clk11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid8 <= 1'b0;
      valid9 <= 1'b0;
      valid10 <= 1'b0;
    end else begin
      valid8 <= post_valid;
      valid9 <= valid8;
      valid10 <= valid9;
    end
  end

  clock_gate u_gate8 (
    .clk(clk),
    .enable(post_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk8)
  );

  clock_gate u_gate9 (
    .clk(clk),
    .enable(valid8),
    .test_enable(scan_en),
    .gated_clk(gated_clk9)
  );

  clock_gate u_gate10 (
    .clk(clk),
    .enable(valid9),
    .test_enable(scan_en),
    .gated_clk(gated_clk10)
  );

  clock_gate u_gate11 (
    .clk(clk),
    .enable(valid10),
    .test_enable(scan_en),
    .gated_clk(gated_clk11)
  );

  // elevations are taken with an offset of 32768, so that every row of every sum is positive and
  // no carry-save row can wrap; the offsets are folded into the band thresholds
  function automatic logic [15:0] offset(input logic [15:0] value);
    return {~value[15], value[14:0]};
  endfunction

  // stage 8: horizontal interpolation to carry-save form
  // 256 * top = e00 + sum over j of 2^j * (fx[j] ? e10 : e00), which needs no subtraction
  logic [23:0] top_row [9];
  logic [23:0] bottom_row [9];

  assign top_row[0] = {8'd0, offset(post.e00)};
  assign bottom_row[0] = {8'd0, offset(post.e01)};

  for (genvar j = 0; j < 8; j++) begin : g_horizontal_rows
    logic [15:0] top_pick;
    logic [15:0] bottom_pick;

    assign top_pick = post.fx[j] ? offset(post.e10) : offset(post.e00);
    assign bottom_pick = post.fx[j] ? offset(post.e11) : offset(post.e01);
    assign top_row[j + 1] = {8'd0, top_pick} << j;
    assign bottom_row[j + 1] = {8'd0, bottom_pick} << j;
  end

  logic [23:0] top_partial_sum;
  logic [23:0] top_partial_carry;
  logic [23:0] bottom_partial_sum;
  logic [23:0] bottom_partial_carry;

  lane_reduce9 #(.WIDTH(24)) u_top_reduce (
    .rows(top_row),
    .sum(top_partial_sum),
    .carry(top_partial_carry)
  );

  lane_reduce9 #(.WIDTH(24)) u_bottom_reduce (
    .rows(bottom_row),
    .sum(bottom_partial_sum),
    .carry(bottom_partial_carry)
  );

  // the fraction byte is dropped, so only its carry into bit 8 is kept
  logic [8:0] top_fraction;
  logic [8:0] bottom_fraction;

  assign top_fraction = {1'b0, top_partial_sum[7:0]} + {1'b0, top_partial_carry[7:0]};
  assign bottom_fraction = {1'b0, bottom_partial_sum[7:0]} + {1'b0, bottom_partial_carry[7:0]};

  logic [15:0] top_sum8;
  logic [15:0] top_carry8;
  logic top_round8;
  logic [15:0] bottom_sum8;
  logic [15:0] bottom_carry8;
  logic bottom_round8;
  logic [7:0] fy8;
  logic [1:0] alert8;
  logic bad8;
  logic [3:0] dither8;
  logic [1:0] column8;

  assign column8 = column_phase + LANE_PHASE;

  always_ff @(posedge gated_clk8) begin
    top_sum8 <= top_partial_sum[23:8];
    top_carry8 <= top_partial_carry[23:8];
    top_round8 <= top_fraction[8];
    bottom_sum8 <= bottom_partial_sum[23:8];
    bottom_carry8 <= bottom_partial_carry[23:8];
    bottom_round8 <= bottom_fraction[8];
    fy8 <= post.fy;
    alert8 <= post.alert;
    bad8 <= post.bad;
    dither8 <= DITHER[{row_phase, column8, 2'b00} +: 4];
  end

  // stage 9: vertical interpolation straight from the carry-save top and bottom, to four rows
  // 256 * h = top + sum over j of 2^j * (fy[j] ? bottom : top), each of top and bottom being
  // a sum word, a carry word and a rounding bit
  logic [23:0] vertical_row [19];
  logic [7:0] round_bits;

  assign vertical_row[0] = {8'd0, top_sum8};
  assign vertical_row[1] = {8'd0, top_carry8};

  for (genvar j = 0; j < 8; j++) begin : g_vertical_rows
    logic [15:0] pick_sum;
    logic [15:0] pick_carry;

    assign pick_sum = fy8[j] ? bottom_sum8 : top_sum8;
    assign pick_carry = fy8[j] ? bottom_carry8 : top_carry8;
    assign round_bits[j] = fy8[j] ? bottom_round8 : top_round8;
    assign vertical_row[2 * j + 2] = {8'd0, pick_sum} << j;
    assign vertical_row[2 * j + 3] = {8'd0, pick_carry} << j;
  end

  assign vertical_row[18] = {16'd0, round_bits};

  logic [23:0] level1_sum [6];
  logic [23:0] level1_carry [6];
  logic [23:0] level2_sum [4];
  logic [23:0] level2_carry [4];
  logic [23:0] level3_sum [3];
  logic [23:0] level3_carry [3];
  logic [23:0] level1_carry0;

  for (genvar k = 0; k < 6; k++) begin : g_vertical_level1
    lane_csa #(.WIDTH(24)) u_csa (
      .a(vertical_row[3 * k]),
      .b(vertical_row[3 * k + 1]),
      .c(vertical_row[3 * k + 2]),
      .sum(level1_sum[k]),
      .carry(level1_carry[k])
    );
  end

  // the top's own rounding bit goes into the free low bit of a carry word
  assign level1_carry0 = {level1_carry[0][23:1], top_round8};

  lane_csa #(.WIDTH(24)) u_vertical_level2a (
    .a(level1_sum[0]),
    .b(level1_carry0),
    .c(level1_sum[1]),
    .sum(level2_sum[0]),
    .carry(level2_carry[0])
  );

  lane_csa #(.WIDTH(24)) u_vertical_level2b (
    .a(level1_carry[1]),
    .b(level1_sum[2]),
    .c(level1_carry[2]),
    .sum(level2_sum[1]),
    .carry(level2_carry[1])
  );

  lane_csa #(.WIDTH(24)) u_vertical_level2c (
    .a(level1_sum[3]),
    .b(level1_carry[3]),
    .c(level1_sum[4]),
    .sum(level2_sum[2]),
    .carry(level2_carry[2])
  );

  lane_csa #(.WIDTH(24)) u_vertical_level2d (
    .a(level1_carry[4]),
    .b(level1_sum[5]),
    .c(level1_carry[5]),
    .sum(level2_sum[3]),
    .carry(level2_carry[3])
  );

  lane_csa #(.WIDTH(24)) u_vertical_level3a (
    .a(level2_sum[0]),
    .b(level2_carry[0]),
    .c(level2_sum[1]),
    .sum(level3_sum[0]),
    .carry(level3_carry[0])
  );

  lane_csa #(.WIDTH(24)) u_vertical_level3b (
    .a(level2_carry[1]),
    .b(level2_sum[2]),
    .c(level2_carry[2]),
    .sum(level3_sum[1]),
    .carry(level3_carry[1])
  );

  lane_csa #(.WIDTH(24)) u_vertical_level3c (
    .a(level2_sum[3]),
    .b(level2_carry[3]),
    .c(vertical_row[18]),
    .sum(level3_sum[2]),
    .carry(level3_carry[2])
  );

  logic [23:0] level4_sum [2];
  logic [23:0] level4_carry [2];

  lane_csa #(.WIDTH(24)) u_vertical_level4a (
    .a(level3_sum[0]),
    .b(level3_carry[0]),
    .c(level3_sum[1]),
    .sum(level4_sum[0]),
    .carry(level4_carry[0])
  );

  lane_csa #(.WIDTH(24)) u_vertical_level4b (
    .a(level3_carry[1]),
    .b(level3_sum[2]),
    .c(level3_carry[2]),
    .sum(level4_sum[1]),
    .carry(level4_carry[1])
  );

  logic [23:0] height9 [4];
  logic [4:0] lit9;
  logic [1:0] alert9;
  logic bad9;

  always_ff @(posedge gated_clk9) begin
    height9[0] <= level4_sum[0];
    height9[1] <= level4_carry[0];
    height9[2] <= level4_sum[1];
    height9[3] <= level4_carry[1];
    lit9[0] <= {1'b0, dither8} < density[0];
    lit9[1] <= {1'b0, dither8} < density[1];
    lit9[2] <= {1'b0, dither8} < density[2];
    lit9[3] <= {1'b0, dither8} < density[3];
    lit9[4] <= {1'b0, dither8} < density[4];
    alert9 <= alert8;
    bad9 <= bad8;
  end

  // stage 10: sign of 256 * h' - 256 * (altitude + floor + 32768) for each band
  logic [27:0] merge_sum;
  logic [27:0] merge_carry;
  logic [27:0] height_sum;
  logic [27:0] height_carry;

  lane_csa #(.WIDTH(28)) u_merge_a (
    .a({4'd0, height9[0]}),
    .b({4'd0, height9[1]}),
    .c({4'd0, height9[2]}),
    .sum(merge_sum),
    .carry(merge_carry)
  );

  lane_csa #(.WIDTH(28)) u_merge_b (
    .a(merge_sum),
    .b(merge_carry),
    .c({4'd0, height9[3]}),
    .sum(height_sum),
    .carry(height_carry)
  );

  logic [4:0] reached;

  for (genvar k = 0; k < 5; k++) begin : g_bands
    logic [27:0] threshold_row;
    logic [27:0] band_sum;
    logic [27:0] band_carry;
    logic [27:0] difference;

    assign threshold_row = {{2{negative_threshold[k][17]}}, negative_threshold[k], 8'd0};

    lane_csa #(.WIDTH(28)) u_csa (
      .a(height_sum),
      .b(height_carry),
      .c(threshold_row),
      .sum(band_sum),
      .carry(band_carry)
    );

    assign difference = band_sum + band_carry;
    assign reached[k] = ~difference[27];
  end

  logic [4:0] reached10;
  logic [4:0] lit10;
  logic [1:0] alert10;
  logic bad10;

  always_ff @(posedge gated_clk10) begin
    reached10 <= reached;
    lit10 <= lit9;
    alert10 <= alert9;
    bad10 <= bad9;
  end

  // stage 11: first band reached, dither, masks and color code
  logic red;
  logic yellow;
  logic green;
  logic [7:0] next_code;

  assign red = reached10[0] & lit10[0];
  assign yellow = (reached10[1:0] == 2'b10 & lit10[1]) | (reached10[2:0] == 3'b100 & lit10[2]);
  assign green = (reached10[3:0] == 4'b1000 & lit10[3]) | (reached10[4:0] == 5'b10000 & lit10[4]);

  always_comb begin
    if (bad10) begin
      next_code = trg_pkg::CODE_NO_DATA;
    end else if (alert10[1]) begin
      next_code = trg_pkg::CODE_WARNING;
    end else if (alert10[0]) begin
      next_code = trg_pkg::CODE_CAUTION;
    end else if (red) begin
      next_code = trg_pkg::CODE_RED;
    end else if (yellow) begin
      next_code = trg_pkg::CODE_YELLOW;
    end else if (green) begin
      next_code = trg_pkg::CODE_GREEN;
    end else begin
      next_code = trg_pkg::CODE_BLACK;
    end
  end

  always_ff @(posedge gated_clk11) begin
    code <= next_code;
  end

endmodule

module lane_reduce9 #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] rows [9],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] level1_sum [3];
  logic [WIDTH-1:0] level1_carry [3];
  logic [WIDTH-1:0] level2_sum [2];
  logic [WIDTH-1:0] level2_carry [2];
  logic [WIDTH-1:0] level3_sum;
  logic [WIDTH-1:0] level3_carry;

  for (genvar k = 0; k < 3; k++) begin : g_level1
    lane_csa #(.WIDTH(WIDTH)) u_csa (
      .a(rows[3 * k]),
      .b(rows[3 * k + 1]),
      .c(rows[3 * k + 2]),
      .sum(level1_sum[k]),
      .carry(level1_carry[k])
    );
  end

  lane_csa #(.WIDTH(WIDTH)) u_level2a (
    .a(level1_sum[0]),
    .b(level1_carry[0]),
    .c(level1_sum[1]),
    .sum(level2_sum[0]),
    .carry(level2_carry[0])
  );

  lane_csa #(.WIDTH(WIDTH)) u_level2b (
    .a(level1_carry[1]),
    .b(level1_sum[2]),
    .c(level1_carry[2]),
    .sum(level2_sum[1]),
    .carry(level2_carry[1])
  );

  lane_csa #(.WIDTH(WIDTH)) u_level3 (
    .a(level2_sum[0]),
    .b(level2_carry[0]),
    .c(level2_sum[1]),
    .sum(level3_sum),
    .carry(level3_carry)
  );

  lane_csa #(.WIDTH(WIDTH)) u_level4 (
    .a(level3_sum),
    .b(level3_carry),
    .c(level2_carry[1]),
    .sum(sum),
    .carry(carry)
  );

endmodule

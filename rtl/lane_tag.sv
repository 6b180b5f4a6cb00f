module lane_tag (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic posts_valid,
  input  trg_pkg::group_tag_t posts_tag,
  input  trg_pkg::head_set_t active_set [2],

  output logic lane_valid [trg_pkg::LANES],
  output logic [1:0] row_phase,
  output logic [1:0] column_phase,
  output logic [4:0] density [5],
  output logic [17:0] negative_threshold [5],

  output logic group_done,
  output logic [3:0] group_pixels,
  output logic group_row_end,
  output logic group_frame_start,
  output logic group_frame_end,
  output logic [2:0] group_head,
  output logic group_set
);

  localparam int LANES = trg_pkg::LANES;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_valid
    assign lane_valid[i] = posts_valid & posts_tag.lane_mask[i];
  end

  assign row_phase = posts_tag.row[1:0];
  assign column_phase = posts_tag.column[1:0];

  // lane_mask is a run of ones from lane 0
  logic [3:0] pixels7;

  always_comb begin
    pixels7 = 4'd0;
    for (int i = 0; i < LANES; i++) begin
      pixels7 = pixels7 + {3'd0, posts_tag.lane_mask[i]};
    end
  end

  // tag pipeline, stages 8 to 10
  logic valid8;
  logic valid9;
  logic valid10;
  logic gated_clk8;
  logic gated_clk9;
  logic gated_clk10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid8 <= 1'b0;
      valid9 <= 1'b0;
      valid10 <= 1'b0;
    end else begin
      valid8 <= posts_valid;
      valid9 <= valid8;
      valid10 <= valid9;
    end
  end

  clock_gate u_gate8 (
    .clk(clk),
    .enable(posts_valid),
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

  logic set8;
  logic set9;
  logic set10;
  logic [2:0] head8;
  logic [2:0] head9;
  logic [2:0] head10;
  logic row_end8;
  logic row_end9;
  logic row_end10;
  logic frame_start8;
  logic frame_start9;
  logic frame_start10;
  logic frame_end8;
  logic frame_end9;
  logic frame_end10;
  logic [3:0] pixels8;
  logic [3:0] pixels9;
  logic [3:0] pixels10;

  always_ff @(posedge gated_clk8) begin
    set8 <= posts_tag.set_index;
    head8 <= posts_tag.head;
    row_end8 <= posts_tag.row_end;
    frame_start8 <= posts_tag.frame_start;
    frame_end8 <= posts_tag.frame_end;
    pixels8 <= pixels7;
  end

  // band parameters of the group, taken with it into stage 8, and for stage 10 each band's
  // threshold -(altitude + floor + 32768), the offset matching that of the lanes' elevations
  trg_pkg::head_set_t set_of7;
  logic [15:0] altitude8;
  logic [15:0] floor8 [5];
  logic [4:0] density8 [5];

  assign set_of7 = active_set[posts_tag.set_index];

  always_ff @(posedge gated_clk8) begin
    altitude8 <= set_of7.altitude;
    floor8[0] <= set_of7.red_floor;
    floor8[1] <= set_of7.yellow_high_floor;
    floor8[2] <= set_of7.yellow_low_floor;
    floor8[3] <= set_of7.green_high_floor;
    floor8[4] <= set_of7.green_low_floor;
    density8[0] <= set_of7.red_density;
    density8[1] <= set_of7.yellow_high_density;
    density8[2] <= set_of7.yellow_low_density;
    density8[3] <= set_of7.green_high_density;
    density8[4] <= set_of7.green_low_density;
  end

  assign density = density8;

  always_ff @(posedge gated_clk9) begin
    set9 <= set8;
    head9 <= head8;
    row_end9 <= row_end8;
    frame_start9 <= frame_start8;
    frame_end9 <= frame_end8;
    pixels9 <= pixels8;
    for (int k = 0; k < 5; k++) begin
      negative_threshold[k] <= 18'h38000 - {{2{altitude8[15]}}, altitude8} - {{2{floor8[k][15]}}, floor8[k]};
    end
  end

  always_ff @(posedge gated_clk10) begin
    set10 <= set9;
    head10 <= head9;
    row_end10 <= row_end9;
    frame_start10 <= frame_start9;
    frame_end10 <= frame_end9;
    pixels10 <= pixels9;
  end

  // stage 11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_done <= 1'b0;
    end else begin
      group_done <= valid10;
    end
  end

  logic gated_clk11;

  clock_gate u_gate11 (
    .clk(clk),
    .enable(valid10),
    .test_enable(scan_en),
    .gated_clk(gated_clk11)
  );

  always_ff @(posedge gated_clk11) begin
    group_pixels <= pixels10;
    group_row_end <= row_end10;
    group_frame_start <= frame_start10;
    group_frame_end <= frame_end10;
    group_head <= head10;
    group_set <= set10;
  end

endmodule

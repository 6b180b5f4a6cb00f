module lane_tag (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic posts_valid,
  input  trg_pkg::group_tag_t posts_tag,
  input  logic link_valid,
  input  logic [1:0] link_kind,
  input  logic [trg_pkg::LINK_WIDTH-1:0] link_data,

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
  localparam int LINK_WIDTH = trg_pkg::LINK_WIDTH;
  localparam int SET_FLITS = trg_pkg::SET_FLITS;

  // set packets from the row link: bit 0 is the set index, the band parameters follow
  logic flit_valid;
  logic [1:0] flit_kind;
  logic [LINK_WIDTH-1:0] flit_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_kind <= link_kind;
    flit_data <= link_data;
  end

  logic set_flit;
  logic [3:0] flit;
  logic target;
  logic loaded [2];
  logic release_set;

  assign set_flit = flit_valid && flit_kind == trg_pkg::LINK_SET;
  assign release_set = group_done && group_frame_end;

  // target is written by the first flit of every packet before the later flits read it
  always_ff @(posedge clk) begin
    if (set_flit && flit == 4'd0) begin
      target <= flit_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit <= 4'd0;
      loaded[0] <= 1'b0;
      loaded[1] <= 1'b0;
    end else begin
      if (set_flit) begin
        flit <= flit == 4'(SET_FLITS - 1) ? 4'd0 : flit + 4'd1;
      end
      for (int s = 0; s < 2; s++) begin
        if (set_flit && flit == 4'(SET_FLITS - 1) && target == 1'(s)) begin
          loaded[s] <= 1'b1;
        end else if (release_set && group_set == 1'(s)) begin
          loaded[s] <= 1'b0;
        end
      end
    end
  end

  // a copy of each set, one clock gate for each flit
  logic [SET_FLITS*LINK_WIDTH-1:0] held [2];
  trg_pkg::lane_set_t lane_set [2];

  for (genvar s = 0; s < 2; s++) begin : g_sets
    for (genvar f = 0; f < SET_FLITS; f++) begin : g_flits
      logic gated_clk;
      logic selected;

      if (f == 0) begin : g_first
        assign selected = flit_data[0] == 1'(s);
      end else begin : g_rest
        assign selected = target == 1'(s);
      end

      clock_gate u_gate (
        .clk(clk),
        .enable(set_flit && flit == 4'(f) && selected),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      logic [LINK_WIDTH-1:0] value;

      always_ff @(posedge gated_clk) begin
        value <= flit_data;
      end

      assign held[s][LINK_WIDTH * f +: LINK_WIDTH] = value;
    end

    assign lane_set[s] = held[s][$bits(trg_pkg::lane_set_t):1];
  end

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
  trg_pkg::lane_set_t set_of7;
  logic [15:0] altitude8;
  logic [15:0] floor8 [5];
  logic [4:0] density8 [5];

  assign set_of7 = lane_set[posts_tag.set_index];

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

  // the set packet goes ahead of the rows of its frame, and a copy is written only after its release
  a_set_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    posts_valid |-> loaded[posts_tag.set_index]);

endmodule

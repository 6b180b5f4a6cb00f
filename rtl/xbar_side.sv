module xbar_side #(
  parameter logic SIDE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  // stage 4 command
  input  logic [3:0][6:0] cmd_slot,
  input  logic [2:0] cmd_wx,
  input  logic [2:0] cmd_wy,
  input  logic [2:0] cmd_ax,
  input  logic [2:0] cmd_ay,
  input  logic [3:0] cmd_read1,
  input  logic [3:0] cmd_read0,
  input  logic cmd_alert_read1,
  input  logic cmd_alert_read0,
  input  logic [3:0] cmd_write,
  input  logic cmd_alert_write,

  // fill half-beat for this side
  input  logic beat_valid,
  input  logic beat_alert,
  input  logic beat_half,
  input  logic beat_upper,
  input  logic [6:0] beat_slot,
  input  logic [1:0] beat_word,
  input  logic [31:0] beat_data,

  // stage 6 rotated rows, window columns 0 to 3
  output logic [3:0][15:0] row1,
  output logic [3:0][15:0] row0,
  output logic [7:0] alert1,
  output logic [7:0] alert0
);

  // port addresses
  logic [3:0] row_sum1;
  logic [3:0] row_sum0;
  logic [3:0][8:0] address1;
  logic [3:0][8:0] address0;
  logic [3:0] block_x;
  logic [3:0] block_y1;
  logic [3:0] block_y0;
  logic [9:0] alert_address1;
  logic [9:0] alert_address0;

  always_comb begin
    row_sum1 = {1'b0, cmd_wy} + {3'd0, SIDE ^ cmd_wy[0]};
    row_sum0 = {1'b0, cmd_wy} + {3'd0, SIDE ^ cmd_wy[0]} + 4'd2;
    for (int c = 0; c < 4; c++) begin
      logic column_hi;
      column_hi = 2'(c) < cmd_wx[2:1];
      address1[c] = {cmd_slot[{row_sum1[3], column_hi}], row_sum1[2:1]};
      address0[c] = {cmd_slot[{row_sum0[3], column_hi}], row_sum0[2:1]};
    end
    block_x = {1'b0, cmd_ax} + {3'd0, SIDE ^ cmd_ax[0]};
    block_y1 = {1'b0, cmd_ay};
    block_y0 = {1'b0, cmd_ay} + 4'd1;
    alert_address1 = {cmd_slot[{block_y1[2], block_x[2]}], block_y1[1:0], block_x[1]};
    alert_address0 = {cmd_slot[{block_y0[2], block_x[2]}], block_y0[1:0], block_x[1]};
  end

  // The half-beat bus comes from the fill unit in the lane zone, so it is registered here before
  // the staging. The fill unit requests port 0 for a word only from the cycle after the staging
  // holds it.
  logic received_valid;
  logic received_alert;
  logic received_half;
  logic received_upper;
  logic [6:0] received_slot;
  logic [1:0] received_word;
  logic [31:0] received_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_valid <= 1'b0;
    end else begin
      received_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      received_alert <= beat_alert;
      received_half <= beat_half;
      received_upper <= beat_upper;
      received_slot <= beat_slot;
      received_word <= beat_word;
      received_data <= beat_data;
    end
  end

  // fill write staging, loaded only when the words that a beat replaces have been written; each half
  // of an elevation beat loads one bank
  logic [3:0][31:0] stage_data;
  logic [1:0][8:0] stage_address;
  logic [7:0][7:0] alert_stage_data;
  logic [6:0] alert_stage_slot;
  logic [2:0] alert_stage_next;

  always_ff @(posedge clk) begin
    if (received_valid && !received_alert) begin
      if (!received_upper) begin
        stage_address[received_half] <= {received_slot, received_word};
      end
      stage_data[{received_half, received_upper}] <= received_data;
    end
    if (received_valid && received_alert) begin
      if (!received_half && !received_upper) begin
        alert_stage_slot <= received_slot;
      end
      for (int w = 0; w < 2; w++) begin
        for (int p = 0; p < 4; p++) begin
          int post;
          post = (p / 2) * 8 + w * 4 + int'(SIDE) * 2 + p % 2;
          alert_stage_data[{received_half, received_upper, 1'(w)}][2*p +: 2] <= received_data[2*post +: 2];
        end
      end
    end
  end

  // alert words go out in order, word {y[2:1], x[2]} of the tile, which makes each half-beat two
  // consecutive words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alert_stage_next <= 3'd0;
    end else if (received_valid && received_alert && !received_half && !received_upper) begin
      alert_stage_next <= 3'd0;
    end else if (cmd_alert_write) begin
      alert_stage_next <= alert_stage_next + 3'd1;
    end
  end

  // macros and bank registers
  logic [3:0][31:0] dout1;
  logic [3:0][31:0] dout0;
  logic [7:0] alert_dout1;
  logic [7:0] alert_dout0;

  for (genvar c = 0; c < 4; c++) begin : g_bank
    sram_512x32 u_bank (
      .clk0(clk),
      .csb0(!(cmd_read0[c] || cmd_write[c])),
      .web0(!cmd_write[c]),
      .wmask0(4'hf),
      .addr0(cmd_write[c] ? stage_address[c / 2] : address0[c]),
      .din0(stage_data[c]),
      .dout0(dout0[c]),
      .clk1(clk),
      .csb1(!cmd_read1[c]),
      .addr1(address1[c]),
      .dout1(dout1[c])
    );
  end

  sram_1024x8 u_alert (
    .clk0(clk),
    .csb0(!(cmd_alert_read0 || cmd_alert_write)),
    .web0(!cmd_alert_write),
    .wmask0(1'b1),
    .addr0(cmd_alert_write ? {alert_stage_slot, alert_stage_next} : alert_address0),
    .din0(alert_stage_data[alert_stage_next]),
    .dout0(alert_dout0),
    .clk1(clk),
    .csb1(!cmd_alert_read1),
    .addr1(alert_address1),
    .dout1(alert_dout1)
  );

  logic [3:0] read1_q;
  logic [3:0] read0_q;
  logic alert_read1_q;
  logic alert_read0_q;
  logic [2:0] wx_read;
  logic [2:0] wx_rotate;
  logic [3:0][31:0] bank1;
  logic [3:0][31:0] bank0;
  logic [7:0] alert_bank1;
  logic [7:0] alert_bank0;

  // the read flags only enable the bank registers, so they need no reset
  always_ff @(posedge clk) begin
    read1_q <= cmd_read1;
    read0_q <= cmd_read0;
    alert_read1_q <= cmd_alert_read1;
    alert_read0_q <= cmd_alert_read0;
    wx_read <= cmd_wx;
    wx_rotate <= wx_read;
  end

  // read data arrive after the falling edge, so these registers get half a cycle
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (read1_q[c]) begin
        bank1[c] <= dout1[c];
      end
      if (read0_q[c]) begin
        bank0[c] <= dout0[c];
      end
    end
    if (alert_read1_q) begin
      alert_bank1 <= alert_dout1;
    end
    if (alert_read0_q) begin
      alert_bank0 <= alert_dout0;
    end
  end

  // rotator: window column k is post x = wx + k, at bank x[2:1], half x[0]
  logic [7:0][15:0] posts1;
  logic [7:0][15:0] posts0;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      posts1[x] = bank1[x / 2][16 * (x % 2) +: 16];
      posts0[x] = bank0[x / 2][16 * (x % 2) +: 16];
    end
    for (int k = 0; k < 4; k++) begin
      logic [2:0] x;
      x = wx_rotate + 3'(k);
      row1[k] = posts1[x];
      row0[k] = posts0[x];
    end
  end

  assign alert1 = alert_bank1;
  assign alert0 = alert_bank0;

endmodule

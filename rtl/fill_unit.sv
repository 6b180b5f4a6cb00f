module fill_unit
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // slots of requests taken by the fetch unit
  input  logic request_push,
  input  logic [6:0] request_slot,
  output logic request_full,

  // response beats
  input  logic fill_rsp_valid,
  output logic fill_rsp_ready,
  input  logic [63:0] fill_rsp_data,
  input  logic fill_rsp_last,

  // port 0 writes, elevation bank {parity, class} and alert macro
  output logic [7:0] write_request,
  output logic [7:0] write_force,
  output logic [7:0][8:0] write_address,
  output logic [7:0][31:0] write_data,
  input  logic [7:0] write_grant,
  output logic [1:0] alert_write_request,
  output logic [1:0] alert_write_force,
  output logic [1:0][9:0] alert_write_address,
  output logic [1:0][7:0] alert_write_data,
  input  logic [1:0] alert_write_grant,

  // tile end
  output logic done_valid,
  output logic [6:0] done_slot,
  output logic done_bad,

  output logic [15:0] discarded_count,
  output logic [15:0] bad_count
);

  // slots of outstanding requests, in request order
  logic [OUTSTANDING-1:0][6:0] queue;
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic [4:0] queue_count;
  logic queue_pop;
  logic [6:0] slot;

  assign request_full = (queue_count == 5'(OUTSTANDING));
  assign slot = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (request_push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_count <= queue_count + {4'd0, request_push} - {4'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (request_push) begin
      queue[queue_tail] <= request_slot;
    end
  end

  // write buffers in front of port 0
  logic [7:0] bank_full;
  logic [7:0][4:0] bank_wait;
  logic [1:0][3:0] alert_full;
  logic [1:0][1:0] alert_next;
  logic [1:0][4:0] alert_wait;
  logic [1:0][3:0][9:0] alert_address;
  logic [1:0][3:0][7:0] alert_data;

  // beat position in the tile
  logic [4:0] beat;
  logic overrun;
  logic draining;
  logic tile_bad;

  logic have_tile;
  logic [2:0] beat_row;
  logic beat_is_alert;
  logic [7:0] beat_banks;
  logic buffers_free;
  logic buffers_empty;
  logic take;
  logic write_beat;
  logic discard;
  logic tile_end;
  logic end_bad;

  assign have_tile = (queue_count != 5'd0) && !draining;
  assign beat_row = beat[3:1];
  assign beat_is_alert = beat[4];
  assign buffers_empty = (bank_full == 8'd0) && (alert_full == 8'd0);

  always_comb begin
    beat_banks = 8'd0;
    beat_banks[{beat_row[0], beat[0], 1'b0}] = 1'b1;
    beat_banks[{beat_row[0], beat[0], 1'b1}] = 1'b1;
  end

  assign buffers_free = beat_is_alert ? (alert_full == 8'd0) : ((bank_full & beat_banks) == 8'd0);

  // beats with no request outstanding are taken and dropped
  assign discard = (queue_count == 5'd0) || overrun;
  logic alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  assign fill_rsp_ready = alive && (discard || (have_tile && buffers_free));
  assign take = fill_rsp_valid && fill_rsp_ready;
  assign write_beat = take && !discard;

  always_comb begin
    tile_end = 1'b0;
    end_bad = 1'b0;
    if (take && overrun && fill_rsp_last) begin
      tile_end = 1'b1;
      end_bad = 1'b1;
    end else if (write_beat && fill_rsp_last) begin
      tile_end = 1'b1;
      end_bad = (beat != 5'd17);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 5'd0;
      overrun <= 1'b0;
      draining <= 1'b0;
      tile_bad <= 1'b0;
    end else begin
      if (tile_end) begin
        overrun <= 1'b0;
        draining <= 1'b1;
        tile_bad <= end_bad;
      end else if (write_beat && (beat == 5'd17)) begin
        overrun <= 1'b1;
      end
      if (write_beat && (beat != 5'd17)) begin
        beat <= beat + 5'd1;
      end
      if (queue_pop) begin
        draining <= 1'b0;
        beat <= 5'd0;
        tile_bad <= 1'b0;
      end
    end
  end

  // the tile is valid once its buffers have drained
  assign queue_pop = draining && buffers_empty;
  assign done_valid = queue_pop;
  assign done_slot = slot;
  assign done_bad = tile_bad;

  // elevation buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= 8'd0;
      bank_wait <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (write_beat && !beat_is_alert && beat_banks[b]) begin
          bank_full[b] <= 1'b1;
          bank_wait[b] <= 5'd0;
        end else if (write_grant[b]) begin
          bank_full[b] <= 1'b0;
        end else if (bank_full[b] && !bank_wait[b][4]) begin
          bank_wait[b] <= bank_wait[b] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (write_beat && !beat_is_alert && beat_banks[b]) begin
        write_address[b] <= {slot, beat_row[2:1]};
        write_data[b] <= b[0] ? fill_rsp_data[63:32] : fill_rsp_data[31:0];
      end
    end
  end

  assign write_request = bank_full;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_force[b] = bank_wait[b][4];
    end
  end

  // alert buffers, four words per macro and beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alert_full <= '0;
      alert_next <= '0;
      alert_wait <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (write_beat && beat_is_alert) begin
          alert_full[m] <= 4'hf;
          alert_next[m] <= 2'd0;
          alert_wait[m] <= 5'd0;
        end else if (alert_write_grant[m]) begin
          alert_full[m][alert_next[m]] <= 1'b0;
          alert_next[m] <= alert_next[m] + 2'd1;
          alert_wait[m] <= 5'd0;
        end else if ((alert_full[m] != 4'd0) && !alert_wait[m][4]) begin
          alert_wait[m] <= alert_wait[m] + 5'd1;
        end
      end
    end
  end

  // word w = {y[1], x[2]} of the beat's four rows; bit pair {y[0], x[0]}
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 4; w++) begin
        if (write_beat && beat_is_alert) begin
          alert_address[m][w] <= {slot, beat[0], w[1], w[0]};
          for (int p = 0; p < 4; p++) begin
            int post;
            post = (w / 2 * 2 + p / 2) * 8 + (w % 2) * 4 + m * 2 + p % 2;
            alert_data[m][w][2*p +: 2] <= fill_rsp_data[2*post +: 2];
          end
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      alert_write_request[m] = alert_full[m][alert_next[m]];
      alert_write_force[m] = alert_wait[m][4];
      alert_write_address[m] = alert_address[m][alert_next[m]];
      alert_write_data[m] = alert_data[m][alert_next[m]];
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded_count <= 16'd0;
      bad_count <= 16'd0;
    end else begin
      if (take && (queue_count == 5'd0) && (discarded_count != 16'hffff)) begin
        discarded_count <= discarded_count + 16'd1;
      end
      if (queue_pop && tile_bad && (bad_count != 16'hffff)) begin
        bad_count <= bad_count + 16'd1;
      end
    end
  end

endmodule

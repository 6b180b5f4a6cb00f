module fill_unit
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // tile requests from the prefetcher's queue, and the fill link's request port
  input  logic request_offer,
  output logic request_room,
  input  logic [12:0] request_tile_x,
  input  logic [12:0] request_tile_y,
  input  logic [2:0] request_level,
  input  logic [6:0] request_slot,
  output logic fill_req_valid,
  input  logic fill_req_ready,
  output logic [12:0] fill_req_tile_x,
  output logic [12:0] fill_req_tile_y,
  output logic [2:0] fill_req_level,

  // response beats
  input  logic fill_rsp_valid,
  output logic fill_rsp_ready,
  input  logic [63:0] fill_rsp_data,
  input  logic fill_rsp_last,

  // half-beats to the write staging of each side, lower half first
  output logic [1:0] beat_valid,
  output logic beat_alert,
  output logic beat_half,
  output logic beat_upper,
  output logic [6:0] beat_slot,
  output logic [1:0] beat_word,
  output logic [31:0] beat_data,

  // port 0 writes, elevation bank {parity, class} and alert macro
  output logic [7:0] write_request,
  output logic [7:0] write_force,
  input  logic [7:0] write_grant,
  output logic [1:0] alert_write_request,
  output logic [1:0] alert_write_force,
  input  logic [1:0] alert_write_grant,

  // tile end
  output logic done_valid,
  output logic [6:0] done_slot,
  output logic done_bad,

  output logic [15:0] discarded_count,
  output logic [15:0] bad_count
);

  // The prefetcher's request queue stands beside the directory, so its requests are held here in a
  // buffer of two under the fill_ pins, which drives the port from registers. The room goes back
  // from a register, and the port is offered a request only while fewer than 16 are outstanding.
  logic [1:0] requests_held;
  logic [1:0][12:0] held_tile_x;
  logic [1:0][12:0] held_tile_y;
  logic [1:0][2:0] held_level;
  logic [1:0][6:0] held_slot;
  logic request_write;
  logic request_push;
  logic request_full;

  assign request_room = requests_held != 2'd2;
  assign request_write = request_offer && request_room;
  assign fill_req_valid = (requests_held != 2'd0) && !request_full;
  assign fill_req_tile_x = held_tile_x[0];
  assign fill_req_tile_y = held_tile_y[0];
  assign fill_req_level = held_level[0];
  assign request_push = fill_req_valid && fill_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requests_held <= 2'd0;
    end else begin
      requests_held <= requests_held + {1'b0, request_write} - {1'b0, request_push};
    end
  end

  always_ff @(posedge clk) begin
    if (request_push && (requests_held == 2'd2)) begin
      held_tile_x[0] <= held_tile_x[1];
      held_tile_y[0] <= held_tile_y[1];
      held_level[0] <= held_level[1];
      held_slot[0] <= held_slot[1];
    end else if (request_write && (requests_held == {1'b0, request_push})) begin
      held_tile_x[0] <= request_tile_x;
      held_tile_y[0] <= request_tile_y;
      held_level[0] <= request_level;
      held_slot[0] <= request_slot;
    end
    if (request_write && (requests_held == 2'd1 + {1'b0, request_push})) begin
      held_tile_x[1] <= request_tile_x;
      held_tile_y[1] <= request_tile_y;
      held_level[1] <= request_level;
      held_slot[1] <= request_slot;
    end
  end

  // slots of outstanding requests, in request order
  logic [OUTSTANDING-1:0][6:0] queue;
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic [4:0] queue_count;
  logic queue_pop;

  assign request_full = (queue_count == 5'(OUTSTANDING));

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
      queue[queue_tail] <= held_slot[0];
    end
  end

  // A tile that has ended waits at the head of the queue until its staged words are written, while
  // the next tile's beats are taken. At most two tiles are in the staging, so each staged word
  // carries the parity of its tile.
  logic head_ended;
  logic head_bad;
  logic head_parity;
  logic next_ended;
  logic next_bad;
  logic fill_parity;
  logic [6:0] head_slot;
  logic [6:0] fill_slot;

  assign head_slot = queue[queue_head];
  assign fill_slot = queue[queue_head + {3'd0, head_ended}];

  // occupancy of the write staging in front of port 0
  logic [7:0] bank_full;
  logic [7:0] bank_parity;
  logic [7:0][4:0] bank_wait;
  logic [1:0][7:0] alert_full;
  logic alert_parity;
  logic [1:0][2:0] alert_next;
  logic [1:0][4:0] alert_wait;
  logic upper_pending;
  logic upper_parity;

  // beat position in the tile
  logic [4:0] beat;
  logic overrun;

  logic have_tile;
  logic [2:0] beat_row;
  logic beat_is_alert;
  logic [7:0] beat_banks;
  logic [7:0] alert_replaced;
  logic buffers_free;
  logic head_busy;
  logic take;
  logic write_beat;
  logic discard;
  logic tile_end;
  logic end_bad;

  assign have_tile = (queue_count > {4'd0, head_ended}) && !next_ended;
  assign beat_row = beat[3:1];
  assign beat_is_alert = beat[4];

  always_comb begin
    beat_banks = 8'd0;
    beat_banks[{beat_row[0], beat[0], 1'b0}] = 1'b1;
    beat_banks[{beat_row[0], beat[0], 1'b1}] = 1'b1;
  end

  // beat 16 restarts the alert word count, so it waits for an empty alert staging
  assign alert_replaced = beat[0] ? 8'hf0 : 8'hff;
  assign buffers_free = beat_is_alert ? (((alert_full[0] | alert_full[1]) & alert_replaced) == 8'd0)
                                      : ((bank_full & beat_banks) == 8'd0);

  // banks of the lower half (posts x[1] = 0) and the upper half
  logic [7:0] lower_bank;
  logic [7:0] upper_bank;

  always_comb begin
    lower_bank = 8'd0;
    lower_bank[{beat_row[0], beat[0], 1'b0}] = 1'b1;
    upper_bank = 8'd0;
    upper_bank[{beat_valid[1], beat_half, 1'b1}] = 1'b1;
  end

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

  // a kept beat takes two cycles to send, so none is taken while an upper half waits
  assign fill_rsp_ready = alive && (discard || (have_tile && buffers_free && !upper_pending));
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
    end else if (tile_end) begin
      beat <= 5'd0;
      overrun <= 1'b0;
    end else if (write_beat) begin
      if (beat == 5'd17) begin
        overrun <= 1'b1;
      end else begin
        beat <= beat + 5'd1;
      end
    end
  end

  // The head tile is valid once its staged words are written. An upper half still to be sent
  // needs no term here, because the word of its lower half is still staged in that cycle.
  assign head_busy = ((bank_full & ~(bank_parity ^ {8{head_parity}})) != 8'd0)
                  || ((alert_full != 16'd0) && (alert_parity == head_parity));
  assign queue_pop = head_ended && !head_busy;
  assign done_valid = queue_pop;
  assign done_slot = head_slot;
  assign done_bad = head_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ended <= 1'b0;
      head_parity <= 1'b0;
      next_ended <= 1'b0;
      fill_parity <= 1'b0;
    end else begin
      if (tile_end) begin
        fill_parity <= !fill_parity;
      end
      if (queue_pop) begin
        head_parity <= !head_parity;
      end
      if (queue_pop && !tile_end) begin
        head_ended <= next_ended;
        next_ended <= 1'b0;
      end else if (!queue_pop && tile_end && head_ended) begin
        next_ended <= 1'b1;
      end else if (!queue_pop && tile_end) begin
        head_ended <= 1'b1;
      end
    end
  end

  // bad flags are read only with their ended flags
  always_ff @(posedge clk) begin
    if (queue_pop && tile_end) begin
      head_bad <= end_bad;
    end else if (queue_pop) begin
      head_bad <= next_bad;
    end else if (tile_end && head_ended) begin
      next_bad <= end_bad;
    end else if (tile_end) begin
      head_bad <= end_bad;
    end
  end

  // elevation staging, occupancy and wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= 8'd0;
      bank_wait <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (write_beat && !beat_is_alert && lower_bank[b]) begin
          bank_full[b] <= 1'b1;
          bank_wait[b] <= 5'd0;
        end else if (upper_pending && !beat_alert && upper_bank[b]) begin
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

  // a staged word's parity is read only while it is full
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (write_beat && !beat_is_alert && lower_bank[b]) begin
        bank_parity[b] <= fill_parity;
      end else if (upper_pending && !beat_alert && upper_bank[b]) begin
        bank_parity[b] <= upper_parity;
      end
    end
  end

  // A staged word asks for port 0 from the cycle after its half is sent, because each side
  // registers the half on arrival and stages it a cycle later.
  logic [7:0] bank_fresh;
  logic [7:0] alert_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_fresh <= 8'd0;
      alert_fresh <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_fresh[b] <= (write_beat && !beat_is_alert && lower_bank[b]) || (upper_pending && !beat_alert && upper_bank[b]);
      end
      alert_fresh <= 8'd0;
      if (write_beat && beat_is_alert) begin
        alert_fresh[{beat[0], 2'd0}] <= 1'b1;
        alert_fresh[{beat[0], 2'd1}] <= 1'b1;
      end
      if (upper_pending && beat_alert) begin
        alert_fresh[{beat_half, 2'd2}] <= 1'b1;
        alert_fresh[{beat_half, 2'd3}] <= 1'b1;
      end
    end
  end

  assign write_request = bank_full & ~bank_fresh;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_force[b] = bank_wait[b][4];
    end
  end

  // alert staging, the eight words of a tile per macro, two from each half-beat in word order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alert_full <= '0;
      alert_next <= '0;
      alert_wait <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (write_beat && beat_is_alert) begin
          alert_full[m][{beat[0], 2'd0}] <= 1'b1;
          alert_full[m][{beat[0], 2'd1}] <= 1'b1;
          if (!beat[0]) begin
            alert_next[m] <= 3'd0;
          end
        end
        if (upper_pending && beat_alert) begin
          alert_full[m][{beat_half, 2'd2}] <= 1'b1;
          alert_full[m][{beat_half, 2'd3}] <= 1'b1;
        end
        if (alert_write_grant[m]) begin
          alert_full[m][alert_next[m]] <= 1'b0;
          alert_next[m] <= alert_next[m] + 3'd1;
          alert_wait[m] <= 5'd0;
        end else if ((alert_full[m] != 8'd0) && !alert_wait[m][4]) begin
          alert_wait[m] <= alert_wait[m] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat && beat_is_alert) begin
      alert_parity <= fill_parity;
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      alert_write_request[m] = alert_full[m][alert_next[m]] && !alert_fresh[alert_next[m]];
      alert_write_force[m] = alert_wait[m][4];
    end
  end

  // half-beat register; an elevation beat goes to the side of its row parity, an alert beat to both
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 2'd0;
      upper_pending <= 1'b0;
    end else if (write_beat) begin
      upper_pending <= 1'b1;
      if (beat_is_alert) begin
        beat_valid <= 2'b11;
      end else begin
        beat_valid <= beat_row[0] ? 2'b10 : 2'b01;
      end
    end else if (upper_pending) begin
      upper_pending <= 1'b0;
    end else begin
      beat_valid <= 2'd0;
    end
  end

  logic [31:0] upper_data;

  always_ff @(posedge clk) begin
    if (write_beat) begin
      upper_parity <= fill_parity;
      beat_alert <= beat_is_alert;
      beat_half <= beat[0];
      beat_upper <= 1'b0;
      beat_slot <= fill_slot;
      beat_word <= beat_row[2:1];
      beat_data <= fill_rsp_data[31:0];
      upper_data <= fill_rsp_data[63:32];
    end else if (upper_pending) begin
      beat_upper <= 1'b1;
      beat_data <= upper_data;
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
      if (queue_pop && head_bad && (bad_count != 16'hffff)) begin
        bad_count <= bad_count + 16'd1;
      end
    end
  end

endmodule

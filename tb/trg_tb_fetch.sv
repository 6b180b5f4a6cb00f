module trg_tb_fetch
  import trg_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fill_req_valid,
  output logic fill_req_ready,
  input  logic [12:0] fill_req_tile_x,
  input  logic [12:0] fill_req_tile_y,
  input  logic [2:0] fill_req_level,
  output logic fill_rsp_valid,
  input  logic fill_rsp_ready,
  output logic [63:0] fill_rsp_data,
  output logic fill_rsp_last
);

  typedef struct {
    int tile_x;
    int tile_y;
    int level;
    longint due;
    real requested;
    int version;
    int last_beat;
  } request_t;

  request_t pending [$];
  longint last_requested [longint];
  longint cycle;
  int beat;
  int request_number = 0;
  logic request_hold;
  logic injecting;
  logic ready_random;
  logic after_reset;

  // beat contents of the tile at the head of the queue
  function automatic logic [63:0] beat_data(request_t request, int index);
    logic [63:0] data;
    int x0;
    int y0;
    data = '0;
    x0 = request.tile_x * 8;
    y0 = request.tile_y * 8;
    if (index < 16) begin
      for (int k = 0; k < 4; k++)
        data[16 * k +: 16] = 16'(post_elevation(request.level, x0 + (index % 2) * 4 + k, y0 + index / 2));
    end else if (index < 18) begin
      for (int p = 0; p < 32; p++) begin
        int post;
        post = (index - 16) * 32 + p;
        data[2 * p +: 2] = post_alert(request.version, request.level, x0 + post % 8, y0 + post / 8);
      end
    end else begin
      data = {$urandom, $urandom};
    end
    return data;
  endfunction

  assign fill_req_ready = ready_random && !request_hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !armed) begin
      pending.delete();
      beat = 0;
      fill_rsp_valid <= 1'b0;
      fill_rsp_last <= 1'b0;
      fill_rsp_data <= '0;
      request_hold <= 1'b0;
      injecting <= 1'b0;
      ready_random <= 1'b0;
      after_reset <= 1'b1;
    end else begin
      cycle <= cycle + 1;
      ready_random <= ($urandom_range(99) < fetch_request_ready_percent);

      // requests
      if (fill_req_valid && fill_req_ready) begin
        request_t request;
        request.tile_x = int'(fill_req_tile_x);
        request.tile_y = int'(fill_req_tile_y);
        request.level = int'(fill_req_level);
        request.due = cycle + longint'(fetch_latency);
        request.requested = $realtime;
        request.version = alert_version;
        request.last_beat = 17;
        if (fault_plan.exists(request_number))
          request.last_beat = fault_plan[request_number];
        if (fault_tiles.exists(tile_key(request.level, request.tile_x * 8, request.tile_y * 8)))
          request.last_beat = fault_tiles[tile_key(request.level, request.tile_x * 8, request.tile_y * 8)];
        if (slow_tiles.exists(tile_key(request.level, request.tile_x * 8, request.tile_y * 8)))
          request.due += longint'(slow_tiles[tile_key(request.level, request.tile_x * 8, request.tile_y * 8)]);
        if (repeat_window_cycles > 0 && last_requested.exists(tile_key(request.level, request.tile_x * 8, request.tile_y * 8))
            && cycle - last_requested[tile_key(request.level, request.tile_x * 8, request.tile_y * 8)] < longint'(repeat_window_cycles))
          report_error($sformatf("tile %0d,%0d of level %0d requested again within %0d cycles", request.tile_x, request.tile_y,
                                 request.level, repeat_window_cycles));
        last_requested[tile_key(request.level, request.tile_x * 8, request.tile_y * 8)] = cycle;
        if (trace)
          $display("%0t request %0d tile %0d,%0d level %0d", $time, request_number, request.tile_x, request.tile_y, request.level);
        request_number <= request_number + 1;
        requests_taken <= requests_taken + 1;
        pending.push_back(request);
        if (pending.size() > 16)
          report_error($sformatf("fill link: %0d requests outstanding", pending.size()));
      end

      // beat taken
      if (fill_rsp_valid && fill_rsp_ready) begin
        if (injecting) begin
          injecting <= 1'b0;
          request_hold <= 1'b0;
          fill_rsp_valid <= 1'b0;
          fill_rsp_last <= 1'b0;
        end else begin
          if (beat == pending[0].last_beat) begin
            delivery_t delivery;
            delivery.requested = pending[0].requested;
            delivery.done = $realtime;
            delivery.version = pending[0].version;
            delivery.bad = (pending[0].last_beat != 17);
            if (delivery.bad)
              bad_sent <= bad_sent + 1;
            deliveries[tile_key(pending[0].level, pending[0].tile_x * 8, pending[0].tile_y * 8)].push_back(delivery);
            pending.pop_front();
            beat = 0;
          end else begin
            beat = beat + 1;
          end
          fill_rsp_valid <= 1'b0;
          fill_rsp_last <= 1'b0;
        end
      end

      // unrequested beat: hold requests off, let the queue drain, then send one beat
      if ((inject_unrequested || (unrequested_after_reset && after_reset)) && !injecting)
        request_hold <= 1'b1;
      if ((inject_unrequested || (unrequested_after_reset && after_reset)) && !injecting && pending.size() == 0) begin
        if (!(fill_req_valid && fill_req_ready) && !(fill_rsp_valid && !fill_rsp_ready)) begin
          injecting <= 1'b1;
          inject_unrequested <= 1'b0;
          unrequested_sent <= unrequested_sent + 1;
          fill_rsp_valid <= 1'b1;
          fill_rsp_last <= 1'b1;
          fill_rsp_data <= {$urandom, $urandom};
        end
      end else if (!injecting && pending.size() > 0 && pending[0].due <= cycle) begin
        if (!(fill_rsp_valid && !fill_rsp_ready)) begin
          fill_rsp_valid <= 1'b1;
          fill_rsp_data <= beat_data(pending[0], beat);
          fill_rsp_last <= (beat == pending[0].last_beat);
        end
      end
      after_reset <= 1'b0;
    end
  end

endmodule

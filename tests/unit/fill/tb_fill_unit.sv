module tb_fill_unit;
  import trg_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = ~clk;

  // test configuration
  int busy_percent = 70;     // cycles in which the lanes read port 0
  int cycles = 200000;

  logic request_push;
  logic [6:0] request_slot;
  logic request_full;
  logic fill_rsp_valid;
  logic fill_rsp_ready;
  logic [63:0] fill_rsp_data;
  logic fill_rsp_last;
  logic [1:0] beat_valid;
  logic beat_alert;
  logic beat_half;
  logic beat_upper;
  logic [6:0] beat_slot;
  logic [1:0] beat_word;
  logic [31:0] beat_data;
  logic [7:0] write_request;
  logic [7:0] write_force;
  logic [7:0] write_grant;
  logic [1:0] alert_write_request;
  logic [1:0] alert_write_force;
  logic [1:0] alert_write_grant;
  logic done_valid;
  logic [6:0] done_slot;
  logic done_bad;
  logic [15:0] discarded_count;
  logic [15:0] bad_count;

  fill_unit dut (.*);

  // port 0 is taken by reads at random, and a forced write always wins
  logic [7:0] busy;
  logic [1:0] alert_busy;

  assign write_grant = write_request & (~busy | write_force);
  assign alert_write_grant = alert_write_request & (~alert_busy | alert_write_force);

  always @(posedge clk) begin
    busy <= ($urandom_range(99) < busy_percent) ? 8'hff : 8'($urandom & $urandom);
    alert_busy <= ($urandom_range(99) < busy_percent) ? 2'b11 : 2'($urandom);
  end

  // requests, each with the beat that carries its last flag
  logic [6:0] next_slot = 7'd0;
  int requests = 0;
  int last_beat [int];
  int slot_of [int];

  assign request_push = rst_n && !request_full && ($urandom_range(99) < 30);
  assign request_slot = next_slot;

  // staged words not yet written, by slot, and the slot of each staged word
  int unwritten [int];
  int bank_owner [8];
  int alert_owner [2][$];
  logic [63:0] taken_data;
  int taken_slot;

  int sent_tile = 0;
  int sent_beat = 0;
  int tiles_done = 0;
  int both_ended = 0;
  int pop_at_end = 0;
  int errors = 0;

  function automatic logic [63:0] beat_contents(int tile, int beat);
    return {32'(tile * 1000 + beat), 32'(tile * 7 + beat * 13 + 5)};
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // requests: mostly good tiles, the rest end early or late
      if (request_push) begin
        int pick;
        pick = $urandom_range(99);
        if (pick < 55) last_beat[requests] = 17;
        else if (pick < 65) last_beat[requests] = 0;
        else if (pick < 72) last_beat[requests] = 1;
        else if (pick < 78) last_beat[requests] = 2;
        else if (pick < 83) last_beat[requests] = 16;
        else if (pick < 88) last_beat[requests] = 15;
        else if (pick < 94) last_beat[requests] = 19;
        else last_beat[requests] = 18;
        slot_of[requests] = int'(request_slot);
        next_slot <= next_slot + 7'd1;
        requests++;
      end

      // half-beats: the data and slot of the last kept beat, lower half first
      if (beat_valid != 2'd0) begin
        logic [31:0] expected;
        expected = beat_upper ? taken_data[63:32] : taken_data[31:0];
        if (beat_data !== expected || int'(beat_slot) != taken_slot) begin
          $display("ERROR cycle %0t: half-beat %h of slot %0d, expected %h of slot %0d", $time, beat_data, beat_slot,
                   expected, taken_slot);
          errors++;
        end
        if (!beat_alert) begin
          int bank;
          bank = {beat_valid[1], beat_half, beat_upper};
          if (bank_owner[bank] >= 0) begin
            $display("ERROR cycle %0t: bank %0d loaded over a word of slot %0d", $time, bank, bank_owner[bank]);
            errors++;
          end
          bank_owner[bank] = int'(beat_slot);
        end else begin
          for (int m = 0; m < 2; m++) begin
            alert_owner[m].push_back(int'(beat_slot));
            alert_owner[m].push_back(int'(beat_slot));
          end
        end
      end

      // port 0 writes
      for (int bank = 0; bank < 8; bank++) begin
        if (write_grant[bank]) begin
          if (bank_owner[bank] < 0) begin
            $display("ERROR cycle %0t: bank %0d granted with no word staged", $time, bank);
            errors++;
          end else begin
            unwritten[bank_owner[bank]]--;
            bank_owner[bank] = -1;
          end
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (alert_write_grant[m]) begin
          if (alert_owner[m].size() == 0) begin
            $display("ERROR cycle %0t: alert macro %0d granted with no word staged", $time, m);
            errors++;
          end else begin
            unwritten[alert_owner[m].pop_front()]--;
          end
        end
      end

      // tile ends in request order, each after its last staged word is written
      if (done_valid) begin
        int slot;
        logic bad;
        slot = slot_of[tiles_done];
        bad = (last_beat[tiles_done] != 17);
        if (int'(done_slot) != slot || done_bad != bad) begin
          $display("ERROR cycle %0t: tile end of slot %0d bad %b, expected slot %0d bad %b", $time, done_slot, done_bad,
                   slot, bad);
          errors++;
        end
        if (unwritten.exists(slot) && unwritten[slot] != 0) begin
          $display("ERROR cycle %0t: slot %0d valid with %0d words unwritten", $time, slot, unwritten[slot]);
          errors++;
        end
        if (dut.tile_end) begin
          pop_at_end++;
        end
        tiles_done++;
      end
      if (dut.tile_end && dut.head_ended && !dut.queue_pop) begin
        both_ended++;
      end

      // beats of the requests in order, with gaps
      if (fill_rsp_valid && fill_rsp_ready) begin
        if (!dut.discard) begin
          taken_data = fill_rsp_data;
          taken_slot = slot_of[sent_tile];
          if (!unwritten.exists(taken_slot)) begin
            unwritten[taken_slot] = 0;
          end
          unwritten[taken_slot] += (sent_beat >= 16) ? 8 : 2;
        end
        if (fill_rsp_last) begin
          sent_tile++;
          sent_beat = 0;
        end else begin
          sent_beat++;
        end
      end
      if (sent_tile < requests && $urandom_range(99) < 90) begin
        fill_rsp_valid <= 1'b1;
        fill_rsp_data <= beat_contents(sent_tile, sent_beat);
        fill_rsp_last <= (sent_beat == last_beat[sent_tile]);
      end else if (!(fill_rsp_valid && !fill_rsp_ready)) begin
        fill_rsp_valid <= 1'b0;
      end
    end
  end

  initial begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_owner[bank] = -1;
    end
    fill_rsp_valid = 1'b0;
    fill_rsp_last = 1'b0;
    fill_rsp_data = '0;
    void'($value$plusargs("busy=%d", busy_percent));
    void'($value$plusargs("cycles=%d", cycles));
    repeat (3) @(posedge clk);
    rst_n = 1;
    repeat (cycles) @(posedge clk);
    $display("%0d of %0d tiles ended, %0d bad, two tiles ended %0d times, a pop with a tile end %0d times", tiles_done,
             requests, bad_count, both_ended, pop_at_end);
    if (errors == 0 && tiles_done > 1000 && both_ended > 0 && pop_at_end > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

module tb_post_fetch;
  import trg_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = ~clk;

  // test configuration
  int latency = 100;
  int width = 64;
  int rows = 8;
  int frames = 2;
  int scale_q16 = 16384;     // posts per pixel, 16 fraction bits
  int angle_deg = 30;        // 999 puts the frames across the grid's wrap
  int bad_every = 0;         // every n-th tile comes back with an early last
  int late = 0;              // bad tiles end late instead
  int junk = 0;              // beats sent before any request
  int junk_sent = 0;
  int reset_at = 0;          // a core reset in mid-traffic
  int same = 0;              // every frame at the same place and level
  int stall_every = 0;       // gaps between groups
  int max_cycles = 200000;
  int min_forced = 0;        // port 0 writes that must have waited the full 16 cycles
  int seed = 1;

  logic fill_req_valid;
  logic fill_req_ready;
  logic [12:0] fill_req_tile_x;
  logic [12:0] fill_req_tile_y;
  logic [2:0] fill_req_level;
  logic fill_rsp_valid;
  logic fill_rsp_ready;
  logic [63:0] fill_rsp_data;
  logic fill_rsp_last;
  logic row_valid;
  row_desc_t row;
  logic row_ready;
  logic group_valid;
  group_desc_t group;
  logic group_ready;
  logic posts_valid;
  lane_posts_t [LANES-1:0] posts;
  group_tag_t posts_tag;
  logic [15:0] discarded_count;
  logic [15:0] bad_count;

  post_fetch dut (.*, .scan_en(1'b0));

  // terrain
  function automatic logic [15:0] elevation(input int x, input int y, input int level);
    int h;
    h = (x * 7919) ^ (y * 104729) ^ (level * 4099) ^ ((x >> 2) * 31) ^ ((y >> 3) * 17);
    return h[15:0];
  endfunction

  function automatic logic [1:0] alert(input int x, input int y, input int level);
    int h;
    h = (x * 3) ^ (y * 5) ^ level ^ (x >> 1);
    return h[1:0];
  endfunction

  // frame parameters
  logic [31:0] frame_u0 [0:15];
  logic [31:0] frame_v0 [0:15];
  logic [31:0] frame_du [0:15];
  logic [31:0] frame_dv [0:15];
  logic [31:0] frame_ru [0:15];
  logic [31:0] frame_rv [0:15];
  int frame_level [0:15];
  int frame_bad_tiles [0:15];

  function automatic logic [31:0] pixel_u(input int f, input int r, input int c);
    return frame_u0[f] + frame_du[f] * c + frame_ru[f] * r;
  endfunction

  function automatic logic [31:0] pixel_v(input int f, input int r, input int c);
    return frame_v0[f] + frame_dv[f] * c + frame_rv[f] * r;
  endfunction

  // row and group sources
  int row_frame = 0;
  int row_index = 0;
  int group_frame = 0;
  int group_row = 0;
  int group_column = 0;
  int frames_out = 0;
  int groups_out = 0;
  int groups_expected;
  int errors = 0;
  int cycle = 0;
  int first_post_cycle = -1;
  int bad_posts = 0;
  int row_done_cycle[0:65535];
  int rows_done = 0;

  function automatic row_desc_t make_row(input int f, input int r);
    row_desc_t d;
    d.set_index = f[0];
    d.head = 3'(f % 6);
    d.level = 3'(frame_level[f]);
    d.row = 11'(r);
    d.width = 11'(width);
    d.frame_start = (r == 0);
    d.frame_end = (r == rows - 1);
    d.u = pixel_u(f, r, 0);
    d.v = pixel_v(f, r, 0);
    d.du = frame_du[f];
    d.dv = frame_dv[f];
    return d;
  endfunction

  function automatic group_desc_t make_group(input int f, input int r, input int c);
    group_desc_t d;
    d.set_index = f[0];
    d.head = 3'(f % 6);
    d.level = 3'(frame_level[f]);
    d.row = 11'(r);
    d.column = 11'(c);
    for (int i = 0; i < LANES; i++) begin
      d.lane_mask[i] = (c + i) < width;
    end
    d.frame_start = (r == 0) && (c == 0);
    d.row_end = (c + LANES >= width);
    d.frame_end = d.row_end && (r == rows - 1);
    d.u = pixel_u(f, r, c);
    d.v = pixel_v(f, r, c);
    d.du = frame_du[f];
    d.dv = frame_dv[f];
    return d;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      group_valid <= 1'b0;
      row_frame <= 0;
      row_index <= 0;
      group_frame <= 0;
      group_row <= 0;
      group_column <= 0;
      if (row_ready || group_ready || fill_rsp_ready || fill_req_valid) begin
        $display("ERROR a port is open during reset");
        errors = errors + 1;
      end
    end else begin
      // rows of frame f only after frame f-2 has left
      if (row_valid && row_ready) begin
        if (row_index == rows - 1) begin
          row_frame <= row_frame + 1;
          row_index <= 0;
        end else begin
          row_index <= row_index + 1;
        end
      end
      begin
        int next_frame;
        int next_row;
        next_frame = row_frame;
        next_row = row_index;
        if (row_valid && row_ready) begin
          if (row_index == rows - 1) begin
            next_frame = row_frame + 1;
            next_row = 0;
          end else begin
            next_row = row_index + 1;
          end
        end
        row_valid <= (next_frame < frames) && (next_frame < frames_out + 2);
        row <= make_row(next_frame, next_row);
      end
      begin
        int f;
        int r;
        int c;
        f = group_frame;
        r = group_row;
        c = group_column;
        if (group_valid && group_ready) begin
          c = c + LANES;
          if (c >= width) begin
            c = 0;
            r = r + 1;
            if (r == rows) begin
              r = 0;
              f = f + 1;
            end
          end
        end
        group_frame <= f;
        group_row <= r;
        group_column <= c;
        group_valid <= (f < frames) && (f < frames_out + 2) && (($urandom % 16) != 0 || stall_every == 0);
        group <= make_group(f, r, c);
      end
    end
  end

  // fetch model
  typedef struct {
    int tx;
    int ty;
    int level;
    int due;
  } request_t;
  request_t requests[$];
  int beat = -1;
  request_t current;
  int tile_count = 0;
  int current_bad = 0;

  assign fill_req_ready = rst_n && (requests.size() < 32);

  function automatic logic [63:0] beat_data(input request_t t, input int b);
    logic [63:0] d;
    d = '0;
    if (b < 16) begin
      for (int k = 0; k < 4; k++) begin
        d[16*k +: 16] = elevation(t.tx * 8 + (b % 2) * 4 + k, t.ty * 8 + b / 2, t.level);
      end
    end else begin
      for (int p = 0; p < 32; p++) begin
        int q;
        q = (b - 16) * 32 + p;
        d[2*p +: 2] = alert(t.tx * 8 + q % 8, t.ty * 8 + q / 8, t.level);
      end
    end
    return d;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_rsp_valid <= 1'b0;
      beat <= -1;
      requests.delete();
    end else begin
      int b;
      request_t t;
      b = beat;
      t = current;
      if (fill_req_valid && fill_req_ready) begin
        request_t n;
        n.tx = fill_req_tile_x;
        n.ty = fill_req_tile_y;
        n.level = fill_req_level;
        n.due = cycle + latency;
        requests.push_back(n);
      end
      if (fill_rsp_valid && fill_rsp_ready) begin
        if (fill_rsp_last || b >= 100) begin
          b = -1;
        end else begin
          b = b + 1;
        end
      end
      if (b < 0 && junk_sent < junk && cycle > 2) begin
        junk_sent = junk_sent + 1;
        b = 100;
      end
      if (b < 0 && requests.size() > 0 && requests[0].due <= cycle) begin
        t = requests.pop_front();
        b = 0;
        tile_count = tile_count + 1;
        current_bad = (bad_every != 0) && (tile_count % bad_every == 0);
      end
      beat <= b;
      current <= t;
      fill_rsp_valid <= (b >= 0);
      fill_rsp_data <= beat_data(t, b);
      fill_rsp_last <= current_bad ? (late != 0 ? (b == 21) : (b == 9)) : (b == 17);
    end
  end

  int debug_requests = 0;
  always_ff @(posedge clk) begin
    if (debug_requests != 0 && fill_req_valid && fill_req_ready) begin
      $display("%0d req %0d %0d slot %0d walkgroup %0d released %0d out rows %0d", cycle, fill_req_tile_x, fill_req_tile_y, dut.u_prefetch.request_slot, dut.walk_group, dut.release_group, rows_done);
    end
  end

  // port 0 writes against the tile that each slot was requested for
  int slot_tx [SLOTS];
  int slot_ty [SLOTS];
  int slot_level [SLOTS];
  int slot_writes [SLOTS];
  int writes = 0;
  int forced_writes = 0;
  int reads = 0;

  always_ff @(posedge clk) begin
    if (rst_n && dut.request_push) begin
      slot_tx[dut.request_slot] = fill_req_tile_x;
      slot_ty[dut.request_slot] = fill_req_tile_y;
      slot_level[dut.request_slot] = fill_req_level;
      slot_writes[dut.request_slot] = 0;
    end
    if (rst_n && dut.done_valid && !dut.done_bad && slot_writes[dut.done_slot] != 48) begin
      $display("ERROR slot %0d ended its tile after %0d writes", dut.done_slot, slot_writes[dut.done_slot]);
      errors = errors + 1;
    end
    if (rst_n) begin
      forced_writes = forced_writes + $countones({dut.write_grant & dut.write_force, dut.alert_write_grant & dut.alert_write_force});
    end
    // the arbiter's copy of its tiles' state against the directory
    if (rst_n && dut.u_arbiter.arb_valid) begin
      for (int q = 0; q < 4; q++) begin
        if (dut.u_arbiter.arb.need[q] && ({dut.u_arbiter.tile_valid[q], dut.u_arbiter.tile_bad[q]}
            != {dut.slot_valid[dut.u_arbiter.arb.slot[q]], dut.slot_bad[dut.u_arbiter.arb.slot[q]]})) begin
          $display("ERROR arbiter holds quadrant %0d slot %0d as valid %b bad %b", q, dut.u_arbiter.arb.slot[q],
            dut.u_arbiter.tile_valid[q], dut.u_arbiter.tile_bad[q]);
          errors = errors + 1;
        end
      end
    end
  end

  function automatic void check_write(input int slot, input int x, input int y, input logic [15:0] got, input logic is_alert);
    logic [15:0] expected;
    int tx;
    int ty;
    tx = slot_tx[slot] * 8 + x;
    ty = slot_ty[slot] * 8 + y;
    expected = is_alert ? {14'd0, alert(tx, ty, slot_level[slot])} : elevation(tx, ty, slot_level[slot]);
    if (got != expected) begin
      if (errors < 20) begin
        $display("ERROR %s write to slot %0d post %0d %0d got %h expected %h", is_alert ? "alert" : "elevation", slot, x, y, got, expected);
      end
      errors = errors + 1;
    end
  endfunction

  function automatic void check_access(input int slot, input logic write, input string what);
    if (write && dut.slot_valid[slot]) begin
      $display("ERROR %s writes slot %0d while it is valid", what, slot);
      errors = errors + 1;
    end
    if (!write && !dut.slot_valid[slot]) begin
      $display("ERROR %s reads slot %0d while it is not valid, cycle %0d", what, slot, cycle);
      errors = errors + 1;
    end
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_side_monitor
    for (genvar c = 0; c < 4; c++) begin : g_bank_monitor
      always_ff @(posedge clk) begin
        if (rst_n && !dut.u_xbar.g_side[s].u_side.g_bank[c].u_bank.csb0) begin
          logic [8:0] address;
          logic [31:0] data;
          address = dut.u_xbar.g_side[s].u_side.g_bank[c].u_bank.addr0;
          data = dut.u_xbar.g_side[s].u_side.g_bank[c].u_bank.din0;
          if (!dut.u_xbar.g_side[s].u_side.g_bank[c].u_bank.web0) begin
            check_access(int'(address[8:2]), 1'b1, "bank port 0");
            check_write(int'(address[8:2]), 2 * c, 2 * int'(address[1:0]) + s, data[15:0], 1'b0);
            check_write(int'(address[8:2]), 2 * c + 1, 2 * int'(address[1:0]) + s, data[31:16], 1'b0);
            slot_writes[address[8:2]] = slot_writes[address[8:2]] + 1;
            writes = writes + 1;
          end else begin
            check_access(int'(address[8:2]), 1'b0, "bank port 0");
            reads = reads + 1;
          end
        end
        if (rst_n && !dut.u_xbar.g_side[s].u_side.g_bank[c].u_bank.csb1) begin
          check_access(int'(dut.u_xbar.g_side[s].u_side.g_bank[c].u_bank.addr1[8:2]), 1'b0, "bank port 1");
          reads = reads + 1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && !dut.u_xbar.g_side[s].u_side.u_alert.csb0) begin
        logic [9:0] address;
        logic [7:0] data;
        address = dut.u_xbar.g_side[s].u_side.u_alert.addr0;
        data = dut.u_xbar.g_side[s].u_side.u_alert.din0;
        if (!dut.u_xbar.g_side[s].u_side.u_alert.web0) begin
          check_access(int'(address[9:3]), 1'b1, "alert port 0");
          for (int i = 0; i < 4; i++) begin
            check_write(int'(address[9:3]), 4 * int'(address[0]) + 2 * s + i % 2, 2 * int'(address[2:1]) + i / 2,
              {14'd0, data[2*i +: 2]}, 1'b1);
          end
          slot_writes[address[9:3]] = slot_writes[address[9:3]] + 1;
          writes = writes + 1;
        end else begin
          check_access(int'(address[9:3]), 1'b0, "alert port 0");
          reads = reads + 1;
        end
      end
      if (rst_n && !dut.u_xbar.g_side[s].u_side.u_alert.csb1) begin
        check_access(int'(dut.u_xbar.g_side[s].u_side.u_alert.addr1[9:3]), 1'b0, "alert port 1");
        reads = reads + 1;
      end
    end
  end

  // checker
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && posts_valid) begin
      int f;
      f = frames_out;
      if (first_post_cycle < 0) begin
        first_post_cycle = cycle;
      end
      if (posts_tag.set_index != f[0]) begin
        $display("ERROR frame index tag %0d expected %0d", posts_tag.set_index, f[0]);
        errors = errors + 1;
      end
      for (int i = 0; i < LANES; i++) begin
        if (posts_tag.lane_mask[i]) begin
          logic [31:0] u;
          logic [31:0] v;
          int x;
          int y;
          int nx;
          int ny;
          lane_posts_t e;
          u = pixel_u(f, posts_tag.row, posts_tag.column + i);
          v = pixel_v(f, posts_tag.row, posts_tag.column + i);
          x = u[31:16];
          y = v[31:16];
          nx = (x + u[15]) % 65536;
          ny = (y + v[15]) % 65536;
          e.e00 = elevation(x, y, frame_level[f]);
          e.e10 = elevation((x + 1) % 65536, y, frame_level[f]);
          e.e01 = elevation(x, (y + 1) % 65536, frame_level[f]);
          e.e11 = elevation((x + 1) % 65536, (y + 1) % 65536, frame_level[f]);
          e.fx = u[15:8];
          e.fy = v[15:8];
          e.alert = alert(nx, ny, frame_level[f]);
          e.bad = 1'b0;
          if (posts[i].bad) begin
            bad_posts = bad_posts + 1;
          end else if (bad_every == 0 && posts[i] != e) begin
            if (errors < 20) begin
              $display("ERROR f%0d r%0d c%0d lane %0d x %0d y %0d got %h %h %h %h fx %h fy %h a %0d b %0d exp %h %h %h %h fx %h fy %h a %0d",
                f, posts_tag.row, posts_tag.column, i, x, y, posts[i].e00, posts[i].e10, posts[i].e01, posts[i].e11,
                posts[i].fx, posts[i].fy, posts[i].alert, posts[i].bad, e.e00, e.e10, e.e01, e.e11, e.fx, e.fy, e.alert);
            end
            errors = errors + 1;
          end else if (bad_every != 0 && posts[i] != e) begin
            $display("ERROR wrong posts without bad flag f%0d r%0d c%0d lane %0d", f, posts_tag.row, posts_tag.column, i);
            errors = errors + 1;
          end
        end
      end
      groups_out = groups_out + 1;
      if (posts_tag.row_end) begin
        row_done_cycle[rows_done] = cycle;
        rows_done = rows_done + 1;
      end
      if (posts_tag.frame_end) begin
        frames_out = frames_out + 1;
      end
    end
  end

  initial begin
    real angle;
    real s;
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("scale=%d", scale_q16));
    void'($value$plusargs("angle=%d", angle_deg));
    void'($value$plusargs("bad_every=%d", bad_every));
    void'($value$plusargs("stall_every=%d", stall_every));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("min_forced=%d", min_forced));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("late=%d", late));
    void'($value$plusargs("junk=%d", junk));
    void'($value$plusargs("debug=%d", debug_requests));
    void'($urandom(seed));
    for (int f = 0; f < 16; f++) begin
      angle = (angle_deg + 37 * f * (f % 2)) * 3.14159265 / 180.0;
      s = real'(scale_q16);
      frame_du[f] = $rtoi(s * $cos(angle));
      frame_dv[f] = -$rtoi(s * $sin(angle));
      frame_ru[f] = -$rtoi(s * $sin(angle));
      frame_rv[f] = -$rtoi(s * $cos(angle));
      frame_u0[f] = 32'h1000_0000 + 32'(f * 32'h0013_7000) + 32'h0007_8000;
      frame_v0[f] = 32'h2000_0000 + 32'(f * 32'h0021_3000) + 32'h0003_4000;
      frame_level[f] = f % 3;
    end
    void'($value$plusargs("same=%d", same));
    if (same != 0) begin
      for (int f = 1; f < 16; f++) begin
        frame_du[f] = frame_du[0];
        frame_dv[f] = frame_dv[0];
        frame_ru[f] = frame_ru[0];
        frame_rv[f] = frame_rv[0];
        frame_u0[f] = frame_u0[0];
        frame_v0[f] = frame_v0[0];
        frame_level[f] = frame_level[0];
      end
    end
    if (angle_deg == 999) begin
      // wrap around the grid edge
      for (int f = 0; f < 16; f++) begin
        frame_u0[f] = 32'hfffe_8000;
        frame_v0[f] = 32'h0000_8000;
      end
    end
    groups_expected = frames * rows * ((width + LANES - 1) / LANES);
    void'($value$plusargs("reset_at=%d", reset_at));
    repeat (5) @(posedge clk);
    rst_n = 1;
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      #2;
      rst_n = 0;
      repeat (22) @(posedge clk);
      frames_out = 0;
      groups_out = 0;
      rows_done = 0;
      #2;
      rst_n = 1;
    end
    while (groups_out < groups_expected && cycle < max_cycles) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (groups_out != groups_expected) begin
      $display("deadlock state: s2 %b need %b hit %b credit %0d walk %b done %b can %b miss %b spare %b queue %0d outstanding %0d arb %b remaining %b",
        dut.u_lookup.look_valid, dut.u_lookup.set_need, dut.look_hit, dut.u_prefetch.credit, dut.walk_valid, dut.walk_done,
        dut.walk_can_allocate, dut.u_dir.walk_miss, dut.u_dir.spare_any, dut.u_prefetch.queue_count, dut.u_fill.queue_count,
        dut.u_arbiter.arb_valid, dut.u_arbiter.remaining);
      for (int k = 0; k < 4; k++) begin
        $display("set %0d walk tag %h %h lane tag %h %h", k, dut.walk_tag_x[k], dut.walk_tag_y[k], dut.look_tag_x[k], dut.look_tag_y[k]);
        for (int w = 0; w < 32; w++) begin
          $display("  way %0d state %0d held %0d tag %h %h frame %0d last %0d", w, dut.u_dir.state[k][w], dut.u_dir.held[k][w], dut.u_dir.tag_x[k][w], dut.u_dir.tag_y[k][w], dut.u_dir.frame[k][w], dut.u_dir.last[k][w]);
        end
      end
      $display("walk group %0d release group %0d", dut.walk_group, dut.release_group);
      $display("ERROR %0d of %0d groups after %0d cycles", groups_out, groups_expected, cycle);
      errors = errors + 1;
    end
    $display("groups %0d cycles %0d first %0d tiles %0d bad posts %0d discarded %0d bad tiles %0d",
      groups_out, cycle, first_post_cycle, tile_count, bad_posts, discarded_count, bad_count);
    $display("port 0 writes %0d, of them forced %0d, reads %0d", writes, forced_writes, reads);
    if (writes == 0 || reads == 0 || forced_writes < min_forced) begin
      $display("ERROR too few writes, forced writes or reads at the macros");
      errors = errors + 1;
    end
    if (discarded_count != 16'(junk)) begin
      $display("ERROR discarded %0d expected %0d", discarded_count, junk);
      errors = errors + 1;
    end
    if (bad_every != 0 && bad_count == 0) begin
      $display("ERROR no bad tile counted");
      errors = errors + 1;
    end
    if (rows_done > 33) begin
      real worst;
      real rate;
      worst = 1000.0;
      for (int r = 32; r < rows_done; r++) begin
        rate = real'(32 * width) / real'(row_done_cycle[r] - row_done_cycle[r - 32]) / real'(LANES);
        if (rate < worst) begin
          worst = rate;
        end
        if (debug_requests == 2 && r % 8 == 0) begin
          $display("rows %0d to %0d: %0.3f", r - 32, r, rate);
        end
      end
      $display("least rate over 32 rows %0.3f pixels per cycle per lane", worst);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

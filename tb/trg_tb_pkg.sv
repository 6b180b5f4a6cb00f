package trg_tb_pkg;

  localparam int HEADS = 6;
  localparam int TERRAIN_SIZE = 256;
  localparam int TERRAIN_POSTS = TERRAIN_SIZE * TERRAIN_SIZE;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_FILL_STATUS = 12'h00c;
  localparam logic [11:0] REG_ID = 12'h010;
  localparam logic [11:0] HEAD_BASE = 12'h100;
  localparam logic [11:0] HEAD_STRIDE = 12'h040;
  localparam int HEAD_REGISTERS = 12;

  // color codes
  localparam logic [7:0] CODE_BLACK = 8'h00;
  localparam logic [7:0] CODE_GREEN = 8'h01;
  localparam logic [7:0] CODE_YELLOW = 8'h02;
  localparam logic [7:0] CODE_RED = 8'h03;
  localparam logic [7:0] CODE_CAUTION = 8'h04;
  localparam logic [7:0] CODE_WARNING = 8'h05;
  localparam logic [7:0] CODE_NO_DATA = 8'h0f;

  // head registers in offset order, as written over APB
  typedef struct packed {
    logic [31:0] density_b;
    logic [31:0] density;
    logic [31:0] band_c;
    logic [31:0] band_b;
    logic [31:0] band_a;
    logic [31:0] size;
    logic [31:0] origin;
    logic [31:0] altitude;
    logic [31:0] scale;
    logic [31:0] trig;
    logic [31:0] pos_y;
    logic [31:0] pos_x;
  } head_regs_t;

  // terrain tables, loaded by the testbench top
  logic [15:0] elevation_table [TERRAIN_POSTS];
  logic [3:0] alert_table_a [TERRAIN_POSTS];
  logic [3:0] alert_table_b [TERRAIN_POSTS];

  // level L reads the table shifted by (37 L, 101 L) posts
  function automatic int table_index(int level, int x, int y);
    int tx;
    int ty;
    tx = (x + 37 * level) % TERRAIN_SIZE;
    ty = (y + 101 * level) % TERRAIN_SIZE;
    return ty * TERRAIN_SIZE + tx;
  endfunction

  function automatic int post_elevation(int level, int x, int y);
    logic signed [15:0] value;
    value = elevation_table[table_index(level, x, y)];
    return int'(value);
  endfunction

  // version 2 inverts version 0 at every post, so every tile changes between the two
  function automatic logic [1:0] post_alert(int version, int level, int x, int y);
    int index;
    index = table_index(level, x, y);
    if (version == 0)
      return alert_table_a[index][1:0];
    if (version == 2)
      return ~alert_table_a[index][1:0];
    return alert_table_b[index][1:0];
  endfunction

  function automatic logic [31:0] head_register(head_regs_t regs, int index);
    return regs[32 * index +: 32];
  endfunction

  // bits that each head register holds
  function automatic logic [31:0] head_register_mask(int index);
    logic [31:0] masks [HEAD_REGISTERS] = '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'h0007_ffff,
                                            32'h0000_ffff, 32'h07ff_07ff, 32'h07ff_07ff, 32'hffff_ffff,
                                            32'hffff_ffff, 32'h0000_ffff, 32'h1f1f_1f1f, 32'h0000_001f};
    return masks[index];
  endfunction

  function automatic int frame_width(head_regs_t regs);
    return int'(regs.size[10:0]);
  endfunction

  function automatic int frame_height(head_regs_t regs);
    return int'(regs.size[26:16]);
  endfunction

  function automatic int frame_level(head_regs_t regs);
    return int'(regs.scale[18:16]);
  endfunction

  // tile key: level, tile row, tile column
  function automatic longint tile_key(int level, int x, int y);
    return (longint'(level) << 26) | (longint'(y >> 3) << 13) | longint'(x >> 3);
  endfunction

  // one pixel before its alert bits and bad tiles are known
  typedef struct {
    logic [7:0] lit_code;
    int level;
    int x;
    int y;
    int near_x;
    int near_y;
  } pixel_eval_t;

  function automatic int dither_threshold(int row, int column);
    int matrix [16] = '{0, 8, 2, 10, 12, 4, 14, 6, 3, 11, 1, 9, 15, 7, 13, 5};
    return matrix[(row % 4) * 4 + (column % 4)];
  endfunction

  function automatic pixel_eval_t evaluate_pixel(head_regs_t regs, int column, int row);
    pixel_eval_t result;
    longint scale;
    longint sine;
    longint cosine;
    longint ku;
    longint kv;
    longint dc;
    longint dr;
    longint u;
    longint v;
    int fx;
    int fy;
    int x1;
    int y1;
    int e00;
    int e10;
    int e01;
    int e11;
    int top;
    int bottom;
    int height;
    int relative;
    int floors [5];
    int densities [5];
    logic [7:0] band_codes [5] = '{CODE_RED, CODE_YELLOW, CODE_YELLOW, CODE_GREEN, CODE_GREEN};

    // row mapping
    scale = longint'(regs.scale[15:0]);
    sine = longint'($signed(regs.trig[15:0]));
    cosine = longint'($signed(regs.trig[31:16]));
    ku = (scale * cosine) >>> 12;
    kv = (scale * sine) >>> 12;
    dc = longint'(column) - longint'(regs.origin[10:0]);
    dr = longint'(regs.origin[26:16]) - longint'(row);
    u = (longint'(regs.pos_x) + dc * ku + dr * kv) & 64'hffff_ffff;
    v = (longint'(regs.pos_y) + dr * ku - dc * kv) & 64'hffff_ffff;
    result.level = frame_level(regs);
    result.x = int'(u >> 16);
    result.y = int'(v >> 16);
    fx = int'((u >> 8) & 255);
    fy = int'((v >> 8) & 255);
    x1 = (result.x + 1) & 16'hffff;
    y1 = (result.y + 1) & 16'hffff;
    result.near_x = (result.x + (fx >> 7)) & 16'hffff;
    result.near_y = (result.y + (fy >> 7)) & 16'hffff;

    // bilinear interpolation
    e00 = post_elevation(result.level, result.x, result.y);
    e10 = post_elevation(result.level, x1, result.y);
    e01 = post_elevation(result.level, result.x, y1);
    e11 = post_elevation(result.level, x1, y1);
    top = e00 + (((e10 - e00) * fx) >>> 8);
    bottom = e01 + (((e11 - e01) * fx) >>> 8);
    height = top + (((bottom - top) * fy) >>> 8);
    relative = height - int'($signed(regs.altitude[15:0]));

    // bands and dither
    floors[0] = int'($signed(regs.band_a[15:0]));
    floors[1] = int'($signed(regs.band_a[31:16]));
    floors[2] = int'($signed(regs.band_b[15:0]));
    floors[3] = int'($signed(regs.band_b[31:16]));
    floors[4] = int'($signed(regs.band_c[15:0]));
    densities[0] = int'(regs.density[4:0]);
    densities[1] = int'(regs.density[12:8]);
    densities[2] = int'(regs.density[20:16]);
    densities[3] = int'(regs.density[28:24]);
    densities[4] = int'(regs.density_b[4:0]);
    result.lit_code = CODE_BLACK;
    for (int band = 0; band < 5; band++) begin
      if (relative >= floors[band]) begin
        if (dither_threshold(row, column) < densities[band])
          result.lit_code = band_codes[band];
        break;
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] final_code(logic [7:0] lit_code, logic [1:0] alert, bit bad);
    if (bad)
      return CODE_NO_DATA;
    if (alert[1])
      return CODE_WARNING;
    if (alert[0])
      return CODE_CAUTION;
    return lit_code;
  endfunction

  // pixel with alert version 0 and no bad tile
  function automatic logic [7:0] plain_pixel(head_regs_t regs, int column, int row);
    pixel_eval_t pixel;
    pixel = evaluate_pixel(regs, column, row);
    return final_code(pixel.lit_code, post_alert(0, pixel.level, pixel.near_x, pixel.near_y), 1'b0);
  endfunction

  // CRC-32 (IEEE), reflected, one byte at a time
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[0])
        value = (value >> 1) ^ 32'hedb8_8320;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  // one word of a register set replaced, as a set torn between two commits would be
  function automatic head_regs_t regs_with_word(head_regs_t regs, int index, logic [31:0] value);
    head_regs_t result;
    result = regs;
    result[32 * index +: 32] = value;
    return result;
  endfunction

  // a frame size change shows as a wrong pix_tlast or a cut frame, so only equal sizes are
  // compared pixel by pixel
  function automatic bit frames_differ(head_regs_t first, head_regs_t second);
    if (frame_width(first) != frame_width(second) || frame_height(first) != frame_height(second))
      return 1;
    for (int row = 0; row < frame_height(first); row++) begin
      for (int column = 0; column < frame_width(first); column++) begin
        if (plain_pixel(first, column, row) != plain_pixel(second, column, row))
          return 1;
      end
    end
    return 0;
  endfunction

  // tile deliveries seen on the fill link
  typedef struct {
    real requested;
    real done;
    int version;
    bit bad;
  } delivery_t;

  delivery_t deliveries [longint][$];

  // register sets committed per head
  typedef struct {
    head_regs_t regs;
    real written;
    real acked;
    bit ack_seen;
    real dropped_at;
    bit excluded;
  } set_record_t;

  set_record_t set_history [int][$];

  // testbench knobs shared by the top, the fetch model and the scoreboard
  int fetch_latency = 40;
  int fetch_request_ready_percent = 100;
  int alert_version = 0;
  bit fault_plan_active = 0;
  int fault_plan [int];
  // by tile key: the beat that carries fill_rsp_last on every request of the tile, and extra
  // cycles before its first beat
  int fault_tiles [longint];
  int slow_tiles [longint];
  bit inject_unrequested = 0;
  bit unrequested_after_reset = 0;
  int unrequested_sent = 0;
  int bad_sent = 0;
  int requests_taken = 0;
  int tready_percent = 100;
  int lag_frames = 2;
  // with one head a frame's walk starts only after the frame lag_frames before it has left
  // the lanes, so its tiles are requested no earlier than that frame's last beat less the
  // margin, which covers the packer and the output FIFO.
  bit floor_from_end = 0;
  real floor_margin_ns = 600.0;
  // once every frame has left the lanes, every entry is free, so no later frame may use a
  // tile requested before this time
  real floor_all_left = 0.0;
  // with one head and frames of at least this many beats, a walk allocates each tile once and
  // the next walk starts a frame later, so a tile requested again this soon was allocated twice.
  int repeat_window_cycles = 0;
  bit history_exact = 1;
  int tready_burst = 1;

  // minimum reset lengths of the interface
  real core_reset_ns = 50.0;
  real apb_reset_ns = 40.0;

  // set choice and frame order, kept by the top and the scoreboard
  int used_set [HEADS] = '{default: -1};
  int reset_floor [HEADS] = '{default: -1};
  int apb_committed [HEADS] = '{default: -1};
  real core_release_time = 0.0;
  real last_control_event = 0.0;
  logic [5:0] ctrl_value = '0;
  int last_head = -1;

  // scoreboard results
  int frames_done = 0;
  int frames_done_head [HEADS] = '{default: 0};
  int frames_cut = 0;
  int max_frame_gap = 0;
  longint beats_taken = 0;
  int no_data_pixels = 0;
  int warning_pixels = 0;
  logic [31:0] last_frame_crc = '0;
  int last_frame_set = -1;
  int last_set_of_head [HEADS] = '{default: -1};
  bit armed = 0;
  bit print_frames = 0;
  bit trace = 0;
  bit measure_active = 0;
  real phase_min_rate = 1.0e9;
  real overall_min_rate = 1.0e9;

  int errors = 0;
  int errors_printed = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors_printed < 12) begin
      errors_printed++;
      $error("%s", message);
    end
  endfunction

endpackage

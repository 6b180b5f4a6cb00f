package trg_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int HEADS = 6;
  localparam int MAX_WIDTH = 1280;
  localparam int MAX_HEIGHT = 1024;

  // pipeline depth from the group descriptor register to the lane output register
  localparam int LATENCY_LIMIT = 14;

  // memories
  localparam int BANKS = 8;
  localparam int SLOTS = 128;
  localparam int SETS = 4;
  localparam int WAYS = SLOTS / SETS;
  localparam int TILE_BEATS = 18;
  localparam int OUTSTANDING = 16;
  localparam int FIFO_DEPTH = 256;

  // color codes
  localparam logic [7:0] CODE_BLACK = 8'h00;
  localparam logic [7:0] CODE_GREEN = 8'h01;
  localparam logic [7:0] CODE_YELLOW = 8'h02;
  localparam logic [7:0] CODE_RED = 8'h03;
  localparam logic [7:0] CODE_CAUTION = 8'h04;
  localparam logic [7:0] CODE_WARNING = 8'h05;
  localparam logic [7:0] CODE_NO_DATA = 8'h0f;

  // per-head register set as held in the core
  typedef struct packed {
    logic [31:0] pos_x;
    logic [31:0] pos_y;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic [15:0] scale;
    logic [2:0] level;
    logic signed [15:0] altitude;
    logic [10:0] origin_column;
    logic [10:0] origin_row;
    logic [10:0] width;
    logic [10:0] height;
    logic signed [15:0] red_floor;
    logic signed [15:0] yellow_high_floor;
    logic signed [15:0] yellow_low_floor;
    logic signed [15:0] green_high_floor;
    logic signed [15:0] green_low_floor;
    logic [4:0] red_density;
    logic [4:0] yellow_high_density;
    logic [4:0] yellow_low_density;
    logic [4:0] green_high_density;
    logic [4:0] green_low_density;
  } head_set_t;

  // the same set as twelve 32-bit words in register order, word k at offset 4k; a word keeps
  // only the bits that its register defines
  localparam int SET_WORDS = 12;

  typedef logic [SET_WORDS-1:0][31:0] set_words_t;

  localparam set_words_t SET_WORD_MASK = {
    32'h0000_001f,
    32'h1f1f_1f1f,
    32'h0000_ffff,
    32'hffff_ffff,
    32'hffff_ffff,
    32'h07ff_07ff,
    32'h07ff_07ff,
    32'h0000_ffff,
    32'h0007_ffff,
    32'hffff_ffff,
    32'hffff_ffff,
    32'hffff_ffff
  };

  function automatic head_set_t set_from_words(input set_words_t words);
    head_set_t set;
    set.pos_x = words[0];
    set.pos_y = words[1];
    set.sine = words[2][15:0];
    set.cosine = words[2][31:16];
    set.scale = words[3][15:0];
    set.level = words[3][18:16];
    set.altitude = words[4][15:0];
    set.origin_column = words[5][10:0];
    set.origin_row = words[5][26:16];
    set.width = words[6][10:0];
    set.height = words[6][26:16];
    set.red_floor = words[7][15:0];
    set.yellow_high_floor = words[7][31:16];
    set.yellow_low_floor = words[8][15:0];
    set.green_high_floor = words[8][31:16];
    set.green_low_floor = words[9][15:0];
    set.red_density = words[10][4:0];
    set.yellow_high_density = words[10][12:8];
    set.yellow_low_density = words[10][20:16];
    set.green_high_density = words[10][28:24];
    set.green_low_density = words[11][4:0];
    return set;
  endfunction

  function automatic set_words_t set_to_words(input head_set_t set);
    set_words_t words;
    words = '0;
    words[0] = set.pos_x;
    words[1] = set.pos_y;
    words[2] = {set.cosine, set.sine};
    words[3][18:0] = {set.level, set.scale};
    words[4][15:0] = set.altitude;
    words[5][10:0] = set.origin_column;
    words[5][26:16] = set.origin_row;
    words[6][10:0] = set.width;
    words[6][26:16] = set.height;
    words[7] = {set.yellow_high_floor, set.red_floor};
    words[8] = {set.green_high_floor, set.yellow_low_floor};
    words[9][15:0] = set.green_low_floor;
    words[10][4:0] = set.red_density;
    words[10][12:8] = set.yellow_high_density;
    words[10][20:16] = set.yellow_low_density;
    words[10][28:24] = set.green_high_density;
    words[11][4:0] = set.green_low_density;
    return words;
  endfunction

  // row descriptor, row mapper to the prefetcher and to the group walk
  typedef struct packed {
    logic set_index;
    logic [2:0] head;
    logic [2:0] level;
    logic [10:0] row;
    logic [10:0] width;
    logic frame_start;
    logic frame_end;
    logic [31:0] u;
    logic [31:0] v;
    logic [31:0] du;
    logic [31:0] dv;
  } row_desc_t;

  // band parameters of a set, the only fields that the lane zone reads
  typedef struct packed {
    logic signed [15:0] altitude;
    logic signed [15:0] red_floor;
    logic signed [15:0] yellow_high_floor;
    logic signed [15:0] yellow_low_floor;
    logic signed [15:0] green_high_floor;
    logic signed [15:0] green_low_floor;
    logic [4:0] red_density;
    logic [4:0] yellow_high_density;
    logic [4:0] yellow_low_density;
    logic [4:0] green_high_density;
    logic [4:0] green_low_density;
  } lane_set_t;

  // row link: packets of 16-bit flits, lowest bits first, one kind on each packet
  localparam int LINK_WIDTH = 16;
  localparam logic [1:0] LINK_SET = 2'd0;
  localparam logic [1:0] LINK_PREFETCH_ROW = 2'd1;
  localparam logic [1:0] LINK_WALK_ROW = 2'd2;

  // a row packet carries the fields that change from row to row, and on the first row of a
  // frame also the fields that hold for the whole frame; frame_start comes first, in bit 0
  typedef struct packed {
    logic [31:0] v;
    logic [31:0] u;
    logic [10:0] row;
    logic set_index;
    logic frame_end;
    logic frame_start;
  } row_start_t;

  typedef struct packed {
    logic [2:0] head;
    logic [2:0] level;
    logic [10:0] width;
    logic [31:0] du;
    logic [31:0] dv;
  } row_frame_t;

  localparam int SET_FLITS = ($bits(lane_set_t) + 1 + LINK_WIDTH - 1) / LINK_WIDTH;
  localparam int START_FLITS = ($bits(row_start_t) + LINK_WIDTH - 1) / LINK_WIDTH;
  localparam int FRAME_FLITS = ($bits(row_frame_t) + LINK_WIDTH - 1) / LINK_WIDTH;
  localparam int ROW_FLITS = START_FLITS + FRAME_FLITS;
  localparam int PACKET_BITS = ROW_FLITS * LINK_WIDTH;

  // row descriptors that each receiver can hold, and so the credits that the sender starts with
  localparam int PREFETCH_ROWS = 1;
  localparam int WALK_ROWS = 1;

  // group descriptor, stage 0
  typedef struct packed {
    logic set_index;
    logic [2:0] head;
    logic [2:0] level;
    logic [10:0] row;
    logic [10:0] column;
    logic [LANES-1:0] lane_mask;
    logic frame_start;
    logic frame_end;
    logic row_end;
    logic [31:0] u;
    logic [31:0] v;
    logic [31:0] du;
    logic [31:0] dv;
  } group_desc_t;

  // group sideband that travels with the lanes
  typedef struct packed {
    logic set_index;
    logic [2:0] head;
    logic [10:0] row;
    logic [10:0] column;
    logic [LANES-1:0] lane_mask;
    logic frame_start;
    logic frame_end;
    logic row_end;
  } group_tag_t;

  // posts of one pixel, stage 7
  typedef struct packed {
    logic signed [15:0] e00;
    logic signed [15:0] e10;
    logic signed [15:0] e01;
    logic signed [15:0] e11;
    logic [7:0] fx;
    logic [7:0] fy;
    logic [1:0] alert;
    logic bad;
  } lane_posts_t;

endpackage

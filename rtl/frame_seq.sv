module frame_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [trg_pkg::HEADS-1:0] holds,
  input  logic [trg_pkg::HEADS-1:0] enable,
  input  logic enable_valid,

  input  logic set_release,
  input  logic set_release_index,

  output trg_pkg::head_set_t active_set [2],
  output logic [2:0] set_head [2],
  output logic set_ready [2],

  // core copies, one word a cycle
  output logic [2:0] read_head,
  output logic [3:0] read_word,
  input  logic [31:0] read_data,
  output logic [trg_pkg::HEADS-1:0] load_busy,
  input  logic [trg_pkg::HEADS-1:0] copy_busy
);

  localparam int HEADS = trg_pkg::HEADS;
  localparam int WORDS = trg_pkg::SET_WORDS;

  typedef enum logic [1:0] {
    SET_FREE,
    SET_LOADING,
    SET_READY
  } set_state_t;

  set_state_t state [2];
  logic load_set;
  logic [2:0] last_head;
  logic [2:0] load_head;
  logic started;
  logic loading;
  logic [3:0] write_word;
  logic writing;
  logic [31:0] bus_word;

  // round robin over the enabled heads that hold a set
  logic [HEADS-1:0] eligible;
  logic all_loaded;
  logic may_start;
  logic [2:0] next_head;
  logic found;

  assign eligible = enable & holds;
  assign all_loaded = enable_valid && enable != '0 && (enable & ~holds) == '0;
  assign may_start = (started || all_loaded) && eligible != '0;

  always_comb begin
    next_head = last_head;
    found = 1'b0;
    for (int step = 1; step <= HEADS; step++) begin
      logic [2:0] candidate;
      candidate = 3'((int'(last_head) + step) % HEADS);
      if (!found && eligible[candidate]) begin
        next_head = candidate;
        found = 1'b1;
      end
    end
  end

  // a head whose copy is being written waits, so a set is never loaded half old and half new
  logic begin_load;

  assign begin_load = !loading && !writing && state[load_set] == SET_FREE && may_start && !copy_busy[next_head];

  always_comb begin
    load_busy = '0;
    load_busy[load_head] = loading;
    if (begin_load) begin
      load_busy[next_head] = 1'b1;
    end
  end

  // the set is loaded a word a cycle, through one bus register
  assign read_head = load_head;

  always_ff @(posedge clk) begin
    bus_word <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= SET_FREE;
      state[1] <= SET_FREE;
      load_set <= 1'b0;
      last_head <= 3'(HEADS - 1);
      load_head <= 3'd0;
      started <= 1'b0;
      loading <= 1'b0;
      writing <= 1'b0;
      read_word <= 4'd0;
      write_word <= 4'd0;
    end else begin
      writing <= loading;
      write_word <= read_word;
      if (begin_load) begin
        loading <= 1'b1;
        read_word <= 4'd0;
        load_head <= next_head;
        last_head <= next_head;
        started <= 1'b1;
        state[load_set] <= SET_LOADING;
      end else if (loading) begin
        if (read_word == 4'(WORDS - 1)) begin
          loading <= 1'b0;
        end else begin
          read_word <= read_word + 4'd1;
        end
      end
      if (writing && !loading) begin
        state[load_set] <= SET_READY;
        load_set <= !load_set;
      end
      if (set_release) begin
        state[set_release_index] <= SET_FREE;
      end
    end
  end

  // active sets
  for (genvar s = 0; s < 2; s++) begin : g_sets
    logic [WORDS-1:0] set_write;

    for (genvar w = 0; w < WORDS; w++) begin : g_write
      assign set_write[w] = writing && load_set == 1'(s) && write_word == 4'(w);
    end

    set_register u_words (
      .clk(clk),
      .scan_en(scan_en),
      .write(set_write),
      .write_data(bus_word),
      .set(active_set[s])
    );

    assign set_ready[s] = state[s] == SET_READY;

    always_ff @(posedge clk) begin
      if (begin_load && load_set == 1'(s)) begin
        set_head[s] <= next_head;
      end
    end
  end

endmodule

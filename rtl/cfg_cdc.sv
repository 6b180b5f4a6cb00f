module cfg_cdc (
  input  logic pclk,
  input  logic presetn,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // APB side
  input  logic [trg_pkg::HEADS-1:0] commit,
  input  logic [trg_pkg::HEADS-1:0] control,
  input  logic control_write,
  output logic [trg_pkg::HEADS-1:0] pending,
  output logic core_alive_seen,
  output logic [trg_pkg::HEADS-1:0] status_holds,
  output logic [15:0] status_discarded,
  output logic [15:0] status_bad,
  output logic [2:0] committed_head,
  output logic [3:0] committed_word,
  input  logic [31:0] committed_data,

  // core side
  output logic received,
  output logic [2:0] received_head,
  output logic [3:0] received_word,
  output logic [31:0] received_data,
  input  logic buffer_full,
  input  logic [trg_pkg::HEADS-1:0] holds,
  output logic [trg_pkg::HEADS-1:0] enable,
  output logic enable_valid,
  input  logic [15:0] discarded_count,
  input  logic [15:0] bad_count
);

  localparam int HEADS = trg_pkg::HEADS;
  localparam logic [3:0] LAST_WORD = 4'(trg_pkg::SET_WORDS - 1);

  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_LOAD,
    CHANNEL_REQUEST,
    CHANNEL_RELEASE
  } channel_state_t;

  // out-of-reset levels
  logic apb_alive;
  logic core_alive;
  logic apb_alive_seen;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_alive <= 1'b0;
    end else begin
      apb_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  sync_bit u_sync_apb_alive (
    .clk(clk),
    .rst_n(rst_n),
    .d(apb_alive),
    .q(apb_alive_seen)
  );

  sync_bit u_sync_core_alive (
    .clk(pclk),
    .rst_n(presetn),
    .d(core_alive),
    .q(core_alive_seen)
  );

  // set channel, one word a handshake
  channel_state_t set_state;
  logic set_request;
  logic set_ack;
  logic set_request_seen;
  logic set_ack_seen;

  sync_bit u_sync_set_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(set_request),
    .q(set_request_seen)
  );

  sync_bit u_sync_set_ack (
    .clk(pclk),
    .rst_n(presetn),
    .d(set_ack),
    .q(set_ack_seen)
  );

  logic sending;
  logic [2:0] send_head;
  logic [3:0] send_word;
  logic [HEADS-1:0] queued;
  logic [HEADS-1:0] has_set;

  // the next queued head after the one sent last
  logic [2:0] next_head;
  logic found;

  always_comb begin
    next_head = send_head;
    found = 1'b0;
    for (int step = 1; step <= HEADS; step++) begin
      logic [2:0] candidate;
      candidate = 3'((int'(send_head) + step) % HEADS);
      if (!found && queued[candidate]) begin
        next_head = candidate;
        found = 1'b1;
      end
    end
  end

  logic word_done;
  logic set_complete;
  logic more;
  logic choose;
  logic [HEADS-1:0] picked;

  assign word_done = set_state == CHANNEL_RELEASE && !set_ack_seen;
  assign set_complete = word_done && send_word == LAST_WORD && !queued[send_head];
  assign more = sending && !queued[send_head] && send_word != LAST_WORD;
  assign choose = (set_state == CHANNEL_IDLE || word_done) && core_alive_seen && (more || found);
  assign committed_head = more ? send_head : next_head;
  assign committed_word = more ? send_word + 4'd1 : 4'd0;

  always_comb begin
    picked = '0;
    picked[next_head] = choose && !more;
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      set_state <= CHANNEL_IDLE;
      set_request <= 1'b0;
      sending <= 1'b0;
      send_head <= 3'd0;
      send_word <= 4'd0;
      queued <= '0;
      pending <= '0;
      has_set <= '0;
    end else begin
      case (set_state)
        CHANNEL_IDLE: begin
          if (choose) begin
            set_state <= CHANNEL_LOAD;
          end
        end
        CHANNEL_LOAD: begin
          set_state <= CHANNEL_REQUEST;
          set_request <= 1'b1;
        end
        CHANNEL_REQUEST: begin
          if (set_ack_seen) begin
            set_state <= CHANNEL_RELEASE;
            set_request <= 1'b0;
          end
        end
        default: begin
          if (!set_ack_seen) begin
            set_state <= choose ? CHANNEL_LOAD : CHANNEL_IDLE;
          end
        end
      endcase

      if (choose) begin
        send_head <= committed_head;
        send_word <= committed_word;
      end
      sending <= (sending && !set_complete) || (choose && !more);

      // a core reset seen here sends every committed set again; the set wins over the clear
      queued <= (queued & ~picked) | commit | ({HEADS{!core_alive_seen}} & (has_set | commit));
      pending <= (pending & ~({HEADS{set_complete}} & (HEADS'(1) << send_head))) | commit;
      has_set <= has_set | commit;
    end
  end

  // held register: no reset, loaded only while the core's request synchronizer holds 0
  logic held_clk;
  logic [2:0] held_head;
  logic [3:0] held_word;
  logic [31:0] held_data;

  clock_gate u_held_gate (
    .clk(pclk),
    .enable(choose),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_head <= committed_head;
    held_word <= committed_word;
    held_data <= committed_data;
  end

  // set channel, core side
  logic set_take;
  logic received_clk;

  assign set_take = set_request_seen && apb_alive_seen && !set_ack && !buffer_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_ack <= 1'b0;
      received <= 1'b0;
    end else begin
      set_ack <= set_request_seen && (set_ack || set_take);
      received <= set_take;
    end
  end

  clock_gate u_received_gate (
    .clk(clk),
    .enable(set_take),
    .test_enable(scan_en),
    .gated_clk(received_clk)
  );

  always_ff @(posedge received_clk) begin
    received_head <= held_head;
    received_word <= held_word;
    received_data <= held_data;
  end

  // control channel, the head enable vector
  channel_state_t control_state;
  logic control_request;
  logic control_ack;
  logic control_request_seen;
  logic control_ack_seen;
  logic control_resend;
  logic control_leave;
  logic dirty;
  logic [HEADS-1:0] held_enable;

  sync_bit u_sync_control_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(control_request),
    .q(control_request_seen)
  );

  sync_bit u_sync_control_ack (
    .clk(pclk),
    .rst_n(presetn),
    .d(control_ack),
    .q(control_ack_seen)
  );

  // the held enable loads only out of this side's reset: presetn drops the request at once, and the core's
  // synchronizers may still hold it for two clk edges
  assign control_leave = control_state == CHANNEL_IDLE && apb_alive && (dirty || (control_resend && core_alive_seen));

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      control_state <= CHANNEL_IDLE;
      control_request <= 1'b0;
      control_resend <= 1'b0;
      dirty <= 1'b1;
    end else begin
      case (control_state)
        CHANNEL_IDLE: begin
          if (control_leave) begin
            control_state <= CHANNEL_LOAD;
          end
        end
        CHANNEL_LOAD: begin
          control_state <= CHANNEL_REQUEST;
          control_request <= 1'b1;
        end
        CHANNEL_REQUEST: begin
          if (control_ack_seen) begin
            control_state <= CHANNEL_RELEASE;
            control_request <= 1'b0;
          end
        end
        default: begin
          if (!control_ack_seen) begin
            control_state <= CHANNEL_IDLE;
          end
        end
      endcase

      if (!core_alive_seen) begin
        control_resend <= 1'b1;
      end else if (control_leave) begin
        control_resend <= 1'b0;
      end

      if (control_write) begin
        dirty <= 1'b1;
      end else if (control_leave) begin
        dirty <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (control_leave) begin
      held_enable <= control;
    end
  end

  logic control_take;

  assign control_take = control_request_seen && apb_alive_seen && !control_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_ack <= 1'b0;
      enable <= '0;
      enable_valid <= 1'b0;
    end else begin
      control_ack <= control_request_seen && (control_ack || control_take);
      if (control_take) begin
        enable <= held_enable;
        enable_valid <= 1'b1;
      end
    end
  end

  // status channel, core to APB side
  channel_state_t status_state;
  logic status_request;
  logic status_ack;
  logic status_request_seen;
  logic status_ack_seen;
  logic [HEADS-1:0] snapshot_holds;
  logic [15:0] snapshot_discarded;
  logic [15:0] snapshot_bad;

  sync_bit u_sync_status_request (
    .clk(pclk),
    .rst_n(presetn),
    .d(status_request),
    .q(status_request_seen)
  );

  sync_bit u_sync_status_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(status_ack_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_state <= CHANNEL_IDLE;
      status_request <= 1'b0;
    end else begin
      case (status_state)
        CHANNEL_IDLE: begin
          if (core_alive) begin
            status_state <= CHANNEL_LOAD;
          end
        end
        CHANNEL_LOAD: begin
          status_state <= CHANNEL_REQUEST;
          status_request <= 1'b1;
        end
        CHANNEL_REQUEST: begin
          if (status_ack_seen) begin
            status_state <= CHANNEL_RELEASE;
            status_request <= 1'b0;
          end
        end
        default: begin
          if (!status_ack_seen) begin
            status_state <= CHANNEL_IDLE;
          end
        end
      endcase
    end
  end

  // the snapshot loads only out of this side's reset: rst_n drops the request at once, and the APB side's
  // synchronizers may still hold it for two pclk edges; the first snapshot after rst_n is taken after it
  always_ff @(posedge clk) begin
    if (status_state == CHANNEL_IDLE && core_alive) begin
      snapshot_holds <= holds;
      snapshot_discarded <= discarded_count;
      snapshot_bad <= bad_count;
    end
  end

  logic status_take;

  assign status_take = status_request_seen && !status_ack && core_alive_seen;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      status_ack <= 1'b0;
      status_holds <= '0;
      status_discarded <= 16'd0;
      status_bad <= 16'd0;
    end else begin
      status_ack <= status_request_seen && (status_ack || core_alive_seen);
      if (!core_alive_seen) begin
        status_holds <= '0;
        status_discarded <= 16'd0;
        status_bad <= 16'd0;
      end else if (status_take) begin
        status_holds <= snapshot_holds;
        status_discarded <= snapshot_discarded;
        status_bad <= snapshot_bad;
      end
    end
  end

endmodule

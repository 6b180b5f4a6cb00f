module cfg_cdc (
  input  logic pclk,
  input  logic presetn,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // APB side
  input  trg_pkg::head_set_t staged_set [trg_pkg::HEADS],
  input  logic [trg_pkg::HEADS-1:0] commit,
  input  logic commit_window,
  input  logic [trg_pkg::HEADS-1:0] control,
  input  logic control_write,
  output logic [trg_pkg::HEADS-1:0] pending,
  output logic core_alive_seen,
  output logic [trg_pkg::HEADS-1:0] status_holds,
  output logic [15:0] status_discarded,
  output logic [15:0] status_bad,

  // core side
  output trg_pkg::head_set_t core_set [trg_pkg::HEADS],
  output logic [trg_pkg::HEADS-1:0] holds,
  output logic [trg_pkg::HEADS-1:0] enable,
  output logic enable_valid,
  input  logic [trg_pkg::HEADS-1:0] copy_busy,
  input  logic [15:0] discarded_count,
  input  logic [15:0] bad_count
);

  localparam int HEADS = trg_pkg::HEADS;
  localparam int CHANNELS = HEADS + 1;
  localparam int CONTROL = HEADS;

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

  // configuration channels, APB side
  channel_state_t state [CHANNELS];
  logic [CHANNELS-1:0] config_request;
  logic [CHANNELS-1:0] config_ack;
  logic [CHANNELS-1:0] ack_seen;
  logic [CHANNELS-1:0] request_seen;
  logic [CHANNELS-1:0] resend;
  logic [CHANNELS-1:0] leave_idle;
  logic [HEADS-1:0] has_set;
  logic dirty;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel_sync
    sync_bit u_sync_ack (
      .clk(pclk),
      .rst_n(presetn),
      .d(config_ack[c]),
      .q(ack_seen[c])
    );

    sync_bit u_sync_request (
      .clk(clk),
      .rst_n(rst_n),
      .d(config_request[c]),
      .q(request_seen[c])
    );
  end

  for (genvar h = 0; h < HEADS; h++) begin : g_head_start
    assign leave_idle[h] = state[h] == CHANNEL_IDLE
                           && (commit[h] || (resend[h] && core_alive_seen && !commit_window));
    assign pending[h] = state[h] != CHANNEL_IDLE;
  end

  assign leave_idle[CONTROL] = state[CONTROL] == CHANNEL_IDLE && (dirty || (resend[CONTROL] && core_alive_seen));

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      for (int c = 0; c < CHANNELS; c++) begin
        state[c] <= CHANNEL_IDLE;
      end
      config_request <= '0;
      resend <= '0;
      has_set <= '0;
      dirty <= 1'b1;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        case (state[c])
          CHANNEL_IDLE: begin
            if (leave_idle[c]) begin
              state[c] <= CHANNEL_LOAD;
            end
          end
          CHANNEL_LOAD: begin
            state[c] <= CHANNEL_REQUEST;
            config_request[c] <= 1'b1;
          end
          CHANNEL_REQUEST: begin
            if (ack_seen[c]) begin
              state[c] <= CHANNEL_RELEASE;
              config_request[c] <= 1'b0;
            end
          end
          default: begin
            if (!ack_seen[c]) begin
              state[c] <= CHANNEL_IDLE;
            end
          end
        endcase
      end

      // a core reset seen here sends every set again; the set wins over the clear
      for (int c = 0; c < CHANNELS; c++) begin
        if (!core_alive_seen) begin
          resend[c] <= (c == CONTROL) ? 1'b1 : (has_set[c % HEADS] || commit[c % HEADS]);
        end else if (leave_idle[c]) begin
          resend[c] <= 1'b0;
        end
      end

      has_set <= has_set | commit;

      if (control_write) begin
        dirty <= 1'b1;
      end else if (leave_idle[CONTROL]) begin
        dirty <= 1'b0;
      end
    end
  end

  // held data: no reset, written only when the channel leaves idle
  trg_pkg::head_set_t committed [HEADS];
  logic [HEADS-1:0] held_enable;

  for (genvar h = 0; h < HEADS; h++) begin : g_committed
    logic gated_pclk;

    clock_gate u_gate (
      .clk(pclk),
      .enable(commit[h]),
      .test_enable(scan_en),
      .gated_clk(gated_pclk)
    );

    trg_pkg::head_set_t value;

    always_ff @(posedge gated_pclk) begin
      value <= staged_set[h];
    end

    assign committed[h] = value;
  end

  always_ff @(posedge pclk) begin
    if (leave_idle[CONTROL]) begin
      held_enable <= control;
    end
  end

  // configuration channels, core side
  logic [CHANNELS-1:0] take;

  // a head's set is not replaced while the frame sequencer copies it, so the copy is never torn;
  // the request simply waits, and the acknowledge follows the take
  logic [CHANNELS-1:0] hold;

  assign hold = {1'b0, copy_busy};
  assign take = request_seen & ~config_ack & {CHANNELS{apb_alive_seen}} & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= '0;
      holds <= '0;
      enable <= '0;
      enable_valid <= 1'b0;
    end else begin
      config_ack <= request_seen & (config_ack | take);
      holds <= holds | take[HEADS-1:0];
      if (take[CONTROL]) begin
        enable <= held_enable;
        enable_valid <= 1'b1;
      end
    end
  end

  for (genvar h = 0; h < HEADS; h++) begin : g_core_set
    logic gated_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(take[h]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    trg_pkg::head_set_t value;

    always_ff @(posedge gated_clk) begin
      value <= committed[h];
    end

    assign core_set[h] = value;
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
          status_state <= CHANNEL_LOAD;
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

  always_ff @(posedge clk) begin
    if (status_state == CHANNEL_IDLE) begin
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

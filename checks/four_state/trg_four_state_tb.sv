`timescale 1ns/1ps
module trg_four_state_tb;

  // the specification's shortest reset, applied to both pins at once
  localparam real RESET_NS = 200.0;
  localparam int IDLE_CYCLES = 400;
  localparam int TAIL_CYCLES = 300;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic fill_req_ready;
  logic fill_rsp_valid;
  logic [63:0] fill_rsp_data;
  logic fill_rsp_last;
  logic pix_tready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  wire fill_req_valid;
  wire [12:0] fill_req_tile_x;
  wire [12:0] fill_req_tile_y;
  wire [2:0] fill_req_level;
  wire fill_rsp_ready;
  wire [63:0] pix_tdata;
  wire pix_tvalid;
  wire pix_tlast;
  wire pix_tuser;
  wire [2:0] pix_tdest;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [8:0] scan_out;

  trg dut (.*);

  always #4.6295 clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  // the self-test holds one reset pin inactive, and the check must then fail
  string hold_off;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  int unknown_samples = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int requests = 0;
  string first_unknown = "";

  task automatic note_unknown(input string name, input logic [8:0] value, input string domain);
    unknown_samples++;
    if (first_unknown == "")
      first_unknown = $sformatf("%s = %b at %0.3f ns", name, value, $realtime);
    if (unknown_samples <= 10)
      $display("unknown control output (%s domain): %s = %b at %0.3f ns", domain, name, value, $realtime);
  endtask

  // core outputs at both edges of clk, from the first edge after rst_n was asserted
  always @(clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(fill_req_valid))
        note_unknown("fill_req_valid", 9'(fill_req_valid), "clk");
      if ($isunknown(fill_rsp_ready))
        note_unknown("fill_rsp_ready", 9'(fill_rsp_ready), "clk");
      if ($isunknown(pix_tvalid))
        note_unknown("pix_tvalid", 9'(pix_tvalid), "clk");
      if ($isunknown(pix_tlast))
        note_unknown("pix_tlast", 9'(pix_tlast), "clk");
      if ($isunknown(pix_tuser))
        note_unknown("pix_tuser", 9'(pix_tuser), "clk");
      if ($isunknown(scan_out))
        note_unknown("scan_out", scan_out, "clk");
    end
  end

  always @(posedge clk) begin
    if (fill_req_valid === 1'b1 && fill_req_ready === 1'b1)
      requests++;
  end

  // APB outputs at both edges of pclk, from the first edge after presetn was asserted
  always @(pclk) begin
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown(apb_pready))
        note_unknown("apb_pready", 9'(apb_pready), "pclk");
      if ($isunknown(apb_pslverr))
        note_unknown("apb_pslverr", 9'(apb_pslverr), "pclk");
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 20) begin
      waits++;
      @(posedge pclk);
    end
    read_data = apb_prdata;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  // a 16 by 2 frame of head 0 at 32 pixels per post
  logic [31:0] head_words [12] = '{32'h0064_0000, 32'h00c8_0000, 32'h4000_0000, 32'h0000_0200,
                                  32'h0000_0bb8, 32'h0001_0008, 32'h0002_0010, 32'h01f4_03e8,
                                  32'h0000_fe0c, 32'h0000_fc18, 32'h0808_0410, 32'h0000_0003};

  initial begin
    logic [31:0] data;
    if (!$value$plusargs("hold_off=%s", hold_off))
      hold_off = "";

    // every input unknown until the resets are asserted
    rst_n = 1'bx;
    presetn = 1'bx;
    fill_req_ready = 1'bx;
    fill_rsp_valid = 1'bx;
    fill_rsp_data = 'x;
    fill_rsp_last = 1'bx;
    pix_tready = 1'bx;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_en = 1'bx;
    scan_mode = 1'bx;
    scan_in = 'x;

    #1.0;
    rst_n = (hold_off == "rst_n") ? 1'b1 : 1'b0;
    presetn = (hold_off == "presetn") ? 1'b1 : 1'b0;
    fill_req_ready = 1'b1;
    fill_rsp_valid = 1'b0;
    fill_rsp_data = '0;
    fill_rsp_last = 1'b0;
    pix_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    if (hold_off != "")
      $display("self-test: %s held inactive", hold_off);

    // reset has acted by the first edge of each clock after the pins fell
    fork
      begin
        @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        @(posedge pclk);
        apb_armed = 1'b1;
      end
    join
    #(RESET_NS - ($realtime - 1.0));
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // idle inputs
    repeat (IDLE_CYCLES) @(posedge clk);

    // register writes, a commit of head 0 and the enable
    for (int index = 0; index < 12; index++)
      apb_write(12'h100 + 12'(4 * index), head_words[index]);
    apb_write(12'h008, 32'h1);
    for (int poll = 0; poll < 40; poll++) begin
      apb_access(1'b0, 12'h008, 32'h0, data);
      if (data[0] === 1'b0)
        break;
    end
    apb_write(12'h000, 32'h1);
    apb_access(1'b0, 12'h004, 32'h0, data);
    $display("COMMIT done, STATUS reads %08x", data);
    repeat (TAIL_CYCLES) @(posedge clk);
    $display("%0d tile requests taken after the commit", requests);

    if (unknown_samples == 0 && core_samples > 0 && apb_samples > 0) begin
      $display("FOUR-STATE PASS: no control output unknown in %0d clk and %0d pclk edge samples after reset",
               core_samples, apb_samples);
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown control output samples, first %s", unknown_samples, first_unknown);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule

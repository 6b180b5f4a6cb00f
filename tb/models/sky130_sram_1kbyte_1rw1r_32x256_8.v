module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 8;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [NUM_WMASKS-1:0] wmask0;
  input [ADDR_WIDTH-1:0] addr0;
  input [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input clk1;
  input csb1;
  input [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg csb0_reg;
  reg web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  // inputs are sampled at the rising edge, and read data appear at the falling edge and are
  // unknown again from the next rising edge. each variable is assigned by one process, because
  // a variable that processes on both edges assign can be misordered by Verilator, which then
  // drops a read.
  reg rise0 = 1'b0;
  reg fall0 = 1'b0;
  reg rise1 = 1'b0;
  reg fall1 = 1'b0;
  reg [DATA_WIDTH-1:0] read0;
  reg [DATA_WIDTH-1:0] read1;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    rise0 <= !rise0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    rise1 <= !rise1;
  end

  // port 0 write with byte mask, or read
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg)
      read0 <= mem[addr0_reg];
    else
      read0 <= {DATA_WIDTH{1'bx}};
    fall0 <= rise0;
  end

  // a read of the word that port 0 writes in the same cycle is undefined
  always @(negedge clk1) begin
    if (!csb1_reg && !(!csb0_reg && !web0_reg && addr0_reg == addr1_reg))
      read1 <= mem[addr1_reg];
    else
      read1 <= {DATA_WIDTH{1'bx}};
    fall1 <= rise1;
  end

  assign dout0 = (fall0 == rise0) ? read0 : {DATA_WIDTH{1'bx}};
  assign dout1 = (fall1 == rise1) ? read1 : {DATA_WIDTH{1'bx}};

endmodule

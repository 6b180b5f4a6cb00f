module sky130_sram_2kbyte_1rw1r_32x512_8 (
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
  parameter ADDR_WIDTH = 9;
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
  output reg [DATA_WIDTH-1:0] dout0;
  input clk1;
  input csb1;
  input [ADDR_WIDTH-1:0] addr1;
  output reg [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg csb0_reg;
  reg web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  // Inputs are sampled at the rising edge and outputs are unknown until the falling edge.
  // One process drives each output at both edges, because Verilator can misorder an output
  // that a rising-edge and a falling-edge process both assign, and then drop a read.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg <= csb0;
      web0_reg <= web0;
      wmask0_reg <= wmask0;
      addr0_reg <= addr0;
      din0_reg <= din0;
      dout0 <= {DATA_WIDTH{1'bx}};
    end else begin
      // port 0 write with byte mask, or read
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
        dout0 <= mem[addr0_reg];
    end
  end

  // a read of the word that port 0 writes in the same cycle is undefined
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_reg <= csb1;
      addr1_reg <= addr1;
      dout1 <= {DATA_WIDTH{1'bx}};
    end else if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg)
        dout1 <= {DATA_WIDTH{1'bx}};
      else
        dout1 <= mem[addr1_reg];
    end
  end

endmodule

// Behavioural model of the 256x32 SRAM macro with one read-write port and one read port.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam READ_DELAY = 3;

  reg [31:0] mem [0:255];

  // PORT 0 INPUT REGISTERS
  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  // Writes and reads take place at the falling edge that follows the sampling edge.
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q][7:0]   <= din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8]  <= din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
    end
  end

  always @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0 <= #(READ_DELAY) mem[addr0_q];
    end
  end

  // PORT 1
  reg       csb1_q;
  reg [7:0] addr1_q;

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #(READ_DELAY) mem[addr1_q];
    end
  end

endmodule

// Wrapper of the 256x32 SRAM macro with one read-write port and one read port, each on its own gated clock.
module rrs_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [3:0]  port0_mask,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic        port1_closing,    // port 1 was selected in the last cycle
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  // PORT CLOCKS
  // Each port's clock pin pulses in the cycles in which the port is selected, and in reset. The
  // macro keeps the word line of its last access open while its clock stays low, so port 1,
  // which only reads, also gets the pulse after each read, which samples it deselected and
  // closes the row before port 0 can write into it. Port 0 is the only writer and needs none.
  logic port0_clk;
  logic port1_clk;

  rrs_clock_gate port0_gate (
    .clk      (clk),
    .enable   (port0_enable || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(port0_clk)
  );

  rrs_clock_gate port1_gate (
    .clk      (clk),
    .enable   (port1_enable || port1_closing || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(port1_clk)
  );

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 memory (
    .clk0  (port0_clk),
    .csb0  (!port0_enable),
    .web0  (!port0_write),
    .wmask0(port0_mask),
    .addr0 (port0_address),
    .din0  (port0_write_data),
    .dout0 (port0_read_data),
    .clk1  (port1_clk),
    .csb1  (!port1_enable),
    .addr1 (port1_address),
    .dout1 (port1_read_data)
  );

endmodule

// Integrated clock gate with a scan test enable.
module rrs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_2 u_gate (
    .CLK (clk),
    .GATE(enable),
    .SCE (scan_en),
    .GCLK(gated_clk)
  );

endmodule

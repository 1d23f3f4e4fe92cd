// Launch flops, port drivers and forwarded clock of the request port.
module rrs_tx_launch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fclk_rst_n,
  input  logic [11:0] lane_next,
  input  logic        frame_next,
  output logic [11:0] tx_data,
  output logic        tx_frame,
  output logic        tx_fclk
);

  // Every lane and tx_fclk leave through the same port buffer cell from one clock leaf. tx_fclk
  // is core_clk inverted by a gate on that leaf and trails the lanes by a delay stage in place of
  // their flop's clock-to-output, so each of its edges takes one fixed path. The gate and the
  // stage are sized so that the lanes keep equal setup and hold slack against tx_fclk at the slow
  // corner, in the middle of the window that the 0.35 ns setup and 0.05 ns hold uncertainty leave
  // inside +-0.4 ns: the gate's smallest size adds the 27 ps that the larger one left short.

  // DATA LANES
  logic [11:0] lane_q;

  for (genvar k = 0; k < 12; k++) begin : lane
    sky130_fd_sc_hd__dfrtp_1 flop (
      .CLK    (clk),
      .D      (lane_next[k]),
      .RESET_B(rst_n),
      .Q      (lane_q[k])
    );

    sky130_fd_sc_hd__clkbuf_2 port (
      .A(lane_q[k]),
      .X(tx_data[k])
    );
  end

  // FRAME LANE
  logic frame_q;

  sky130_fd_sc_hd__dfrtp_1 frame_flop (
    .CLK    (clk),
    .D      (frame_next),
    .RESET_B(rst_n),
    .Q      (frame_q)
  );

  sky130_fd_sc_hd__clkbuf_2 frame_port (
    .A(frame_q),
    .X(tx_frame)
  );

  // FORWARDED CLOCK
  // The gate holds tx_fclk low in reset. Its enable is the synchronized core reset in every mode,
  // released just after a rising edge while core_clk holds the gate's output low, so the first
  // edge out is a rising one; the constraints time the release against both edges of core_clk at
  // the gate.
  logic fclk_gated;
  logic fclk_stage;
  logic fclk_delayed;

  sky130_fd_sc_hd__nor2b_1 fclk_gate (
    .A  (clk),
    .B_N(fclk_rst_n),
    .Y  (fclk_gated)
  );

  sky130_fd_sc_hd__clkdlybuf4s18_2 fclk_delay (
    .A(fclk_gated),
    .X(fclk_stage)
  );

  sky130_fd_sc_hd__dlygate4sd1_1 fclk_trim (
    .A(fclk_stage),
    .X(fclk_delayed)
  );

  sky130_fd_sc_hd__clkbuf_2 fclk_port (
    .A(fclk_delayed),
    .X(tx_fclk)
  );

endmodule

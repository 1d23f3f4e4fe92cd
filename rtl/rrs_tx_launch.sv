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

  // Every lane and tx_fclk leave through the same port buffer cell from one clock leaf. tx_fclk is
  // core_clk inverted and gated on that leaf, and trails the lanes by a delay stage in place of
  // their flop's clock-to-output. Each cell on its path is a clock cell whose rise and fall delays
  // match, so tx_fclk keeps the duty cycle of core_clk and both of its edges sit alike against the
  // lanes. The delay cell and the stage buffer set the lanes in the window with the sign-off's
  // setup and hold slack as the bound.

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
  // The clock gate holds tx_fclk low in reset. Its enable is the synchronized core reset in every
  // mode, and its latch takes the enable only while core_clk is high, so the first edge out is a
  // rising one and a reset never cuts a high phase short.
  logic fclk_inverted;
  logic fclk_gated;
  logic fclk_delayed;
  logic fclk_staged;

  sky130_fd_sc_hd__clkinv_2 fclk_invert (
    .A(clk),
    .Y(fclk_inverted)
  );

  sky130_fd_sc_hd__dlclkp_2 fclk_gate (
    .CLK (fclk_inverted),
    .GATE(fclk_rst_n),
    .GCLK(fclk_gated)
  );

  sky130_fd_sc_hd__clkdlybuf4s18_1 fclk_delay (
    .A(fclk_gated),
    .X(fclk_delayed)
  );

  sky130_fd_sc_hd__clkbuf_1 fclk_stage (
    .A(fclk_delayed),
    .X(fclk_staged)
  );

  sky130_fd_sc_hd__clkbuf_2 fclk_port (
    .A(fclk_staged),
    .X(tx_fclk)
  );

endmodule

// Launch flops and output gates of the request lanes and their forwarded clock.
module rrs_tx_launch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] lane_next,
  input  logic        frame_next,
  output logic [11:0] tx_data,
  output logic        tx_frame,
  output logic        tx_fclk
);

  // Every lane, the frame and the forwarded clock leave through the same flop cell and the same
  // XOR cell, so the lanes track the falling edge of tx_fclk over corners. The XOR of a data lane
  // has its other input tied low and serves only to match that delay.
  logic tie_low;

  sky130_fd_sc_hd__conb_1 tie (
    .HI(),
    .LO(tie_low)
  );

  // DATA LANES
  logic [11:0] lane_q;

  for (genvar k = 0; k < 12; k++) begin : lane
    sky130_fd_sc_hd__dfrtp_1 flop (
      .CLK    (clk),
      .D      (lane_next[k]),
      .RESET_B(rst_n),
      .Q      (lane_q[k])
    );

    sky130_fd_sc_hd__xor2_2 gate (
      .A(lane_q[k]),
      .B(tie_low),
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

  sky130_fd_sc_hd__xor2_2 frame_gate (
    .A(frame_q),
    .B(tie_low),
    .X(tx_frame)
  );

  // FORWARDED CLOCK
  // The rising toggle makes tx_fclk fall at the core rising edge and the falling toggle makes it
  // rise at the core falling edge. The falling toggle loads the inverse of the rising one instead
  // of its own, so the polarity is right after one falling edge whatever reset or scan left behind.
  logic clk_n;
  logic rise_q;
  logic rise_n;
  logic fall_q;

  assign rise_n = ~rise_q;

  sky130_fd_sc_hd__clkinv_2 fall_clock (
    .A(clk),
    .Y(clk_n)
  );

  sky130_fd_sc_hd__dfrtp_1 rise_toggle (
    .CLK    (clk),
    .D      (rise_n),
    .RESET_B(rst_n),
    .Q      (rise_q)
  );

  sky130_fd_sc_hd__dfrtp_1 fall_toggle (
    .CLK    (clk_n),
    .D      (rise_n),
    .RESET_B(rst_n),
    .Q      (fall_q)
  );

  sky130_fd_sc_hd__xor2_2 fclk_gate (
    .A(rise_q),
    .B(fall_q),
    .X(tx_fclk)
  );

endmodule

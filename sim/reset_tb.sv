// Four-state reset test of the final netlist: every control output is known once the resets have acted.
`timescale 1ns/1ps
module reset_tb;

  localparam real CORE_HALF = 12.475 / 2.0;
  localparam real RX_HALF   = 12.475 / 2.0;
  localparam real RING_HALF = 25.0;
  localparam real RESET_NS  = 250.0;     // the specification's minimum of 200 ns, with margin
  localparam real SETTLE_NS = 500.0;     // synchronizers of every domain, slowest clock first
  localparam real CHECK_NS  = 3000.0;

  logic        core_clk = 1'b0;
  logic        rx_fclk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        acc_valid = 1'b0;
  logic [23:0] acc_data = '0;
  logic        rx_frame = 1'b0;
  logic [11:0] rx_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;

  wire         acc_ready;
  wire         throttle;
  wire         tx_fclk;
  wire         tx_frame;
  wire  [11:0] tx_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [9:0]  scan_out;

  rrs dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .rx_fclk(rx_fclk), .rx_rst_n(rx_rst_n),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .acc_valid(acc_valid), .acc_data(acc_data), .acc_ready(acc_ready), .throttle(throttle),
    .rx_frame(rx_frame), .rx_data(rx_data),
    .tx_fclk(tx_fclk), .tx_frame(tx_frame), .tx_data(tx_data),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CLOCKS
  // rx_fclk runs at a third of a period from core_clk, since its phase is free.
  always #(CORE_HALF) core_clk = !core_clk;
  initial begin
    #(CORE_HALF * 2.0 / 3.0);
    forever #(RX_HALF) rx_fclk = !rx_fclk;
  end
  always #(RING_HALF) ring_clk = !ring_clk;

  // CONTROL OUTPUTS
  function automatic int unknown_outputs();
    int count;
    count = 0;
    if ($isunknown(acc_ready)) count++;
    if ($isunknown(throttle)) count++;
    if ($isunknown(tx_frame)) count++;
    if ($isunknown(tx_data)) count++;
    if ($isunknown(tx_fclk)) count++;
    if ($isunknown(ring_out_valid)) count++;
    return count;
  endfunction

  int checks = 0;
  int failures = 0;

  task automatic check_outputs(string when);
    checks++;
    if (unknown_outputs() != 0) begin
      failures++;
      if (failures <= 10) begin
        $display("FAIL %s t=%0t: acc_ready=%b throttle=%b tx_frame=%b tx_data=%b tx_fclk=%b ring_out_valid=%b",
                 when, $time, acc_ready, throttle, tx_frame, tx_data, tx_fclk, ring_out_valid);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(SETTLE_NS);
    fork
      forever @(negedge core_clk) check_outputs("core");
      forever @(negedge ring_clk) check_outputs("ring");
    join_none
    #(CHECK_NS);
    $display("reset: %0d checks of the six control outputs after %0.0f ns of reset and %0.0f ns to settle, %0d with an unknown value",
             checks, RESET_NS, SETTLE_NS, failures);
    if (checks == 0 || failures != 0) begin
      $error("control outputs unknown after reset");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule

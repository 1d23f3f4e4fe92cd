// Scan shift test of the final netlist: a random stream passes every chain with its traced length.
`timescale 1ns/1ps
module scan_tb;

  `include "scan_chains.svh"

  localparam real HALF = 25.0;            // shift mode runs every clock at 20 MHz
  localparam int  PATTERN = 256;

  logic        clk = 1'b0;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;
  wire         acc_ready;
  wire         throttle;
  wire         tx_fclk;
  wire         tx_frame;
  wire  [11:0] tx_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  // Resets stay released: in shift mode each synchronized reset follows its pin.
  rrs dut (
    .core_clk(clk), .core_rst_n(1'b1), .rx_fclk(clk), .rx_rst_n(1'b1),
    .ring_clk(clk), .ring_rst_n(1'b1),
    .acc_valid(1'b0), .acc_data(24'h0), .acc_ready(acc_ready), .throttle(throttle),
    .rx_frame(1'b0), .rx_data(12'h0),
    .tx_fclk(tx_fclk), .tx_frame(tx_frame), .tx_data(tx_data),
    .ring_in_valid(1'b0), .ring_in_data(8'h0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(HALF) clk = !clk;

  // STREAM
  // Each cycle the chain outputs are read and the next bits are put on the
  // scan inputs, both late in the cycle. A bit put on in cycle n is read back
  // in cycle n plus the chain's length, whether the chain begins with
  // falling-edge flops or not.
  int longest;
  int cycles;
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    cycles = longest + PATTERN + 4;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(HALF * 1.8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      #(HALF * 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(0, 1);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end
    check_chains();
    $finish;
  end

  // The read at cycle c holds the bit sent at cycle c - lag.
  task automatic check_chains();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      int errors;
      int unknown;
      lag = CHAIN_LENGTH[chain];
      errors = 0;
      unknown = 0;
      for (int cycle = lag; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[chain][cycle - lag] ^ CHAIN_INVERTS[chain];
        if ($isunknown(seen[chain][cycle])) unknown++;
        else if (seen[chain][cycle] !== expected) errors++;
      end
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown",
               chain, CHAIN_LENGTH[chain], cycles - lag, errors, unknown);
      if (errors != 0 || unknown != 0) begin
        failed++;
        report_lag(chain, lag);
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains do not shift", failed, CHAINS);
    end else begin
      $display("PASS");
    end
  endtask

  // A chain that fails is tried at nearby lags, to tell a wrong length from a broken chain.
  task automatic report_lag(int chain, int lag);
    for (int other = lag - 4; other <= lag + 4; other++) begin
      int errors;
      errors = 0;
      for (int cycle = lag + 5; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - other] ^ CHAIN_INVERTS[chain])) errors++;
      end
      if (errors == 0) begin
        $display("chain %0d: shifts cleanly with a lag of %0d cycles, not %0d", chain, other, lag);
      end
    end
  endtask

endmodule

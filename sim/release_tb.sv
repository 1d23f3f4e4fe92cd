// Timed test of the final netlist: tx_fclk leaves and enters every core reset with whole high phases.
`timescale 1ns/100fs
`include "release_probes.svh"
module release_tb;

  localparam real CORE_PERIOD = 12.475;
  localparam real CORE_HALF   = CORE_PERIOD / 2.0;
  localparam real RX_HALF     = 12.475 / 2.0;
  localparam real RING_HALF   = 25.0;
  localparam real SETTLE_NS   = 50.0;    // clocks held after power-up
  localparam real RESET_NS    = 250.0;   // the specification's minimum of 200 ns, with margin
  localparam real RUN_NS      = 400.0;   // holds the steady pulse and the end of the ring side's clear
  localparam int  PULSES      = 8;       // judged pulses after each release
  localparam int  REFERENCE   = 16;      // pulse that gives the steady width and delay
  localparam int  SPREAD      = 8;       // releases spread over the period, the first at the rising edge
  localparam real SWEEP_FROM  = -0.2;    // releases around the synchronizer's recovery window
  localparam real SWEEP_TO    = 1.0;
  localparam real SWEEP_STEP  = 0.05;

  // The lanes sit 0.10 to 0.25 ns before the falling edge of tx_fclk, and the lane report holds
  // them within 0.30 ns of half a period before its rising edge, so a high phase may be at most
  // 0.05 ns shorter than half a period. The same bound is kept for a longer phase. Each edge takes
  // the same arcs in every cycle of a timed run, so a pulse more than REPEAT_TOLERANCE off the
  // steady one was cut. That covers the cells' rounding to 1 ps.
  localparam real WIDTH_TOLERANCE  = 0.05;
  localparam real REPEAT_TOLERANCE = 0.005;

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
  // The clocks start SETTLE_NS after the power-up resets. Every register starts unknown, and the
  // core reset settles the last data pin through the set and clear arcs 19.4 ns after the pin
  // (static timing at the slow corner). An earlier edge only moves unknown values into registers
  // without reset, so its timing checks tell nothing of silicon. Each reset then lasts RESET_NS
  // with every clock running. core_clk rises SETTLE_NS after odd multiples of half its period,
  // rx_fclk a third of a period later.
  initial begin
    #(SETTLE_NS);
    forever #(CORE_HALF) core_clk = !core_clk;
  end
  initial begin
    #(SETTLE_NS + CORE_HALF / 3.0);
    forever #(RX_HALF) rx_fclk = !rx_fclk;
  end
  initial begin
    #(SETTLE_NS);
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // PROBES
  // The clock gate's pins after their wires, and the first synchronizer flop of the core reset.
  wire gate_clock  = dut.\u_req_tx.launch.fclk_gate .CLK;
  wire gate_enable = dut.\u_req_tx.launch.fclk_gate .GATE;
  wire stage1_clock = `CORE_STAGE1_CLK;
  wire stage1_reset = `CORE_STAGE1_RESET;

  // EDGES
  realtime pin_rise[$], pin_fall[$];
  realtime clock_rise[$], clock_fall[$];    // core_clk at the gate
  realtime enable_rise[$], enable_fall[$];
  realtime fclk_rise[$], fclk_fall[$];
  realtime stage1_clock_rise[$], stage1_reset_rise[$];
  int      enable_unknown = 0;
  int      fclk_unknown = 0;
  realtime fclk_unknown_at = 0.0;

  always @(posedge core_clk) pin_rise.push_back($realtime);
  always @(negedge core_clk) pin_fall.push_back($realtime);

  // The gate's clock is core_clk inverted, so its falling edge is a rising edge of core_clk.
  always @(gate_clock) begin
    if (gate_clock === 1'b0) clock_rise.push_back($realtime);
    if (gate_clock === 1'b1) clock_fall.push_back($realtime);
  end

  always @(gate_enable) begin
    if (gate_enable === 1'b1) enable_rise.push_back($realtime);
    else if (gate_enable === 1'b0) enable_fall.push_back($realtime);
    else if (enable_fall.size() > 0) enable_unknown++;
  end

  always @(tx_fclk) begin
    if (tx_fclk === 1'b1) fclk_rise.push_back($realtime);
    else if (tx_fclk === 1'b0) fclk_fall.push_back($realtime);
    else if (enable_fall.size() > 0) begin
      if (fclk_unknown == 0) fclk_unknown_at = $realtime;
      fclk_unknown++;
    end
  end

  always @(posedge stage1_clock) stage1_clock_rise.push_back($realtime);
  always @(posedge stage1_reset) stage1_reset_rise.push_back($realtime);

  // SEARCH
  // First edge after a time, last edge at or before it, and edges in between. None gives -1.
  function automatic realtime first_after(ref realtime edges[$], input realtime at);
    foreach (edges[k]) begin
      if (edges[k] > at) return edges[k];
    end
    return -1.0;
  endfunction

  function automatic realtime last_until(ref realtime edges[$], input realtime at);
    realtime found = -1.0;
    foreach (edges[k]) begin
      if (edges[k] <= at) found = edges[k];
    end
    return found;
  endfunction

  function automatic int count_between(ref realtime edges[$], input realtime from, input realtime to);
    int count = 0;
    foreach (edges[k]) begin
      if (edges[k] > from && edges[k] <= to) count++;
    end
    return count;
  endfunction

  // SEQUENCE
  // Each release follows a reset of RESET_NS and runs for RUN_NS before the next assertion.
  realtime release_at[$], release_phase[$], assert_at[$], assert_phase[$];
  int      releases = 0;
  real     window_phase = 0.0;

  task automatic release_after(real phase);
    @(posedge core_clk);
    if (phase > 0.0) #(phase);
    core_rst_n = 1'b1;
    release_at.push_back($realtime);
    release_phase.push_back(phase);
    #(RUN_NS);
  endtask

  task automatic assert_after(real phase);
    @(posedge core_clk);
    if (phase > 0.0) #(phase);
    core_rst_n = 1'b0;
    assert_at.push_back($realtime);
    assert_phase.push_back(phase);
    #(RESET_NS);
  endtask

  // Assertions land on every sixteenth of the period in turn, in both phases of core_clk.
  function automatic real assertion_phase(int index);
    return CORE_PERIOD * real'((5 * index + 1) % 16) / 16.0;
  endfunction

  // The phase at the pin that brings the release to the first synchronizer flop together with
  // the clock, measured on the first release.
  function automatic real stage1_phase();
    realtime reset_at = first_after(stage1_reset_rise, release_at[0]);
    realtime clock_at = first_after(stage1_clock_rise, release_at[0]);
    real insertion = clock_at - last_until(pin_rise, clock_at);
    real reset_delay = reset_at - release_at[0];
    real phase = insertion - reset_delay;
    if (reset_at < 0.0 || clock_at < 0.0) begin
      failures++;
      $display("stage1: FAIL the first synchronizer flop sees no release or no clock");
      return 0.0;
    end
    while (phase < 0.0) phase += CORE_PERIOD;
    while (phase >= CORE_PERIOD) phase -= CORE_PERIOD;
    $display("stage1: reset %0.3f ns after the pin, clock %0.3f ns after the pin, release together at phase %0.3f ns",
             reset_delay, insertion, phase);
    return phase;
  endfunction

  initial begin
    #(SETTLE_NS + RESET_NS);
    rx_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    for (int k = 0; k < SPREAD; k++) begin
      release_after(CORE_PERIOD * k / SPREAD);
      assert_after(assertion_phase(releases));
      releases++;
    end

    window_phase = stage1_phase();
    for (real offset = SWEEP_FROM; offset <= SWEEP_TO + 1e-6; offset += SWEEP_STEP) begin
      real phase = window_phase + offset;
      while (phase < 0.0) phase += CORE_PERIOD;
      while (phase >= CORE_PERIOD) phase -= CORE_PERIOD;
      release_after(phase);
      assert_after(assertion_phase(releases));
      releases++;
    end

    report();
    $finish;
  end

  // CHECKS
  int  failures = 0;
  real steady_widths[int];    // per release
  real fall_delays[int];      // core_clk rising at the gate to tx_fclk falling

  task automatic fail(int index, string what);
    failures++;
    $display("release %0d: FAIL %s", index, what);
  endtask

  task automatic judge_release(int index);
    realtime released = release_at[index];
    realtime asserted = index == 0 ? 0.0 : assert_at[index - 1];
    realtime ends = assert_at[index];
    realtime held, enabled, launch_rise, launch_fall, next_fall, first, pin_edge, pin_fall_at, quiet;
    realtime rises[$], falls[$];
    real steady_width, steady_delay, fall_delay, width, lowest, highest, period, pin_delay;
    int launch_edge, errors_before;
    string verdict, phase_at_gate;

    errors_before = failures;

    // Enable low in reset and rising once after the release.
    held = first_after(enable_fall, asserted);
    enabled = first_after(enable_rise, released);
    if (held < 0.0 || held > released || enabled < 0.0 || enabled > ends) begin
      fail(index, "the gate's enable does not fall in reset and rise after the release");
      return;
    end
    if (count_between(enable_rise, held, released) != 0 || count_between(enable_fall, enabled, ends) != 0
        || count_between(enable_rise, enabled, ends) != 0) begin
      fail(index, "the gate's enable toggles more than once");
    end

    // Enable rises while core_clk is high at the gate.
    launch_rise = last_until(clock_rise, enabled);
    launch_fall = last_until(clock_fall, enabled);
    next_fall = first_after(clock_fall, enabled);
    if (launch_rise < 0.0 || next_fall < 0.0) begin
      fail(index, "core_clk does not toggle at the gate");
      return;
    end
    if (launch_fall > launch_rise) begin
      fail(index, $sformatf("the gate's enable rises at %0.3f ns, %0.3f ns after core_clk falls at the gate",
                            enabled, enabled - launch_fall));
      phase_at_gate = $sformatf("%0.3f ns after core_clk falls at the gate", enabled - launch_fall);
    end else begin
      phase_at_gate = $sformatf("%0.3f ns after core_clk rises and %0.3f ns before it falls at the gate",
                                enabled - launch_rise, next_fall - enabled);
    end

    // Steady pulses, long after the release.
    foreach (fclk_rise[k]) begin
      if (fclk_rise[k] > enabled && fclk_rise[k] < ends) rises.push_back(fclk_rise[k]);
    end
    foreach (rises[k]) falls.push_back(first_after(fclk_fall, rises[k]));
    if (rises.size() <= REFERENCE) begin
      fail(index, $sformatf("only %0d tx_fclk pulses after the release", rises.size()));
      return;
    end
    steady_width = falls[REFERENCE] - rises[REFERENCE];
    steady_delay = rises[REFERENCE] - last_until(clock_fall, rises[REFERENCE]);
    fall_delay = falls[REFERENCE] - last_until(clock_rise, falls[REFERENCE]);
    steady_widths[index] = steady_width;
    fall_delays[index] = fall_delay;

    // tx_fclk low from the end of the pulse that the reset finds at the gate up to the release.
    // At power-up tx_fclk leaves its unknown start with one falling edge.
    quiet = index == 0 ? 0.0 : first_after(clock_rise, held) + fall_delay + REPEAT_TOLERANCE;
    if (count_between(fclk_rise, quiet, enabled) != 0 || count_between(fclk_fall, quiet, enabled) > (index == 0 ? 1 : 0)
        || last_until(fclk_rise, quiet) > last_until(fclk_fall, quiet)) begin
      fail(index, $sformatf("tx_fclk is not low throughout the reset (%0.3f to %0.3f ns)", quiet, enabled));
    end

    // First rise after a falling edge of core_clk at the gate, with the steady delay.
    first = rises[0];
    if (last_until(clock_fall, first) <= enabled) begin
      fail(index, $sformatf("tx_fclk's first rise at %0.3f ns follows the enable, not a falling edge of core_clk", first));
    end else if (first - last_until(clock_fall, first) > steady_delay + REPEAT_TOLERANCE
                 || first - last_until(clock_fall, first) < steady_delay - REPEAT_TOLERANCE) begin
      fail(index, $sformatf("tx_fclk's first rise comes %0.3f ns after core_clk falls at the gate, steady %0.3f ns",
                            first - last_until(clock_fall, first), steady_delay));
    end
    pin_fall_at = last_until(pin_fall, first);
    pin_delay = first - pin_fall_at;

    // Full phases in the first pulse and the following ones.
    lowest = 1e9;
    highest = 0.0;
    for (int k = 0; k < PULSES; k++) begin
      width = falls[k] - rises[k];
      period = rises[k + 1] - rises[k];
      if (width < lowest) lowest = width;
      if (width > highest) highest = width;
      if (width < CORE_HALF - WIDTH_TOLERANCE || width > CORE_HALF + WIDTH_TOLERANCE) begin
        fail(index, $sformatf("pulse %0d of tx_fclk is %0.3f ns wide, outside %0.3f +- %0.3f ns",
                              k + 1, width, CORE_HALF, WIDTH_TOLERANCE));
      end
      if (width < steady_width - REPEAT_TOLERANCE || width > steady_width + REPEAT_TOLERANCE) begin
        fail(index, $sformatf("pulse %0d of tx_fclk is %0.3f ns wide, steady %0.3f ns", k + 1, width, steady_width));
      end
      if (period < CORE_PERIOD - REPEAT_TOLERANCE || period > CORE_PERIOD + REPEAT_TOLERANCE) begin
        fail(index, $sformatf("tx_fclk's rising edges %0d and %0d are %0.3f ns apart", k + 1, k + 2, period));
      end
    end

    // Rising edge of the pin that launched the enable, counted from the release. The clock reaches
    // the gate within a period, so it is the last edge at the pin before core_clk rose at the gate.
    pin_edge = last_until(pin_rise, launch_rise);
    launch_edge = count_between(pin_rise, released, pin_edge);

    verdict = failures == errors_before ? "PASS" : "FAIL";
    $display("%s%s%s", $sformatf("release %0d at %0.3f ns, %0.3f ns after a rising edge: enable from edge %0d, ",
                                 index, released, release_phase[index], launch_edge),
             {phase_at_gate, ", "},
             $sformatf("first rise %0.3f ns after core_clk falls at the pin, pulses %0.3f to %0.3f ns (steady %0.3f), %s",
                       pin_delay, lowest, highest, steady_width, verdict));
  endtask

  // The gate's latch holds the enable while tx_fclk is high at the gate, so the pulse that an
  // assertion finds there must run to its end.
  task automatic judge_assertion(int index);
    realtime asserted = assert_at[index];
    realtime held = first_after(enable_fall, asserted);
    realtime ends, last_rise, last_fall;
    real width;
    string verdict = "PASS";
    string begun = "";

    if (held < 0.0 || !steady_widths.exists(index)) begin
      failures++;
      $display("assertion %0d: FAIL the gate's enable shows no edge after the assertion, or no steady pulse before it", index);
      return;
    end
    ends = first_after(clock_rise, held) + fall_delays[index] + REPEAT_TOLERANCE;
    last_rise = last_until(fclk_rise, ends);
    last_fall = first_after(fclk_fall, last_rise);
    if (last_rise < 0.0 || last_fall < 0.0 || last_fall > ends) begin
      failures++;
      $display("assertion %0d: FAIL tx_fclk shows no whole last pulse before %0.3f ns", index, ends);
      return;
    end
    width = last_fall - last_rise;
    if (width < steady_widths[index] - REPEAT_TOLERANCE || width > steady_widths[index] + REPEAT_TOLERANCE) begin
      failures++;
      verdict = "FAIL";
      $display("assertion %0d: FAIL the last pulse of tx_fclk is %0.3f ns wide, steady %0.3f ns",
               index, width, steady_widths[index]);
    end
    if (last_rise > asserted) begin
      begun = ", begun after the pin fell";
    end
    $display("assertion %0d at %0.3f ns, %0.3f ns after a rising edge: enable falls %0.3f ns later at the gate, last pulse %0.3f ns (steady %0.3f)%s, %s",
             index, asserted, assert_phase[index], held - asserted, width, steady_widths[index], begun, verdict);
  endtask

  task automatic report();
    for (int k = 0; k < releases; k++) begin
      judge_release(k);
      judge_assertion(k);
    end
    if (enable_unknown != 0 || fclk_unknown != 0) begin
      failures++;
      $display("unknown: FAIL the gate's enable %0d times and tx_fclk %0d times unknown after the first reset, first at %0.3f ns",
               enable_unknown, fclk_unknown, fclk_unknown_at);
    end
    $display("releases: %0d, tolerance %0.3f ns around %0.4f ns and %0.3f ns against the steady pulse, %0d failures",
             releases, WIDTH_TOLERANCE, CORE_HALF, REPEAT_TOLERANCE, failures);
    if (releases == 0 || failures != 0) begin
      $error("tx_fclk release check failed");
    end else begin
      $display("PASS");
    end
  endtask

endmodule

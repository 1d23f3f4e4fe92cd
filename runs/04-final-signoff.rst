Final sign-off
==============

A clean clone of commit 212d16f was rebuilt from its committed files
(``make handoff``: synthesis to GDS and the hand-off views) and signed off
with ``signoff run signoff/rrs.toml --record``, which wrote
``runs/signoff.csv``. The project's own checks followed
(``make signoff-checks``).

Verdict: SIGNOFF FAIL, 26 checks passed and 3 failed. Their items stand in
``signoff/pending``, so the run is OPEN against that list. The design is not
signed off.

.. code-block:: text

   PASS  bench        15 of 15     PASS  gatesim     20 of 20
   PASS  coverage     3 of 3       PASS  mutants     2 of 2
   PASS  equiv        6 of 6       PASS  rtl         7 of 7
   PASS  crossings    7 of 7       PASS  structure   6 of 6
   PASS  routing      6 of 6       PASS  antenna     1 of 1
   PASS  drc          3 of 3       PASS  lvs         11 of 11
   PASS  ir           2 of 2       PASS  power       5 of 5
   FAIL  slack        41 of 45
           fail output_setup/func/ss_100C_1v60: -0.50034 ns, u_req_tx.launch.lane[4].flop/Q to tx_data[4]
           fail output_hold/func/ss_100C_1v60: -0.32684 ns, u_req_tx.launch.lane[9].flop/Q to tx_data[9]
   FAIL  clocks       18 of 22
           fail port_skew/func/ss_100C_1v60/rx_fclk: 1.2688 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 170.71 ps (at most 150); 1905 of 9960 pins over
   FAIL  electrical   18 of 19
           fail port_buffers: 13 ports meet logic with no buffer or pad between: tx_data[0], ...

Against the first whole sign-off (commit 7881e1d):

.. list-table::
   :header-rows: 1

   * - figure
     - first
     - final
   * - checks failed
     - 8
     - 3
   * - request-lane setup slack, ss
     - -0.673 ns
     - -0.500 ns
   * - request-lane hold slack, ss
     - -0.147 ns
     - -0.327 ns
   * - rx_fclk port skew, ss
     - 1.39 ns
     - 1.27 ns
   * - clock-pin slew, tt
     - 163 ps
     - 171 ps
   * - mutants caught
     - 76.7 %
     - 86.7 %
   * - power on the workload
     - 85.2 mW
     - 84.4 mW

The fixes between the two runs were the crossing schemes, the fill layers
of the GDS, the tests for surviving mutants and a buffer between the
``tx_fclk`` XOR and its pin, which moved the lanes' window to the early
side: setup improved and hold worsened, so the spread of the launch arcs,
not their centre, limits it.

The project's own checks all passed:

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - core_clk skew, every sink with the SRAM clock pins, ss with OCV
     - 0.6 ns
     - 0.463 ns
   * - core_clk insertion delay
     - 3.5 ns
     - 3.169 ns
   * - rx_fclk spread over the 26 capture flops
     - 0.3 ns
     - 0.204 ns
   * - busy-return lanes, data delay less clock insertion
     - 0.3 ns
     - -0.129 to +0.081 ns (ss), -0.061 to +0.002 ns (ff)
   * - request lanes, offset from half a period before tx_fclk rises
     - 0.4 ns
     - -0.208 to +0.252 ns (ss), -0.044 to +0.101 ns (ff)
   * - clock-pin slew on the tree, every corner and mode
     - 0.75 ns
     - 0.433 ns worst (ss)
   * - utilization over the L
     - 46 % at the start
     - 46.5 % at the start, 48.2 % routed
   * - scan shift through every chain
     - all chains
     - 10 chains, 9,930 flops, no wrong or unknown bit
   * - four-state reset simulation
     - no unknown control output
     - 0 unknown in 299 checks

The per-lane figures are measured at the pins without the setup
uncertainty. The sign-off applies the specification's 0.35 ns of setup
uncertainty between ``tx_fclk`` and the flops that launch both it and the
lanes, which leaves a window of -0.35 to +0.05 ns. The sign-off's own
``clock_skew_ns`` figure (1.36 ns) counts the rx_fclk port registers
against their domain's mean and is not the core_clk skew of the table.

Outline: die 2,349.2 x 2,186.9 um, L core 4.42 mm2 (the box less the notch
of 939.8 x 766.5 um). Global routing ended with one track of overflow on
one gcell edge, which detailed routing closed with no violation. Fixes
that landed after this run (the rx fence with a buffer stage on the clock
and every lane, commits 74bcd2c and 20d7174) are not signed off.

Baseline sign-off at RTL freeze
===============================

A clean clone of commit 989612a, the head after the rx fence rework with the
outline goal taken into the limits, was rebuilt from its committed files and
signed off with ``make signoff`` (synthesis to GDS, the hand-off views, the
whole sign-off and the project's own checks). The run took 69 minutes.

Verdict: SIGNOFF FAIL, 26 checks passed and 3 failed. The request lanes
failed slack at every corner. Electrical and clocks failed only on rows of
``signoff/pending`` under which nothing fails any more (port buffers, rx_fclk
port skew and the typical clock slew), which the fixes after commit 212d16f
had closed.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/port_buffers: nothing fails under the pending row
   FAIL  slack        40 of 45 items passed
           fail output_setup/func/ss_100C_1v60: -0.64595 ns, u_req_tx.launch.lane[4].flop/Q to tx_data[4]
           fail output_hold/func/ss_100C_1v60: -0.4392 ns, u_req_tx.launch.lane[0].flop/Q to tx_data[0]
           fail output_setup/func/tt_025C_1v80: -0.3281 ns
           fail output_hold/func/tt_025C_1v80: -0.051983 ns
           fail output_setup/func/ff_n40C_1v95: -0.19249 ns
   FAIL  clocks       22 of 24 items passed
           fail pending/port_skew/func/*/rx_fclk: nothing fails under the pending row
           fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row
   PASS  drc          3 of 3      PASS  lvs        11 of 11
   PASS  routing      6 of 6      PASS  ir          2 of 2 (0.037 %)
   PASS  mutants      2 of 2 (86.7 % and 85 %)

The project's own checks all passed: ``core_clk`` skew 0.456 ns and insertion
3.369 ns over 9,242 sinks, the same figures as the rebuild of commit af04d25
before it, rx_fclk spread 0.104 ns, clock-pin slew 0.401 ns at most (slow),
scan shift through all 10 chains and the four-state reset simulation.

Diagnosis
---------

The worst setup path took the falling edge of ``tx_fclk`` from the falling
edge of ``core_clk`` through the falling-edge toggle flop and the XOR's B
input, a path that makes the rising edge in silicon, and so got no common
path credit. Even with that arc cut, the two arcs of the XOR that really make
the falling edge (rising toggle output with the other input high, and
falling with it low) differ by 0.14 ns at the slow corner. The window that
the 0.35 ns setup and 0.05 ns hold uncertainty leave is 0.4 ns wide, and OCV
of 5 % on about 1.4 ns of launch path on each side takes 0.28 ns of it, so the
spread of all launch edges together must stay under about 0.1 ns. No choice of
delay on the toggle launch could meet both sides.

Fix
---

The launch was redesigned (*Sign-off of the request launch*): ``tx_fclk``
is ``core_clk`` inverted by a gate on the lanes' leaf buffer and delayed by a
stage that stands in for the flops' clock-to-Q, so each edge takes one fixed
path. The stale rows went out of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - final sign-off, 212d16f
     - baseline, 989612a
   * - request-lane setup slack, ss
     - -0.500 ns
     - -0.646 ns
   * - request-lane hold slack, ss
     - -0.327 ns
     - -0.439 ns
   * - rx_fclk port skew
     - fails (1.27 ns)
     - passes
   * - clock-pin slew, tt
     - 171 ps
     - 138 ps
   * - power on the workload
     - 84.4 mW
     - 85.7 mW

Release 1.0
===========

Two whole runs closed the work. Commit cfcd6a2 was rebuilt from a clean
clone and signed off with ``signoff run signoff/rrs.toml --record``, which
wrote ``runs/signoff.csv``; a release run cannot record, so the record came
first. Its own checks found one miss: the hand-off GDS held 572,832 fill
shapes in the notch, because the fill step writes its database before the
hook that takes the fill out runs (fixed in b751690). Commit 733913c, which
adds the fix and the record, was then rebuilt from a clean clone and signed
off with ``make signoff SIGNOFF_FLAGS=--release`` in 55 minutes.

.. code-block:: text

   cfcd6a2  SIGNOFF PASS rrs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   733913c  SIGNOFF PASS rrs: 30 passed; not applicable: frozen, rebuilt, levels, faults
            PASS  lock 2 of 2        PASS  slack 45 of 45      PASS  clocks 22 of 22
            PASS  drc 3 of 3         PASS  lvs 11 of 11        PASS  ir 2 of 2
            PASS  mutants 2 of 2     PASS  coverage 3 of 3     PASS  record 21 of 21
            figures: setup_slack_ns=0.03581 hold_slack_ns=0.097558 power_mw=84.693
                     die_area_um2=5.1375e+06 cell_area_um2=6.0302e+05 synth_cells=45781

The lock was compared only in the release run; the clone of cfcd6a2 stood
where the locked limits were not beside it. Both runs gave the same figures,
and the project's own checks on the release database all passed.

Worst path
----------

The least setup slack in either mode is a request lane at the slow corner,
against the falling edge of ``tx_fclk`` at its pin:

.. code-block:: text

   3.1293 ^ tx_launch_leaf/X (clkbuf_8)
   3.9253 v u_req_tx.launch.lane[4].flop/Q (sdfrtp_1)
   4.1758 v u_req_tx.launch.lane[4].port/X (clkbuf_2)             data arrival
   2.8313 ^ tx_launch_leaf/X (clkbuf_8)                             tx_fclk, early
   2.9304 v u_req_tx.launch.fclk_gate/Y (nor2b_4)
   3.2299 v u_req_tx.launch.fclk_delay/X (clkdlybuf4s18_2)
   3.6618 v u_req_tx.launch.fclk_trim/X (dlygate4sd1_1)
   3.8636 v tx_fclk (out)
   -0.3500 clock uncertainty  +0.2980 clock reconvergence pessimism  +0.4000 output delay
   0.0358  slack (MET)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - core_clk skew over 9,237 sinks, ss with OCV
     - 0.6 ns
     - 0.478 ns
   * - core_clk insertion delay
     - 3.5 ns
     - 3.230 ns
   * - rx_fclk spread over the 26 capture flops
     - 0.3 ns
     - 0.104 ns (ss), 0.106 ns (ff)
   * - busy-return lanes, data delay less clock insertion
     - 0.3 ns
     - +0.085 to +0.189 ns (ss), -0.025 to +0.126 ns (ff)
   * - request lanes, offset from half a period before tx_fclk rises
     - 0.4 ns
     - -0.042 to +0.245 ns (ss), -0.076 to +0.014 ns (ff)
   * - clock-network slew, every corner and mode
     - 0.75 ns
     - 0.436 ns worst (ss)
   * - utilization over the L
     - 46 % at the start
     - 46.6 % at the start, 48.1 % routed
   * - scan shift through every chain
     - all chains
     - 10 chains, 9,924 flops, no wrong or unknown bit
   * - four-state reset simulation
     - no unknown control output
     - 0 unknown in 299 checks
   * - hand-off read-back
     - no error
     - abstract, three corners, shift SDC and GDS pass

Not run or not met
------------------

- The core_clk skew keeps 0.12 ns of margin, short of the 0.25 ns aimed at
  (*Sign-off of the request launch*). Insertion keeps 0.27 ns, with the same
  3.230 ns on the trial build, on cfcd6a2 and on the release.
- No run models a ``core_clk`` duty error or a load mismatch at the request
  pins, and no check times the reset release at the ``tx_fclk`` gate (review
  rows L2, L3 and L6).
- The sign-off's RTL simulation of the ten testbench runs took 33.7 s in
  the release run, within the 40 s of ``design.json``; on a loaded machine
  earlier runs took up to 50 s.

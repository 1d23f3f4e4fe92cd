Release 1.1
===========

Release 1.1 carries the request launch with matched clock cells and an
integrated clock gate on a launch branch of its own (*Duty cycle of the
forwarded clock*), and the core_clk tree with its tap at the centroid of the
clock sinks, copied clock gates and early SRAM clock pins delayed
(*core_clk tree margins*). Two whole runs led to it.

- Commit 7d43cf5 was built from a clean clone and signed off with
  ``make signoff SIGNOFF_FLAGS=--record``, which wrote ``runs/signoff.csv``.
  Every sign-off check passed (29, with record not applicable), and
  every project check passed. It took 49 minutes from the clean clone.
- Commit 9f33591, which adds the record, was rebuilt from a clean
  clone and signed off with ``make signoff SIGNOFF_FLAGS=--release`` (below).

.. code-block:: text

   7d43cf5  SIGNOFF PASS rrs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   9f33591  SIGNOFF PASS rrs: 30 passed; not applicable: frozen, rebuilt, levels, faults
            PASS  lock 3 of 3        PASS  slack 45 of 45      PASS  clocks 22 of 22
            PASS  drc 3 of 3         PASS  lvs 11 of 11        PASS  ir 2 of 2
            PASS  mutants 2 of 2     PASS  coverage 3 of 3     PASS  record 21 of 21
            PASS  power 5 of 5       PASS  equiv 6 of 6        PASS  gatesim 20 of 20
            figures: setup_slack_ns=0.041814 hold_slack_ns=0.093855 power_mw=85.365
                     die_area_um2=5.1375e+06 cell_area_um2=6.0355e+05 synth_cells=45776

The release run took 52 minutes from the clean clone, sign-off and own
checks included. Its final DEF is byte for byte the record run's, and it gave
the recorded figures to the last digit. Every own check passed on its
database (clock tree, rx spread, lane report at ss, tt and ff, clock slew,
utilization, reset, scan and timed release simulations, hand-off read-back
and timing). The lane report, pin table and layout picture in ``doc/`` are
generated from that database.

Request lanes and tx_fclk
-------------------------

The lane report of the release database, every corner in its own session
with the parasitics of its hand-off view (``make check-lanes``):

.. list-table::
   :header-rows: 1

   * - corner
     - request lanes against the rising edge (early, late)
     - duty distortion
     - lane setup, hold at the pins (sign-off)
   * - ss
     - -0.232 to +0.030 ns
     - -0.024 ns
     - +0.042 ns, +0.094 ns
   * - tt
     - -0.153 to -0.024 ns
     - +0.001 ns
     - +0.073 ns, +0.197 ns
   * - ff
     - -0.119 to -0.035 ns
     - +0.016 ns
     - +0.071 ns, +0.246 ns

Every lane stays in the window while the high phase of ``core_clk`` at the
pin is up to 0.168 ns longer and 0.370 ns shorter than half
a period. The timed release simulation gives a steady high phase of
6.259 ns at ss and 6.222 ns at ff against 6.2375 ns, and every release and assertion passes at both corners.

Clock tree
----------

.. code-block:: text

   core_clk tree, corner slow, mode func, derates of the constraints
   sinks                9237 (14 SRAM clock pins)
   latest arrival       3.280 ns  g_bank\[1\].u_bank.config_link\[2\].readout_value\[4\]$_DFF_PP0_/CLK
   earliest arrival     2.718 ns  g_bank\[4\].u_bank.low_waiting$_DFF_PP0_/CLK
   SRAM clock pins      3.086 to 3.174 ns (late)
   common path credit   0.104 ns  at core_clk_tap_buf/X
   skew                 0.458 ns  (limit 0.600)
   insertion delay      3.280 ns  (limit 3.500)

The launch flops' clock arrives at 2.858 ns (early) to 3.159 ns (late),
between the earliest and the latest register. The ``rx_fclk`` spread is 0.242 ns at ss and 0.134 ns at
ff. Power on the workload is 85.36 mW with 12.83 mW in the clock network,
against 85.20 and 12.59 mW on release 1.0.1 (+0.2 % and +1.9 %), estimates
since the SRAM views are typical only. The worst hold at ff is +0.136 ns,
with no new exception. The sign-off counts 14 exceptions against 16 on
release 1.0.1, since the multicycle pair of the former gate is gone.

Checks seen to fail
-------------------

- ``make check-lanes RRS_TX_LIMIT=0.15`` on a trial layout of the same launch
  failed with MISS on the request lanes at every corner, and
  ``RRS_TX_LIMIT=0.5`` stopped every corner with an error, since it would
  loosen the specification's 0.4 ns.
- ``make sim-release RELEASE_LATE_ENABLE=6.5`` and ``RELEASE_LATE_RISE=0.2``
  failed at ss and ff on the first layout of the new launch: the enable rose
  after ``core_clk`` fell at the gate, and every high phase read 0.2 ns short
  of the steady one.

Not checked
-----------

- The timed release simulation carries no OCV; one delay is taken for each
  arc at each corner.
- No run models a ``core_clk`` duty error at the pin or a load mismatch
  between a lane and ``tx_fclk``; the lane report and the integration notes
  give the budgets for them.

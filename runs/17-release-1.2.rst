Release 1.2
===========

Release 1.2 gates the clocks of the SRAM ports and of the idle register
groups (*Power on the workload*). Two whole runs led to it.

- Commit 11a1fb7 was built from a clean clone and signed off with
  ``make signoff SIGNOFF_FLAGS=--record``, which wrote ``runs/signoff.csv``.
  Every sign-off check passed (29, with record not applicable), and every
  project check passed. It took 72 minutes from the clean clone, 31 of them
  in the kit's DRC deck.
- Commit 795cf2c, which adds the record, was rebuilt from a clean clone and
  signed off with ``make signoff SIGNOFF_FLAGS=--release`` (below).

.. code-block:: text

   11a1fb7  SIGNOFF PASS rrs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   795cf2c  SIGNOFF PASS rrs: 30 passed; not applicable: frozen, rebuilt, levels, faults
            PASS  lock 3 of 3        PASS  slack 45 of 45      PASS  clocks 22 of 22
            PASS  drc 3 of 3         PASS  lvs 11 of 11        PASS  ir 2 of 2
            PASS  mutants 2 of 2     PASS  coverage 4 of 4     PASS  record 21 of 21
            PASS  power 5 of 5       PASS  equiv 6 of 6        PASS  gatesim 20 of 20
            figures: setup_slack_ns=0.041007 hold_slack_ns=0.094522 power_mw=62.042
                     die_area_um2=5.1375e+06 cell_area_um2=6.2561e+05 synth_cells=45894

The release run took 64 minutes from the clean clone, sign-off and own
checks included. Its final DEF is the record run's, line for line, and it
gave the recorded figures to the last digit. Every own check passed on its
database (clock tree, rx spread, lane report at ss, tt and ff, clock slew,
utilization, reset, scan and timed release simulations, hand-off read-back
and timing). The lane report, pin table and layout picture in ``doc/`` are
generated from that database. ``make ci`` passed on a clean clone of
795cf2c in 16 minutes, with the release run beside it.

Power
-----

The sign-off's power check, tt, the locked workload from 61,337 to
173,758 ns (``make power-table`` splits it):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1
     - release 1.2
     - aim
   * - SRAMs (estimate)
     - 45.31 mW
     - 26.57 mW
     - 27.5 mW
   * - registers
     - 18.31 mW
     - 9.55 mW
     - 14.5 mW
   * - clock network
     - 12.83 mW
     - 15.93 mW (7.55 mW of 1,893 gates, 8.38 mW of tree)
     - 12.83 mW, not met
   * - combinational
     - 8.91 mW
     - 9.99 mW
     -
   * - total
     - 85.36 mW
     - 62.04 mW
     - 65.0 mW

Each bank SRAM's port 0 now takes 0.67 clock pulses a cycle and port 1
none, the history's port 0 0.11 and 0.06. Of the 9,958 registers, 762 are
clocked every core cycle (3.24 mW) against 3,680; an idle register behind a
gate takes 0.36 uW. Static drop reads 0.019 % on either rail, against 0.037 %.

Clock tree and request launch
-----------------------------

``make check-clock-tree`` over every ``core_clk`` sink at ss with OCV:

.. code-block:: text

   sinks                9237 (14 SRAM clock pins)
   latest arrival       3.175 ns  g_bank\[3\].u_bank.link\[3\].tail_time\[12\]$_DFF_P_/CLK
   earliest arrival     2.587 ns  u_ring_if.request_taken$_DFFE_PP0P_/CLK
   SRAM clock pins      2.979 to 3.114 ns (late)
   skew                 0.480 ns  (limit 0.600)
   insertion delay      3.175 ns  (limit 3.500)

The lane report of the release database (``make check-lanes``):

.. list-table::
   :header-rows: 1

   * - corner
     - request lanes against the rising edge (early, late)
     - duty distortion
     - lane setup, hold at the pins (sign-off)
   * - ss
     - -0.229 to -0.020 ns
     - -0.027 ns
     - +0.041 ns, +0.095 ns
   * - tt
     - -0.154 to -0.025 ns
     - +0.002 ns
     - +0.073 ns, +0.198 ns
   * - ff
     - -0.119 to -0.034 ns
     - +0.015 ns
     - +0.071 ns, +0.246 ns

The chip may run ``core_clk`` with a high phase up to 0.171 ns longer and
0.367 ns shorter than half a period. The enables of the 1,893 gates of
registers and SRAM ports read +1.823 ns of setup at ss and +0.284 ns of hold
at ff by their own checks, in both modes, and the ``tx_fclk`` gate's +4.115
and +6.522 ns (the router's timer on the hand-off SPEF).

Timed release simulation
------------------------

Every release and assertion passed at ss and ff, with steady high phases of
``tx_fclk`` of 6.263 and 6.222 ns. The excused violations, by class, check
and cell role (ss, then ff):

- before the first release: setup at two bank SRAMs (2, 0);
- within two periods of an assertion: setup at gates held open by the core
  reset, the new register and SRAM port gates and their copies among them
  (521, 150), and at bank SRAMs (7, 4);
- at synchronizer flops: removal at the core reset synchronizer (11, 4) and
  setup at the first flop of the ring handshake's clear answer (1, 0).

None fell outside a listed pair.

What went unchecked
-------------------

- The closing pulse of SRAM port 1 rests on the kit's netlist and a
  transistor-level case of the review; the testbench's models do not model
  the word line, and no run of the project shows the open row.
- The timed release simulation has no traffic and no metastability (review
  rows G9 and M6).
- SRAM power and timing rest on the typical-only views.

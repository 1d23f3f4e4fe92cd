Release 1.3.1
=============

Release 1.3.1 signs off both levels with the testbench of commit f152059
(run record *Testbench of release 1.3.1*). Nothing that builds a layout
changed after release 1.3. Each level was rebuilt from a clean clone of
f152059 with the lock folder beside it as a checkout has it, one whole
sign-off after the other, with ``make LEVEL=LEVEL signoff
SIGNOFF_FLAGS=--release``, so the lock check counted in both verdicts.

Before the release runs, the gate-level runs of the new testbench were run
on release 1.3's netlists of ``rrs48`` (``signoff run --only gatesim``, 22 of
22 passed in 800 s), since every run now starts in reset from time zero.

Release run of ``rrs48``
------------------------

The clone rebuilt every stage from synthesis to the hand-off views, and the
sign-off and the project's checks followed, 71 minutes in all. The
synthesized netlist equals release 1.3's byte for byte and the routed DEF
line for line.

.. code-block:: text

   f152059  SIGNOFF PASS rrs48: 30 passed; not applicable: frozen, rebuilt, levels, faults
            PASS  lock 3 of 3     PASS  bench 16 of 16     PASS  coverage 4 of 4
            PASS  mutants 2 of 2  PASS  gatesim 22 of 22   PASS  record 21 of 21
            figures: setup_slack_ns=0.045391 hold_slack_ns=0.087706 power_mw=72.022
                     die_area_um2=5.8486e+06 cell_area_um2=7.4247e+05 synth_cells=54833

.. code-block:: text

   PASS  bench        16 of 16 items passed, 81 s
           note: the runs took 78 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     4 of 4 items passed, 581 s
           lines 99.022 % (at least 90), 709 of 716 covered
           branches 98.251 % (at least 90), 337 of 343 covered
   PASS  mutants      2 of 2 items passed, 1105 s
           all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 3 set aside)
           control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
           note: survivor 23 (all): rtl/rrs_bank.sv:895: ... link[0].state_gate.enable
           note: survivor 91 (control): rtl/rrs_bank.sv:500: g_bank[1].u_bank.low_waiting stuck at 0

The figures equal the record's to the last digit, so the record was not
renewed. The testbench's new cases changed no recorded figure: the workload
run starts in reset from time zero now, and its traffic window and cycle
count (63,437 to 175,853 ns, 22,785 cycles) are those of release 1.3. Static
drop read 0.020 % on either rail.

Every project check passed on the release database, with the figures of
release 1.3:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clock-tree``
     - 10,874 sinks, insertion 3.436 ns, skew 0.578 ns
   * - ``check-rx-spread``
     - 0.240 ns
   * - ``check-lanes``
     - every lane in its limit at ss, tt and ff
   * - ``check-utilization``
     - 46.6 % at the start, 48.8 % routed
   * - ``check-clock-slew``
     - worst 0.511 ns (ss), 0.305 ns (tt), 0.225 ns (ff) against 0.75 ns
   * - ``sim-reset``
     - 0 unknown in 299 checks
   * - ``sim-scan``
     - 10 chains, 11,559 flops, 0 wrong and 0 unknown bits
   * - ``sim-release``
     - 33 releases and assertions at ss and ff; violations 19, 703 and 18
       at ss and 0, 256 and 4 at ff, all in listed classes
   * - ``check-handoff``
     - every view read back; each group's worst slack equal to the
       sign-off's

Release run of ``rrs``
----------------------

The second clone rebuilt ``rrs`` from synthesis in 64 minutes with the
sign-off and the project's checks. The synthesized netlist is release 1.2's
byte for byte and the routed DEF line for line.

.. code-block:: text

   f152059  SIGNOFF PASS rrs: 30 passed; not applicable: frozen, rebuilt, levels, faults
            PASS  lock 3 of 3     PASS  bench 16 of 16     PASS  coverage 4 of 4
            PASS  mutants 2 of 2  PASS  gatesim 22 of 22   PASS  record 21 of 21
            figures: setup_slack_ns=0.041007 hold_slack_ns=0.094522 power_mw=62.042
                     die_area_um2=5.1375e+06 cell_area_um2=6.2561e+05 synth_cells=45894

.. code-block:: text

   PASS  bench        16 of 16 items passed, 70 s
           note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     4 of 4 items passed, 492 s
           lines 99.024 % (at least 90), 710 of 717 covered
           branches 98.251 % (at least 90), 337 of 343 covered
   PASS  mutants      2 of 2 items passed, 925 s
           all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 3 set aside)
           control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
           note: survivor 24 (all): rtl/rrs_bank.sv:895: ... link[0].state_gate.enable
           note: survivor 91 (control): rtl/rrs_bank.sv:500: g_bank[1].u_bank.low_waiting stuck at 0

The figures equal release 1.2's and the record's to the last digit. Every
project check passed: insertion 3.175 ns and skew 0.480 ns over 9,237
sinks, rx spread 0.236 ns, the lanes at every corner, 46.6 % at the start
and 48.6 % routed, clock slew within 0.492 ns, 0 unknown in 299 reset
checks, 10 chains of 9,924 flops with 0 wrong and 0 unknown bits, the timed
release simulation (violations 2, 528 and 12 at ss and 0, 154 and 4 at ff,
all in listed classes) and the read-back of the views. Static drop read
0.019 % on either rail.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rrs``, release 1.3
     - ``rrs``, release 1.3.1
     - ``rrs48``, release 1.3
     - ``rrs48``, release 1.3.1
   * - verdict
     - PASS, 29 checks, lock not applicable
     - PASS, 30 checks
     - FAIL, 25 checks passed
     - PASS, 30 checks
   * - testbench runs
     - 10 of 10
     - 11 of 11
     - 9 of 10
     - 11 of 11
   * - mutants, all and control
     - 96.7 % and 95 %
     - 96.7 % and 95 %
     - not run
     - 96.7 % and 95 %
   * - lines and branches
     - 98.7 % and 98.0 %
     - 99.0 % and 98.3 %
     - not run
     - 99.0 % and 98.3 %
   * - gate-level runs
     - 20 of 20
     - 22 of 22
     - 18 of 20
     - 22 of 22
   * - processor time of the runs
     - 52.4 s
     - 57.9 s
     - not read
     - 77.9 s


Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit 6ec3896, which holds the
release's sources, in 16 minutes 52 seconds with a build folder of its own
(``ci: 10 passed, 0 failed``). The function checks of both levels, mutants
included, passed there on the eleven runs.

Not run
-------

- ``make check-gates`` on the release databases, whose layouts equal
  release 1.3's, where it read +2.496 ns and +0.297 ns (``rrs48``) and
  +1.823 ns and +0.284 ns (``rrs``).
- The testbench at bench seeds other than the sign-off's, for the new
  cases: the frames and resets runs fail at some of them on the released RTL
  (review L1), and the other runs were not tried beyond seed 1 but for the
  ring run.

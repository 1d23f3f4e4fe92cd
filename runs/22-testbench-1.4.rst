Testbench of release 1.4
========================

Release 1.4 fixes the frame-gap fault of review L1 in the RTL (commit
7c4671f). A bank that sees no dispatch for six cycles disarms every link's
done balance and keeps its value, and the next agreed idle frame arms it
again. This record gives the testbench cases that cover the fault, the bench
seeds that the design descriptions now run, the seed sweep, and the mutants
and coverage of both levels with the new RTL. Every figure is from Verilator
builds of the testbench the way the sign-off builds it, at both levels
(``rrs`` with 40 links, ``rrs48`` with 48), unless a line names a sign-off
run.

Frame gaps in traffic
---------------------

Three cases lose frames while every link is busy, read every link's
``balance`` over the ring while the traffic goes on, and then read every
mismatch counter once the links are idle. The front ends agree with the
model, so a balance must read -1, 0 or +1 and no mismatch may be counted.
The admission check judges every decision against occupancy + 1 on links
whose drains were reconciled, which is what the full flag counts with a kept
balance of -1. A link whose front end emptied before its read fails the
case, since an agreed idle frame would have cleared the balance.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - links
     - frames lost
   * - 30 frames lost in traffic
     - ``frames``
     - readout 12, threshold 16, so each link holds accepts at its threshold
     - the front end sends nothing for 120 cycles
   * - two damaged frames in traffic
     - ``frames``
     - readout 6, an accept every six cycles, threshold 4
     - two frames in a row with a frame error, three times, one frame apart
       in the drain pattern
   * - receive reset in traffic
     - ``resets``
     - readout 12, threshold 16
     - ``rx_rst_n`` for 200 ns

The damaged pair moves by one frame per round because links at readout 6
drain in two frames out of three, and only a pair that carries two dones
moves the old balance by two.

With release 1.3.1's ``rrs_bank.sv`` (f152059) every case fails at both
levels, at bench seeds 1 and 2. The balances read -3 after the 30 lost
frames and -2 after the receive reset on every link, and -3 after the damaged
frames at 40 links. At 48 links the early holds of the damaged-frame case
let the links run empty, so they fail as idle links, and their balance had
been cleared:

.. code-block:: text

   BENCH FAIL frames, ...: 30 frames lost in traffic: link 0 balance reads -3 in traffic, expected -1 to 1
   BENCH FAIL frames, ...: accept of edge 27633 held at edge 27740 although no enabled link was at 16 events
   BENCH FAIL frames, ...: 30 frames lost in traffic: link 0 counted ... mismatches
   BENCH FAIL frames, ...: two damaged frames in traffic: link 0 balance reads -3 in traffic, expected -1 to 1
   BENCH FAIL frames, ...: accept of edge ... held at edge ... although no enabled link was at 4 events
   BENCH FAIL frames, ...: two damaged frames in traffic: link 0 went idle before its balance was read
   BENCH FAIL resets, ...: receive reset in traffic: link 0 balance reads -2 in traffic, expected -1 to 1
   BENCH FAIL resets, ...: accept of edge 49168 held at edge 49275 although no enabled link was at 16 events
   BENCH FAIL resets, ...: receive reset in traffic: link 0 counted ... mismatches

.. list-table::
   :header-rows: 1

   * - case
     - release 1.3.1 RTL, 40 and 48 links
     - release 1.4 RTL
   * - 30 frames lost
     - balance -3 on every link, early holds, mismatches on every link
     - balance 0, no mismatch
   * - two damaged frames
     - balance -3 (40 links), early holds, links run empty, mismatches on
       every link
     - balance 0 (-1 on every link at seed 2, 48 links), no hold, no mismatch
   * - receive reset
     - balance -2 on every link, early holds, mismatches on every link
     - balance 0, no mismatch

Frames cut short
----------------

A fourth case, ``cut_frames``, cuts six frames short with an early marker,
one every 13 frames, on links at readout 6. It fails on the new RTL at both
levels, at seeds 1 to 4 at 40 links and 1 and 2 at 48:

.. code-block:: text

   BENCH FAIL cut_frames, ...: accept of edge 1578 held at edge 1580 although no enabled link was at 4 events
   BENCH FAIL cut_frames, ...: frames cut short by early markers in traffic: link 0 counted 13 mismatches
   BENCH FAIL cut_frames, ...: frames cut short by early markers in traffic: link 0 went idle before its balance was read

The frame after a cut one starts two ``rx_fclk`` cycles after it, so it is
dispatched about six cycles after the last good frame. That leaves five quiet
cycles, and the frame gap waits for the sixth, so the cut frame's dones are
lost while the balance stays armed, as in review L1. Good frames reach a
bank at most five cycles apart, so a gap on the fifth quiet cycle would still
never fire between good frames. A scratch copy of ``rrs_bank.sv`` that
compares ``quiet_cycles`` with 4 passed ``cut_frames`` at seeds 1 to 4 and
``frames``, ``resets`` and ``reconcile`` at 40 links. The RTL was not
changed. The run stays in the testbench and out of the design descriptions,
which would otherwise fail the sign-off's bench, coverage and mutants
checks, until the RTL covers the case.

Seeds and the twelve runs
-------------------------

Both design descriptions now run ``frames`` and ``resets`` at bench seed 2
as well, which sets other phases of ``rx_fclk`` and ``ring_clk`` and is where
review L1 was first seen. Twelve runs are allowed, so ``bursts`` and
``exact7`` are played back to back by one run, ``bursts_exact7``, with every
check of both. Their watchdogs now count from the start of each case. Both
vector cases begin with a core reset and their own settings, so neither sees
the other's state. The two cases are the shortest to join without a new
watchdog budget, and joining them keeps every run below 20 s of processor
time.

Cycles of each run, from zeros:

.. list-table::
   :header-rows: 1

   * - run
     - 40 links, before
     - after
     - 48 links, after
   * - frames (and seed 2)
     - 24,071
     - 43,314
     - 51,209
   * - resets (and seed 2)
     - 44,801
     - 56,079
     - 64,079
   * - bursts_exact7
     - 28,232 + 19,438
     - 47,662
     - 52,672
   * - all twelve runs
     - 399,035 (eleven runs)
     - 529,051
     - 593,116

The sign-off's bench check gave 87 s of processor time at 40 links and 121 s
at 48 (the runs below), against 58 s and 78 s before. The machine was loaded
by other work at the time, so the cycles are the better measure, 33 % more at
40 links. The longest single run, ``reconcile`` or ``review``, is unchanged.

Seed sweep
----------

``make check-seeds`` (``scripts/seed_sweep.py``) builds the level's bench
once with Verilator and the kit's cell models and runs every run of its
design description at bench seeds 1 to 20 on eight processes. Runs that
differ only in their seed are run once. A run passes when its last line is
BENCH PASS, with no BENCH FAIL, error or failed assertion, within the
design description's time limit. The report is
``build/LEVEL/reports/seed_sweep.rpt``. The check is among
``SIGNOFF_CHECKS``.

.. list-table::
   :header-rows: 1

   * - RTL
     - level
     - seeds
     - runs
     - result
     - wall time, build included
   * - release 1.4
     - ``rrs``
     - 1 to 20
     - 200
     - PASS, 200 passed
     - 210 s (build 39 s)
   * - release 1.4
     - ``rrs48``
     - 1 to 20
     - 200
     - PASS, 200 passed
     - 301 s
   * - release 1.3.1 (``rrs_bank.sv`` of f152059)
     - ``rrs``
     - 1 to 3
     - 30
     - FAIL, ``frames`` and ``resets`` at every seed
     - 72 s

.. code-block:: text

   30 runs, 24 passed, 6 failed, 72 s wall with 8 processes
   FAIL
     FAIL +test=resets +seed=1: BENCH FAIL resets, cycle 49292, ...: accept of edge 49168 held at edge 49275 although no enabled link was at 16 events
     FAIL +test=frames +seed=2: BENCH FAIL frames, cycle 15108, ...: after frame loss in traffic: link 0 counted 37 mismatches

Mutants and coverage
--------------------

``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants -j 4``
on commit 8af996b of the testbench with the release 1.4 RTL, both levels at
once on a loaded machine:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``rrs``
     - 99.04 % (719 of 726)
     - 98.56 % (343 of 348)
     - 93.3 % (28 of 30)
     - 95 % (19 of 20)
   * - ``rrs48``
     - 99.03 % (718 of 725)
     - 98.56 % (343 of 348)
     - 93.3 % (28 of 30)
     - 95 % (19 of 20)

Coverage meets the release's 99.0 % and 98.3 %. The mutants of all modules
miss the release's 96.7 % at both levels by one survivor:

.. code-block:: text

   survivor 16 (all): rtl/rrs_bank.sv:537: bit 0 of a constant inverted in 'quiet_cycles == 3'd5', in the logic of g_bank[4].u_bank.frame_gap
   survivor 25 (all, 24 at 48 links): rtl/rrs_bank.sv:915: g_bank[0].u_bank.ring_node.rst_n inverted in '!rst_n', in the logic of g_bank[0].u_bank.link[0].state_gate.enable
   survivor 91 (control): rtl/rrs_bank.sv:500: g_bank[1].u_bank.low_waiting stuck at 0 in 'low_waiting && !serve_low'

- Survivor 16 fires the frame gap on the fifth quiet cycle. It differs from
  the design only when dispatches come exactly six cycles apart, which the
  ports produce only with a frame cut short, and there it disarms where the
  design does not. It is the change that makes ``cut_frames`` pass, so a
  test that catches it would have to require the fault that ``cut_frames``
  shows. No such test was written. It goes once the RTL takes the fifth
  cycle, which also changes the draw.
- Survivor 25 (24 at 48 links) is the state gate's reset term, and survivor
  91 the consecutive dispatch pulse that no input can produce. Both survive
  as in release 1.3.1 (*Testbench of release 1.3.1*).

The new counter and disarm drew only mutant 16. The earlier draws are not
comparable, since the new lines moved the draw in ``rrs_bank``.

Not run
-------

- The gate-level runs of the new testbench.
- ``cut_frames`` at 48 links beyond seeds 1 and 2, and the scratch RTL that
  compares with 4 at 48 links and in the other runs.
- The lock check, since the clone has no lock folder beside it.
- The seed sweep on release 1.3.1's RTL beyond seeds 1 to 3 and at 48
  links.
- Review row L1 and the specification's Dispatch rule are not updated here.

Testbench of release 1.4
========================

Release 1.4 fixes the frame-gap fault of review L1 in the RTL with two
triggers. A bank that sees no dispatch for six cycles disarms every link's
done balance and keeps its value (commit 7c4671f), and so does the frame-loss
pulse of a FIFO word without a frame, also at an edge where a link is served
(commit 6ded56d). The next agreed idle frame arms the balance again. This
record gives the testbench cases that cover the fault, the bench seeds that
the design descriptions run, the seed sweep, and the mutants and coverage of
both levels. Every figure is from Verilator builds of the testbench the way
the sign-off builds it, at both levels (``rrs`` with 40 links, ``rrs48`` with
48), unless a line names a sign-off run.

Frame gaps in traffic
---------------------

Four cases lose frames or stop ``rx_fclk`` while every link is busy, read
every link's ``balance`` over the ring while the traffic goes on, and then
read every mismatch counter once the links are idle. The front ends agree with the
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
   * - ``rx_fclk`` stopped in traffic
     - ``frames``
     - readout 12, threshold 16
     - none, ``rx_fclk`` stays low for 30 periods

Every case that loses a frame also makes the receiver write a word without
a frame, so the frame-loss pulse alone passed all three. A scratch copy of
``rrs_bank.sv`` whose quiet count never fires (compared with 7) passed them.
The stopped ``rx_fclk`` loses no frame and counts no error, but the
completions of the pause come back as one done per link while the drained
periods pile up, so only the quiet count disarms the balances. On that
scratch RTL the case reads balances of -3 to -2 and holds early:

.. code-block:: text

   NOTE frames, cycle 47258: rx_fclk stopped for 30 periods in traffic: balances -3 to -2 over 40 links in traffic, 328 held accepts
   BENCH FAIL frames, ...: accept of edge 43741 held at edge 43848 although no enabled link was at 16 events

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

``cut_frames`` cuts six frames short with an early marker, one every 13
frames, on links at readout 6 and a threshold of 4. The frame after a cut one
is dispatched about six cycles after the last good one, five quiet cycles,
which the quiet count does not take for a gap. On the RTL of 7c4671f the
case fails at both levels (40 links at seeds 1 to 3, 48 links at seeds 1 and
2):

.. code-block:: text

   BENCH FAIL cut_frames, ...: accept of edge 1560 held at edge 1562 although no enabled link was at 4 events
   BENCH FAIL cut_frames, ...: accept of edge 1778 held at edge 1780 although no enabled link was at 4 events
   BENCH FAIL frames, ...: frames cut short by early markers in traffic: link 0 went idle before its balance was read

The early marker is an alignment error, and the receiver's word without a
frame now disarms every link before the next frame acts. The case passes on
the RTL of 6ded56d with every balance at 0 and no hold. The ``frames`` run
now plays it after its own cases, so both design descriptions run it at
bench seeds 1 and 2 within the twelve runs, and the seed sweep at seeds 1
to 20.

A second case in the same run sends six frames whose marker is missing, with
the next marker one cycle later. The missing marker unlocks the deframer, so
the early marker counts no second error. The word without a frame follows
the last good frame by two cycles, at the edge where that frame's links 4 to
7 act, and the next frame follows by five cycles, so no quiet gap fires. Only
the disarm at a serving edge keeps these balances out. A scratch
``rrs_bank.sv`` without it (``armed`` taken from the lane alone) passed every
other case and fails this one at seeds 1 to 3:

.. code-block:: text

   BENCH FAIL cut_frames, ...: accept of edge 9292 held at edge 9294 although no enabled link was at 4 events
   BENCH FAIL cut_frames, ...: missing markers with the next marker a cycle later in traffic: link 0 went idle before its balance was read

A pause of ``rx_fclk``
----------------------

``rx_fclk`` stops for exactly two periods while every link holds three
events at readout 300, and the frames go on with none lost. One dispatch
then follows the one before by six cycles. Five quiet cycles are no frame
gap, so every balance stays armed, and two extra done flags on one link of
each bank (links 2, 15, 20, 25 and 38 at 40 links) must each be counted as
a mismatch, with none on the other links. The case checks at the pins that
the markers are four periods apart and six across the pause, all at the same
offset from ``core_clk``, and that no frame or alignment error was counted.
The frames on both sides of the pause then cross the FIFO's synchronizers in
the same number of cycles. A scratch bench that watched the dispatch pulse
inside the design saw one spacing of six among spacings of four at every
seed from 1 to 20 (``rx_fclk`` rising 0.36 to 12.44 ns after ``core_clk``).

It kills survivor 16 of the earlier draw, which fires the gap on the fifth
quiet cycle in bank 4 (``quiet_cycles == 3'd4``). On the sign-off's mutant
run and on a scratch RTL with the change in every bank:

.. code-block:: text

   BENCH FAIL frames, cycle 63212, 788574360: rx_fclk paused for two periods in traffic: no mismatch counted on link 38
   BENCH FAIL rx_pause, ...: rx_fclk paused for two periods in traffic: no mismatch counted on link 2

The same scratch RTL fails at seeds 1 to 3 at 40 links and 1 and 2 at 48
links. The case runs last in ``frames``, and alone as ``rx_pause``.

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
     - 40 links, release 1.3.1
     - 40 links, now
     - 48 links, now
   * - frames (and seed 2)
     - 24,071
     - 79,491
     - 95,206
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
     - 601,405
     - 681,106

The sign-off's bench check (the run under `Mutants and coverage`_) gave 79 s
of processor time at 40 links and 116 s at 48, against 58 s and 78 s for
release 1.3.1. ``frames`` at seed 2 is now the longest run in processor time
(12.9 s at 40 links, 17.6 s at 48), and every run stays below 20 s. The
workload run is unchanged (21,530 cycles at 40 links, 22,785 at 48).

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
   * - 7c4671f, testbench 682f8b1
     - ``rrs``
     - 1 to 20
     - 200
     - PASS, 200 passed
     - 210 s (build 39 s)
   * - 7c4671f, testbench 682f8b1
     - ``rrs48``
     - 1 to 20
     - 200
     - PASS, 200 passed
     - 301 s
   * - 6ded56d, testbench 03a6c51
     - ``rrs``
     - 1 to 20
     - 200
     - PASS, 200 passed
     - 190 s (build 32 s)
   * - 6ded56d, testbench 03a6c51
     - ``rrs48``
     - 1 to 20
     - 200
     - PASS, 200 passed
     - 241 s (build 31 s)
   * - release 1.3.1 (``rrs_bank.sv`` of f152059)
     - ``rrs``
     - 1 to 3
     - 30
     - FAIL, ``frames`` and ``resets`` at every seed
     - 72 s

With the testbench of 03a6c51 the sweep runs every case of ``frames``,
the cut frames, the missing markers, the stopped and the paused ``rx_fclk``
among them, at 20 phases of ``rx_fclk``. Its longest run is ``frames`` at
79,536 cycles and 13.6 s at 40 links and 95,111 cycles and 21.0 s at 48, on
a loaded machine.

.. code-block:: text

   rrs:   200 runs, 200 passed, 0 failed, 190 s wall with 8 processes
   rrs48: 200 runs, 200 passed, 0 failed, 241 s wall with 8 processes

Release 1.3.1's RTL, with the testbench of 682f8b1:

.. code-block:: text

   30 runs, 24 passed, 6 failed, 72 s wall with 8 processes
   FAIL
     FAIL +test=resets +seed=1: BENCH FAIL resets, cycle 49292, ...: accept of edge 49168 held at edge 49275 although no enabled link was at 16 events
     FAIL +test=frames +seed=2: BENCH FAIL frames, cycle 15108, ...: after frame loss in traffic: link 0 counted 37 mismatches

Mutants and coverage
--------------------

``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants -j 4``
on commit 03a6c51 (the testbench of this record with the RTL of 6ded56d),
both levels at once:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``rrs``, 7c4671f and testbench 682f8b1
     - 99.04 % (719 of 726)
     - 98.56 % (343 of 348)
     - 93.3 % (28 of 30)
     - 95 % (19 of 20)
   * - ``rrs``, 03a6c51
     - 99.05 % (726 of 733)
     - 98.57 % (345 of 350)
     - 96.7 % (29 of 30)
     - 95 % (19 of 20)
   * - ``rrs48``, 7c4671f and testbench 682f8b1
     - 99.03 % (718 of 725)
     - 98.56 % (343 of 348)
     - 93.3 % (28 of 30)
     - 95 % (19 of 20)
   * - ``rrs48``, 03a6c51
     - 99.04 % (725 of 732)
     - 98.57 % (345 of 350)
     - 96.7 % (29 of 30)
     - 95 % (19 of 20)

Both levels meet the release's 96.7 % and 95 % for mutants and 99.0 % and
98.3 % for coverage. The frame-loss lines drew no mutant, and mutant 16 is
now caught by ``frames`` at seed 2, the first run that the sign-off tried.
Two survivors remain at both levels, as in release 1.3.1 (*Testbench of
release 1.3.1*):

.. code-block:: text

   survivor 25 (all, 24 at 48 links): rtl/rrs_bank.sv:916: g_bank[0].u_bank.ring_node.rst_n inverted in '!rst_n', in the logic of g_bank[0].u_bank.link[0].state_gate.enable
   survivor 91 (control): rtl/rrs_bank.sv:501: g_bank[1].u_bank.low_waiting stuck at 0 in 'low_waiting && !serve_low', in the logic of g_bank[1].u_bank.low_waiting

Survivor 25 is the state gate's reset term, and survivor 91 the consecutive
dispatch pulse that no input can produce.

The draw holds one mutant of the new logic, so each of its parts was also
changed by hand in a scratch RTL and run through ``frames`` at seed 1 at 40
links:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - quiet count compared with 4 (mutant 16), every bank
     - fails, ``rx_fclk`` pause
   * - quiet count compared with 7, so it never fires
     - fails, ``rx_fclk`` stopped in traffic
   * - frame-loss input of bank 2 tied low
     - fails, cut frames
   * - frame-loss trigger removed (the RTL of 7c4671f)
     - fails, cut frames
   * - no disarm at a serving edge (``armed`` from the lane alone)
     - fails, missing markers (``cut_frames``)
   * - quiet count held at 7 instead of 6
     - passes; the count still passes 5 once per gap, so the outputs do not
       change

Not run
-------

- The gate-level runs of the new testbench.
- The scratch RTLs above at 48 links, except mutant 16's change, and at
  other seeds than those named.
- A phase of ``rx_fclk`` whose rising edge meets ``core_clk``'s exactly. The
  seeds 1 to 20 give offsets of 0.36 to 12.44 ns, and the sweep runs the
  pause at each of them.
- The lock check, since the clone has no lock folder beside it.
- The seed sweep on release 1.3.1's RTL beyond seeds 1 to 3 and at 48
  links.
- Review row L1 and the specification's Dispatch rule are not updated here.

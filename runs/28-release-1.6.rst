Release 1.6
===========

Release 1.6 mends two faults of release 1.5's link model, which act on every
link of every bank at both levels. A front end slower than its model can pass
64 - margin events after a long loss of busy-return frames, because the lag
gained during the loss never reaches the full term. Front ends that agree with
the model at readouts of 1 to 3 cycles are corrected, because the frame
history records the occupancy at each close only, so an event or an idle time
shorter than a frame can fall between two closes while the front end's busy
flag is sampled inside it (*Florissant-RRS specification*, Frame history and
Frame gaps).

The layout of both levels was built again from synthesis, with a new
clock-tree stage that also meets the ``core_clk`` insertion delay of 3.5 ns,
which release 1.5 missed (3.600 and 3.523 ns).

The mend
--------

The bank changed in four commits (f9656be, 48e114e, 1548ab9, each naming its
reason):

- **Busy throughout.** The bit that each link writes into its history at a
  close now says that the link held an event after every edge from the close
  before to this close, both included (a flop per link gathers it). Busy-all
  reads these bits of entries *r* - 1 to *r* + 1 as before. Busy-any reads
  them at entries *r* to *r* + 2 together with the bank's push bits of
  entries *r* - 1 to *r* + 2, since a period in which the link held an event
  after some edge either followed a period that was busy throughout or took
  a push. The history lines gain entry *r* + 2, the push history entry 16.
- **Pending overflow.** The count of drained periods waiting for a dispatch
  gains an overflow state, set when a period arrives with three waiting. The
  first dispatch that takes it clears and disarms the balance with no step,
  kill or counted fall, and leaves the link unconfirmed, with the flag loaded
  at that edge, when the frame says busy. A disarmed balance waits to be
  armed again until the link is confirmed.

The first version of the overflow also set the link's full term from the
overflow on, so that accepts were held during the loss itself. Four of the
twelve testbench runs then failed at bench seed 1 (``workload``: throttle 1
at vector cycle 51, expected 0): the vector cases run with busy-return frames
stopped and fix the block's behaviour without frames to the time model alone,
and a loss and frames that stop look the same at the pins. The overflow
therefore acts at the first frame after the loss (48e114e). A front end
slower than its model still gains its lag unseen while frames are lost, and a
loss long enough for that lag to pass the margin is covered by nothing; the
specification lists it.

The bank's unit testbench then saw one accept issue at the edge after the
first frame after a loss in 6 of its 16 loss runs, since the flag followed
the unconfirmed register one edge later. Loading the flag at the dispatch's
own edge, as an enable does (1548ab9), leaves 3 of 16, all decided at that
edge itself.

Synthesized standard cells grew from 0.589 to 0.590 mm2 (``rrs``) and from
0.690 to 0.702 mm2 (``rrs48``), as the floorplan step reports them.

Testbench cases
---------------

Both cases are in commit c1b468a. Every figure comes from Verilator builds of
the testbench made as the seed sweep makes them, with the kit's cell models
and the SRAM models, at both levels (``rrs`` with 40 links, ``rrs48`` with 48).
Each case was run alone (``+test=long_loss``, ``+test=short_events``) and
inside its run of the design descriptions, at bench seeds 1 to 20.

**Long loss of frames with a slower front end** (``kills_frame_losses``). One
link is at readout 6 and its front end takes 7 cycles per event. An accept
comes every six cycles while ``throttle`` is low, and margin, ``rtt`` and
``persist`` keep their reset values (4, 4, 2). The front end sits one frame
away, so a round trip of 4 frames is the true one. Some time after the first
accept the front end stops sending, with ``rx_frame`` and every lane low from
a frame's cycle 0, and the frames resume after a whole number of frames. We run
twelve passes: pauses of 400, 800 and 1,200 ``rx_fclk`` cycles and of 252, 276
and 300, each starting 25 and 400 cycles after the first accept. ``rx_fclk``
moves by 1.3 periods before each pass. The traffic goes on for 4,000 cycles
after the frames resume. Each pass checks three things:

- accepts are held before the frames resume (corrected to: within 64 cycles
  of the frames' return, see below),
- the front end never holds more than 60 events,
- once the link is idle, four accepts issue with no hold decision and no
  throttle cycle.

On release 1.5 every pass fails the first two checks at every seed at both
levels, alone and in its run (960 passes). No accept is held, and the front
end passes 60 events 2,493 cycles after the first accept in every pass. Its
peak grows with the length of the loss, from 62 to 64 events (252 cycles from
cycle 400) to 88 to 90 (1,200 cycles from cycle 25). The third check passed
in every pass. From ``kills_frame_losses`` at bench seed 1, 40 links:

.. code-block:: text

   BENCH FAIL kills_frame_losses, cycle 57995, 723493873: slower front end without frames for 400 rx_fclk cycles from cycle 25 of the traffic: no accept held during the loss
   BENCH FAIL kills_frame_losses, cycle 62007, 773543573: slower front end without frames for 400 rx_fclk cycles from cycle 25 of the traffic: link 22 front end held 69 events, above the limit of 60, first at cycle 60064 (2493 after the first accept)
   BENCH FAIL kills_frame_losses: 24 misses

**Short events on agreeing links** (``reconcile``). Fourteen patterns of 4 to
12 links, all at one readout of 1, 2 or 3 cycles, with front ends whose own
readout equals the configured one. Accepts come every 4, 5, 7, 8 or 12
cycles, or 4 to 8, 4 to 12 or 6 to 12 cycles apart at random, for about
6,000 cycles a pattern, with no frame lost or damaged. ``rx_fclk`` moves by
1.3 periods before each pattern. Every link must count no mismatch, and the
admission check follows the exact link model throughout.

On release 1.5 the case fails at every seed at both levels, alone and in its
run, with 1 to 8 of the 14 patterns failing per run and 1 to 250 mismatches
per link. Over those 80 runs, the patterns with accepts every four cycles, or
4 to 8 or 4 to 12 cycles apart, failed in 33 to 64 runs each, the one with
accepts every five cycles in one run, and those with accepts every 7, 8 or 12
cycles or 6 to 12 apart in none. From ``reconcile`` at bench seed 1, 40 links
(48 links: link 5 first, 50 misses):

.. code-block:: text

   BENCH FAIL reconcile, cycle 155939, 1945337960: 8 agreeing links at readout 1, accepts 4 cycles apart: link 0 counted 250 mismatches
   BENCH FAIL reconcile: 47 misses

.. list-table::
   :header-rows: 1

   * - case
     - release 1.5 RTL, 40 and 48 links
     - mended RTL
   * - long loss, slower front end
     - fails at seeds 1 to 20, 12 of 12 passes (peak 62 to 90 events, no
       hold during the loss)
     - passes at seeds 1 to 20 in its run at both levels
   * - short events, agreeing links
     - fails at seeds 1 to 20, 1 to 8 of 14 patterns
     - passes at seeds 1 to 20 in its run at both levels

In every one of these runs the first miss is in a new case, and no older case
of ``kills_frame_losses`` or ``reconcile`` failed. The other ten runs pass at
bench seed 1 at both levels with the new testbench. Cycles and wall time at
bench seed 1 on release 1.5's RTL, four runs side by side:

.. list-table::
   :header-rows: 1

   * - run
     - cycles before, 40 and 48 links
     - cycles now
     - wall time before
     - wall time now
   * - ``kills_frame_losses``
     - 56,986 and 57,940
     - 132,120 and 133,503
     - 8.4 s and 10.5 s
     - 19.9 s and 25.0 s
   * - ``reconcile``
     - 140,460 and 170,287
     - 256,345 and 289,102
     - 19.0 s and 29.0 s
     - 36.1 s and 49.8 s

At bench seeds 2 to 20, run the same way, ``reconcile`` took up to 61.6 s at
48 links.

A scratch copy of the long-loss case showed a weakness that the case leaves
out. With one or two frames lost 25 cycles after the first accept, release
1.5's front end held 61 events at some of seeds 1 to 4 at both levels. This
happened with the front end one frame away (``rtt`` 4) and with no link delay
(``rtt`` 3 and 4). With no frame lost it held 59 or 60. The specification
leaves this open, because a balance of -1 is cleared where it is armed again
(*Florissant-RRS specification*, Frame gaps, and Margin and corrections), and
the margin keeps the derandomizer within its depth. The case therefore loses
63 frames or more.

The case's first check was written for the first version of the overflow,
which held during the loss. With the overflow acting at the first frame after
the loss (48e114e) it failed in every pass at bench seed 1 ("no accept held
during the loss"), and it now asks for a hold within 64 cycles of the frames'
return (8c01e93). The other two checks are unchanged.

On release 1.6's RTL both cases pass in their runs at bench seeds 1 to 20 at
both levels (the seed sweeps at ac94030 for ``rrs`` and at 18342fe for
``rrs48``, 240 of 240 runs each), and in the sign-off runs' bench, coverage,
mutant and gate-level checks.

Mutant 105
----------

The sign-off's mutant draw of ``rrs48`` left one control mutant of bank 5
alive in release 1.5:

.. code-block:: text

   105,control,survived,,"rtl/rrs_bank.sv:746: 'lane_balance[k] != 8'hff' inverted, in the logic of g_bank[5].u_bank.lane_behind"

``lane_behind`` decides only where a frame-loss pulse comes at the edge at
which a link takes a frame (*Florissant-RRS specification*, Frame gaps). A
balance of -1 must then be disarmed and one of -2 or below must stay armed.
The mutant does the opposite in both cases. Only a missing marker whose next
marker follows one cycle later gives that timing without a pause in the
dispatches, because its word without a frame comes two cycles after the last
good frame and meets links 4 to 7 at their edge. The ``frames`` run has that
stimulus (six such losses in traffic), but on agreeing front ends, whose
balance is at -1 only for a dispatch now and then. On a scratch copy of the
RTL with the mutant written by hand into the four lanes of bank 5, all
twelve runs passed at bench seeds 1 and 2. At seeds 3 and 4 the ``frames``
run did fail in that case (a hold and a high ``throttle`` that no link's
occupancy asked for), and at seed 5 it passed. The sign-off runs ``frames`` at seed 1 and
``frames_resets`` at seed 2, so the mutant survived there.

The new case ``loss_at_dispatch`` runs in ``frames`` and ``frames_resets``
and can be run alone. Every link holds events at readout 511, and its front
end leaves out one done flag (pass 1) or two (pass 2), so that every balance
is at -1 or -2 when one frame is lost, with no completion near the loss.
Pass 2 adds a done flag to the first frame after the loss. The balances of
the last bank's links 4 to 7 are read before the next completion. Each pass
then adds one more lost done to a balance that must be back at 0 and reads
every link's mismatch counter once the links are idle:

.. list-table::
   :header-rows: 1

   * - pass
     - balance after the loss, expected
     - mutant reads
     - mismatches per link, expected
     - mutant counts (links 44 to 47)
   * - -1 at the loss
     - 0
     - -1
     - 0
     - 1
   * - -2 at the loss
     - -1
     - -2
     - 1
     - 2

All other links count as expected on the mutant. The reads ended 77 to 81
cycles before the next completion at ``rrs48`` and 93 to 99 at ``rrs``, and
the case fails if they end after it. On the mutant, Verilator at seed 1 and
the simulator at seed 1 print:

.. code-block:: text

   BENCH FAIL frames, cycle 104809, 1307487960: loss word at a dispatch, balances at -1: link 44 balance reads -1 after the loss, expected 0
   BENCH FAIL loss_at_dispatch, cycle 24057, 300107810: loss word at a dispatch, balances at -2: link 46 counted 2 mismatches, expected 1

Results, all from working trees at commit f94f841 (Verilator builds by the
seed sweep's script, three processes, but for the simulator's row):

.. list-table::
   :header-rows: 1

   * - RTL, level
     - runs
     - result
   * - committed RTL, ``rrs48``
     - all twelve runs at bench seeds 1 to 5
     - 60 of 60 pass. ``frames`` 119,267 cycles at seed 1 (95,206 before),
       ``frames_resets`` 183,330 (159,250 before), at most 52 s wall
   * - committed RTL, ``rrs``
     - all twelve runs at bench seeds 1 to 5
     - 60 of 60 pass. ``frames`` 99,335 cycles, ``frames_resets`` 155,442
       at seed 1
   * - scratch RTL with mutant 105, ``rrs48``
     - ``frames`` and ``frames_resets`` at seeds 1 to 5, ``loss_at_dispatch``
       at seeds 1 to 4
     - every run fails, ``loss_at_dispatch`` with the 16 misses of the table
       at each seed
   * - committed RTL and mutant, ``rrs48``, in the simulator
     - ``loss_at_dispatch`` at seed 1
     - passes on the RTL, fails on the mutant with the same 16 misses

The sign-off's mutant check at commit f94f841 (``signoff run
signoff/rrs48.toml --only mutants -j 3``, 2,062 s) catches mutant 105 with
``frames`` and keeps the rest of the draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2062 s
   105,control,caught,test=frames,"rtl/rrs_bank.sv:746: 'lane_balance[k] != 8'hff' inverted, in the logic of g_bank[5].u_bank.lane_behind"

.. list-table::
   :header-rows: 1

   * - ``rrs48`` mutants
     - release 1.5 sign-off
     - commit f94f841
   * - all
     - 96.7 % (29 of 30)
     - 96.7 % (29 of 30)
   * - control
     - 90 % (18 of 20)
     - 95 % (19 of 20)
   * - survivors
     - 28, 91, 105
     - 28, 91

At 40 links the case runs on banks 0 to 4 and reads links 36 to 39, and no
bank 5 exists.

The bench cannot tell whether the loss pulse met the dispatch of links 4 to
7 or came at an edge without one, since the specification gives the same
balances for both. The case reaches the mutant only while the word without
a frame follows the last good frame by one or two cycles. If a later change
of the receiver or the FIFO moves it further, the case would still pass and
no longer catch the mutant.

Not run: the gate-level runs (the sign-off's ``gatesim``), coverage, the
mutant check of ``rrs`` (which has no bank 5), the seed sweep beyond seed 5,
and the simulator beyond ``loss_at_dispatch`` at seed 1 of ``rrs48``.
Survivors 28 and 91 have no new test.

Scoreboard, unit testbench and model
------------------------------------

The testbench's scoreboard follows each link's pending count as a set of
possible states, edge by edge, and allows or requires the hold that an
overflow leaves at the next dispatch (6f28878); a hold may come one edge
early, since the bank loads the flag at the dispatch's own edge (18342fe).
Without the first, ``frames`` failed at bench seed 1 on the 30-frame loss
("accept of edge 35196 held at edge 35303 although no enabled link was at 16
events"); without the second, the seed sweep of ``rrs48`` failed ``frames``
and ``frames_resets`` at bench seeds 8, 13 and 19. Scratch copies of the bank
where the overflow makes no link unconfirmed, or where the hold never clears,
fail ``frames`` at seed 1 with 20 and 62 misses.

The bank's unit testbench models the new rules and has three new tests
(``shortevents``, ``oneidle``, ``lossoverflow``), each failing on release
1.5's bank. In ``lossoverflow`` an accept still issues at the edge of the
first frame after the loss in 3 of 16 runs, decided before any flag could
show the loss; the test counts them. The reference model follows the rules,
``make model-test`` passes 67 tests and the vector files compare equal.

Layout
------

Both levels were laid out from synthesis at 8 threads (``make final``). The
clock-tree change of 850bbc6 was made on release 1.5's placement; on release
1.6's netlist ``rrs`` met the tree at once (3.152 ns, skew 0.540 ns), while
``rrs48`` reached 3.565 ns with a skew of 0.798 ns, behind a ``clkinv_4``
level of 0.42 ns. With clock cells of sizes 8 and 16 alone (2774f48) it
reads 3.215 ns and 0.544 ns; five trials are in the record of the clock
tree. On ``rrs`` the inverting trunk head moved ``tx_fclk``'s duty: the
timed release simulation found a high phase of 6.289 ns at ss, 0.002 ns over
its bound, and the routed ECO now swaps only the last trim cell (9e2ea98).

.. list-table::
   :header-rows: 1

   * - figure
     - ``rrs``
     - ``rrs48``
   * - die (um), L at the start
     - 2,418.22 x 2,252.16, 46.5 %
     - 2,583.82 x 2,404.48, 46.6 %
   * - core_clk insertion, skew (ns)
     - 3.152, 0.540
     - 3.215, 0.544
   * - rx_fclk spread (ns)
     - 0.052
     - 0.043
   * - least busy-return lane margin, ss (ns)
     - 0.047
     - 0.015
   * - request lanes, ss (ns)
     - -0.244 to +0.022
     - -0.238 to +0.026
   * - tx_fclk distortion, ss, tt, ff (ns)
     - -0.012, +0.005, +0.010
     - -0.017, +0.004, +0.015
   * - tx_fclk high phase, ss and ff (ns)
     - 6.248, 6.227
     - 6.254, 6.222

The project's own checks (clock tree, rx spread, lanes, utilization, clock
slew, hand-off, reset, scan and timed release simulations) pass at both
levels on these databases.

Two earlier sign-off runs of ``rrs`` were stopped and are not counted: the
first when the timed release simulation showed the duty miss, the second
when an edit of the flow made a check's make rebuild the layout while the
run read it. The layout was rebuilt, and the sign-off run again from the
start.

Mutant 33
---------

The sign-off's mutant draw of ``rrs`` on release 1.6 left one mutant of bank 0
alive:

.. code-block:: text

   33,all,survived,,"rtl/rrs_bank.sv:485: g_bank[0].u_bank.rtt_frames[2] stuck at 1 in '5'(i) + 5'd1 >= {1'b0, rtt_frames}', in the logic of g_bank[0].u_bank.push_window_mask (Yosys's $ge, pin B, bit 2 of 4)"

The compare stands once for each of the 17 bits of ``push_window_mask``, and
the mutant changes one of them. The sign-off's mutated netlist places it in
the lower bound of bit 8, which in effect reads ``4'h9 >= {rtt[3], rtt[2] |
on[33], rtt[1:0]}`` beside the upper bound ``4'h8 <= rtt + 2``. Bit 8 is in the window
at ``rtt`` 6 to 9 only, and the forced bit takes it out at ``rtt`` 8 (entry
*r*) and 9 (entry *r* - 1). The testbench had no short events at those
round trips.

Forcing the bit in every bit of bank 0's window instead empties the push
window at ``rtt`` 1 to 3, and the testbench already catches that. On a
scratch copy of the RTL with that change, ``short_events`` fails 8 of its 14
patterns at bench seed 1 (40 links), since ``link_up(0)`` runs the case at
``rtt`` 3, the bench's round trip with no link delay. A single bit is harder
to see. With several links of a bank busy, a neighbour's push usually fills
the entry that is lost, and at the default persistence of 2 a push missing
from one entry is back in the window at the next frame. Scratch copies with
one of bits 2 to 5 forced alone all pass ``short_events``.

The new patterns run in ``short_events`` after the fourteen older ones
(commit 6397eaa). Each has a lone link of bank 0 (links 0 to 7 by turns) at
readout 1, 2 or 3 with an agreeing front end and ``persist`` set to 1, so
that the push bit of the entry in which a busy sample falls must act on its
own. Accepts come 4 to 19 cycles apart, fixed or at random, for about 6,000
cycles a pattern. The round trips are the bench's true ones: ``rtt`` 3 with
no link delay (seven patterns), and ``rtt`` 8, 9, 10 and 11 with a link delay
of 5 to 8 frames (two, two, one and two patterns). Every link must count no
mismatch.

Results, from Verilator builds made with the seed sweep's settings and the
kit's cell and SRAM models, at most four processes side by side. The scratch
copies force the bit in bank 0 only.

.. list-table::
   :header-rows: 1

   * - RTL, level
     - runs
     - result
   * - committed RTL, ``rrs`` and ``rrs48``
     - ``reconcile`` at bench seeds 1 to 5, all twelve runs at seed 1
     - every run passes at each level (5 of 5 and 12 of 12)
   * - bit 8 forced, ``rrs``
     - ``reconcile`` at seed 1, testbench before 6397eaa
     - passes
   * - bit 8 forced, ``rrs``
     - ``reconcile`` at seeds 1 to 5
     - fails at every seed, at ``rtt`` 8 (readout 2, accepts 15 to 19
       cycles apart, link 0 counts 63 to 94 mismatches; at seeds 3 and 4
       also readout 1 every 7 cycles, link 5 counts 1)
   * - one of bits 3, 4, 9, 10, 11 or 12 forced, ``rrs``
     - ``short_events`` at seed 1
     - each fails in the new patterns, at the ``rtt`` where the bit is entry
       *r* or *r* + 1
   * - one of bits 0, 2, 5, 7 or 13 forced, ``rrs``
     - ``short_events`` at seed 1
     - each passes (bit 1 was not run)

.. code-block:: text

   BENCH FAIL reconcile, cycle 317791, 3964437960: 1 agreeing links at readout 2, accepts 15 to 19 cycles apart, round trip 8, persistence 1: link 0 counted 94 mismatches
   BENCH FAIL reconcile: 1 misses

.. list-table::
   :header-rows: 1

   * - ``reconcile`` at seed 1
     - before 6397eaa
     - now
   * - cycles, 40 links
     - 256,345
     - 352,401
   * - cycles, 48 links
     - not measured
     - 385,531
   * - wall time, 40 links
     - 38.5 s
     - 57.0 s to 64.2 s
   * - wall time, 48 links
     - not measured
     - 81.0 s to 85.0 s

At seeds 2 to 5 ``reconcile`` took up to 72.2 s at 40 links and 88.5 s at 48.

The sign-off's mutant check at commit 6397eaa (``signoff run signoff/rrs.toml
--only mutants -j 4``, 1,584 s) catches mutant 33 with ``reconcile``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1584 s
   33,all,caught,test=reconcile,"rtl/rrs_bank.sv:485: g_bank[0].u_bank.rtt_frames[2] stuck at 1 in ..."

It gives 96.7 % of all mutants (29 of 30) and 95 % of control mutants (19 of
20), with survivors 30 (``rrs_bank.sv:1033``, the reset of bank 0's ring
node inverted in a state gate's enable) and 91.

What the new patterns leave out:

- The push bits of the window's outer entries, *r* - 1 and *r* + 2, are never
  needed alone while ``rtt`` is the true round trip, so forcing bits 2, 5, 7
  or 13 is not caught. They act only when the busy sample falls a frame off
  the configured round trip. A scratch run with ``rtt`` 3 against a true
  round trip of 4 (link delay 1, persistence 1, a lone link) counted 15
  mismatches at link 6 at bench seed 2 on the committed RTL (readout 3,
  accepts 4 to 16 cycles apart), and passed at seeds 1, 3 and 4. That
  ``rtt`` is not the rounded round trip that the specification asks for, so
  the pattern was not added.
- Bits 0 and 1 act only at ``rtt`` 1 and 2, and the bench's least round trip
  is 3 frames.
- Only one of the fourteen new patterns catches mutant 33 at every seed.

Not run: ``rrs48``'s mutant check, the gate-level runs, coverage, the seed
sweep beyond seed 5 and the simulator.

Sign-off
--------

``signoff run signoff/LEVEL.toml --record`` ran once for each level on the
final layouts, ``rrs`` started at commit 5d44efb and ``rrs48`` at 6a45390
(the commits between them change the testbench's scoreboard, 18342fe, and
documents). Both end in SIGNOFF OPEN on the die-area goal alone:

.. code-block:: text

   SIGNOFF OPEN rrs (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rrs48 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``rrs``
     - ``rrs48``
   * - die area (um2), goal
     - 5,446,218, 5,190,000
     - 6,212,744, 5,950,000
   * - worst setup and hold slack over modes and corners (ns)
     - +0.039, +0.094
     - +0.040, +0.094
   * - power on the workload, tt (mW, estimate)
     - 65.59 (clock 16.99)
     - 77.60 (clock 20.55)
   * - static IR drop (estimate)
     - 0.020 %, 0.362 mV
     - 0.020 %, 0.359 mV
   * - clock-pin slew, tt (ps)
     - 144
     - 122
   * - mutants, all and control
     - 93.3 %, 95 % (survivors 30, 33, 91)
     - 93.3 %, 95 % (survivors 29, 32, 91)
   * - coverage, lines and branches
     - 99.08 %, 98.41 %
     - 99.08 %, 98.41 %
   * - RTL simulation of the bench (s)
     - 158
     - 211

Mutant 105 of ``rrs48`` is caught (by ``frames``). The new survivors 33 and 32
are the same bit of bank 0's push window; the case of the next section
catches 33 in a mutant-only run of ``rrs``, and ``rrs48``'s draw was not run
again. ``rrs``'s power is 65.59 mW against release 1.2's aim of 65.0 mW
(65.20 mW in release 1.5), the two flops more per link included.

After the merges, the sign-off's bench check alone (``signoff run
signoff/LEVEL.toml --only bench -j 6``, commit 8680f18) passes 17 of 17
items at both levels, the runs taking 130 s (``rrs``) and 176 s (``rrs48``)
in all.

Not run: a whole sign-off after the testbench cases for mutants 33 and 105 and
the scoreboard correction were merged; the seed sweep of every run at the
final commit (``reconcile`` ran at bench seeds 1 to 20 at both levels with
the mutant-33 patterns, ``frames`` and ``frames_resets`` at 1 to 20 with the
scoreboard correction, and the rest of the sweeps at ac94030 and 18342fe);
``make report-cells`` on the new layouts; a clean-clone rebuild of the
layouts.

Loss cases
----------

Two gaps of the testbench around the pending overflow got directed cases
(commits 0421593, 0b3cf72, 621b216 and 92c0e63). No case had a first frame after an
overflowing loss that says not busy, and the 30-frame loss of ``frames`` now
overflows every link, so no balance read tested the restart of a running
balance after a gap that leaves at most three drained periods pending.

**Idle front ends at the return** (``idle_return``, run by
``kills_frame_losses``). Every link takes 40 accepts six cycles apart, and
the frames stop 60 cycles after the first accept for 100 frames. The links
at readout 6 overflow their pending counts and are idle long before the
frames return, so the first frame after the loss says not busy. Two passes:

- every link at readout 6. Twelve accepts two cycles apart, offered from the
  frames' return, must take no hold decision and no held accept, with the
  admission check exact throughout,
- one link of every bank at readout 60 (links 6 and 1 by turns), next to the
  idle ones. It is still busy at the return and must hold every accept until
  its front end has drained. Three done flags with no event behind them
  raise its balance to +3 before the loss (``persist`` 15, so that no done
  kill takes them), and the balance must read 0 while the link is held.

In both passes no link may count a mismatch, one link of every bank must read
a balance of 0 once idle, and a run of 250 done flags with no event behind
them must then raise that link's balance to 2 or more, which shows it armed
again. The case reads that only after the traffic, not at the dispatch that
arms it. The hold of the busy link covers its idle neighbours, so in the
second pass only the busy branch shows in the accepts, and the idle branch
is seen through accepts in the first pass alone.

**Short gaps in traffic** (``frames`` and ``frames_resets``). On the links at
readout 6 with a threshold of four, the front end stops sending for one frame
and for two frames, three times each, 13 frames apart. Every
balance read in traffic after the stops must be -1 to +1, no link may count a
mismatch once idle, each stop counts one alignment error, and the admission
check stays exact. At bench seed 1 all balances read 0 and the scoreboard
saw no overflow.

Probes, on scratch copies of the bank in the build folder (never committed),
40 links, bench seed 1, every run of the testbench before the cases (b47fe25)
and ``frames``, ``frames_resets``, ``kills_frame_losses`` and
``idle_return`` of the new one:

.. list-table::
   :header-rows: 1

   * - fault in the bank
     - testbench before
     - new testbench
   * - (a) an overflowed dispatch leaves the link unconfirmed whatever the
       frame says
     - ``frames`` and ``frames_resets`` fail (throttle in the 120-cycle
       frame loss in traffic), the other ten pass
     - the same, and ``kills_frame_losses`` and ``idle_return`` fail (6 hold
       decisions for the 12 accepts from the return)
   * - (b) the balance is not cleared at an overflowed dispatch
     - every run passes
     - ``kills_frame_losses`` and ``idle_return`` fail (the busy links read
       +3 while held)
   * - (c) the pending count overflows with two pending
     - ``frames`` and ``frames_resets`` fail (the 30-period stop of
       ``rx_fclk``), the other ten pass
     - the same, and the stops of one and two frames pass

.. code-block:: text

   BENCH FAIL idle_return, cycle 1594, 19887960: long loss with every link idle at the return: 12 accepts from the return took 6 hold decisions and 1 held accepts, expected none
   BENCH FAIL idle_return, cycle 15234, 190037960: long loss with one busy link a bank at the return: link 6 balance reads 3 while held after the loss, expected 0

Fault (c) is a finding. No stop of the short-gap cases leaves three drained
periods pending at bench seed 1, so only the older 30-period stop of
``rx_fclk`` catches a count that overflows at three. Six more one-frame stops
with every link at readout 4 and an accept every four cycles (in 0421593,
dropped in 92c0e63) did not catch it either, and took ``frames`` to a quarter
more wall time (fault (c), ``frames`` alone). The other probes ran on the
testbench of 0b3cf72 without those six stops. Commit 621b216 reads fewer
balances and mismatch counts in ``idle_return``, and the probes were not run
again after it.

On the committed testbench every run passes at bench seed 1 and ``frames``,
``frames_resets`` and ``kills_frame_losses`` pass at bench seeds 1 to 5, at
both levels (24 of 24 runs each). ``frames`` and ``frames_resets`` ran at
92c0e63, the other runs at 621b216, whose cases are the same for them.
``make unit`` and ``make model-test`` pass. Cycles and wall time at bench
seed 1 (``frames_resets`` at seed 2), before and after run side by side:

.. list-table::
   :header-rows: 1

   * - run
     - cycles before, 40 and 48 links
     - cycles now
     - wall time before
     - wall time now
   * - ``frames``
     - 99,331 and 119,267
     - 114,321 and 137,607
     - 13.4 s and 19.9 s
     - 15.7 s and 23.7 s
   * - ``frames_resets``
     - 155,481 and 183,373
     - 170,515 and 201,705
     - 21.0 s and 30.7 s
     - 23.0 s and 34.2 s
   * - ``kills_frame_losses``
     - 131,275 and 132,637
     - 148,753 and 152,845
     - 17.7 s and 22.1 s
     - 20.3 s and 25.7 s

The bench was built as the seed sweep builds it, with the kit's cell and SRAM
models. Every run grows by 10 to 19 % in wall time. At bench seeds 2 to 5,
with three runs side by side, ``frames_resets`` took up to 44.7 s at 48
links.

Not run: the seed sweep beyond bench seed 5, the other nine runs beyond seed 1,
the probes at 48 links and at other seeds, the sign-off's bench, coverage and
mutant checks with the new cases, and the gate-level runs.

Outer entries of the push window
--------------------------------

The section Mutant 33 found the push bits of the window's outer entries
untested. This section replaces its first bullet of what the patterns leave
out for entry *r* - 1 (commit 16bf5f0, testbench only).

We worked out when the push bit of an outer entry is the only cover of a
busy frame. The front end samples its busy flag at the start of each
busy-return frame, and an agreeing front end holds an event from 3.5 cycles
after the bank applies its push until 3.5 cycles after the model drains it.
A scratch copy of the testbench logged bank 0's pushes, dispatches and
histories beside the front end's snapshots. Taking the sample's time less 3.5
cycles as its place in the model, the sample lies 14.75 - *f* cycles before
the edge at which links 0 to 3 act and 15.75 - *f* before the edge of links 4
to 7, where *f* is the rising edge of ``rx_fclk`` after ``core_clk`` in
periods. Every frame of link delay adds four cycles, so the sample is always
1.75 to 3.75 cycles older than *r* frames. The probes measured 13.88 to 14.42
cycles for links 0 to 3 and 14.88 to 15.62 for links 4 to 7 at ``rtt`` 3, on
both sides of *f* = 0.75.

Which entry holds the sample then depends on where the acting edge lies
against the bank's closes, which the time of the core reset sets. With *q*
the number of edges from the acting edge to the next close (0 when the edge
is a close), the sample falls in entry *r* - 1 in these cases and in entry
*r* otherwise:

.. list-table::
   :header-rows: 1

   * - links
     - ``rx_fclk`` phase *f*
     - entry *r* - 1 at
   * - 0 to 3
     - above 0.75
     - *q* = 0 or 1
   * - 0 to 3
     - below 0.75
     - *q* = 0
   * - 4 to 7
     - above 0.75
     - *q* = 0
   * - 4 to 7
     - below 0.75
     - never

In entry *r* - 1, the push of an event is the only window bit when it was
applied in the sample's own period, no other push lies in entries *r* to
*r* + 2 and the link was empty at some edge of entry *r*. At readout 1 every
busy sample has its push in its own period. The lone-link patterns left *q*
to chance, so bit 2 is caught in some runs and not in others. On a scratch
copy with bit 2 forced, ``reconcile`` at seed 1 with the testbench before this
change fails in two patterns at ``rtt`` 3, while the run record above found
``short_events`` at seed 1 passing.

Entry *r* + 2 is different. Its push is the only cover only for a sample in
entry *r* + 1 of an event pushed in *r* + 2 and drained within *r* + 1. A
sample in entry *r* or *r* - 1 that falls in such an event also finds the
link busy throughout entry *r* + 1, or the push of entry *r* or *r* + 1. A
sample reaches entry *r* + 1 only when it is more than 4 *r* + 4 cycles
older than the acting edge. The testbench's clocks keep that below 4 *r* + 4
at every phase, since the largest lag, 15.75 - *f* at links 4 to 7, stays
under 16 cycles for every *f* that we probed. The entry is not redundant in the
block, because a synchronizer in the frame FIFO that resolves a cycle late
(*j* (*n*) = 1 in the specification's Dispatch) adds the missing cycle. The
simulator models no metastability, so no pattern of this testbench can reach
it, and bits 5 and 13 stay uncaught.

The new patterns run in ``short_events`` after the fourteen lone-link
patterns. Each has a lone link of bank 0 with an agreeing front end and
``persist`` at 1, about 3,000 cycles of accepts, and sets *f* by stretching a
low phase of ``rx_fclk`` to the chosen phase before the reset. The core
reset is then released a set number of ``core_clk`` falling edges after the
start of a busy-return frame, which fixes *q*. Every link must count no
mismatch.

.. list-table::
   :header-rows: 1

   * - ``rtt``
     - link
     - readout
     - accepts apart (cycles)
     - ``rx_fclk`` after ``core_clk``
     - reset release
     - *q*
   * - 3
     - 1
     - 1
     - 9 to 17
     - 10.9 ns
     - 0
     - 0
   * - 3
     - 6
     - 2
     - 11 to 17
     - 10.9 ns
     - 1
     - 0
   * - 3
     - 2
     - 3
     - 12 to 18
     - 5.0 ns
     - 1
     - 0
   * - 8
     - 3
     - 1
     - 10 to 17
     - 10.9 ns
     - 1
     - 1
   * - 8
     - 5
     - 2
     - 9 to 17
     - 10.9 ns
     - 1
     - 0
   * - 8
     - 0
     - 3
     - 13 to 17
     - 5.0 ns
     - 1
     - 0

The *q* of each release comes from a calibration run of the scratch copy.
Results, from the same kind of builds as above:

.. list-table::
   :header-rows: 1

   * - RTL, level
     - runs
     - result
   * - bit 2 forced, ``rrs``
     - ``reconcile`` at seed 1, testbench before this change
     - fails (readout 1, accepts 9 to 15 cycles apart, link 0 counts 55
       mismatches; readout 1 at 4 to 16, link 1 counts 47)
   * - one of bits 5, 7 or 13 forced, ``rrs``
     - ``reconcile`` at seed 1, testbench before this change
     - each passes
   * - bit 2 forced, ``rrs``
     - ``short_events`` at seed 1
     - fails in the three new patterns at ``rtt`` 3 (26, 32 and 31
       mismatches)
   * - bit 7 forced, ``rrs``
     - ``short_events`` at seed 1
     - fails in the three new patterns at ``rtt`` 8 (28, 19 and 34
       mismatches)
   * - bit 2 forced, ``rrs``
     - ``reconcile`` at seed 1, with the new patterns
     - fails with 5 misses, the three new patterns at ``rtt`` 3 among them
       (22, 33 and 36 mismatches)
   * - bit 7 forced, ``rrs``
     - ``reconcile`` at seed 1, with the new patterns
     - fails with 3 misses
   * - committed RTL, ``rrs`` and ``rrs48``
     - ``reconcile`` at bench seeds 1 to 5
     - passes at every seed at each level (50.9 to 58.5 s at 40 links, 76.9
       to 100.8 s at 48, with other jobs on the machine)

.. list-table::
   :header-rows: 1

   * - ``reconcile`` at seed 1
     - before
     - with the new patterns
   * - cycles, 40 links
     - 352,401
     - 375,142

The wall times before and after were not measured side by side, so they are
not compared.

Not run: all twelve runs at seed 1 with this change alone (the sign-off's
bench check of the merged testbench runs them, run record *Release 1.6 at
one commit*), bits 5 and 13 forced with the new patterns, the
new patterns at seeds other than 1 on the scratch copies, ``rrs48``'s
scratch copies, the sign-off's mutant check, the gate-level runs and the
idle side of busy-any (an agreed idle frame that a lost outer push bit would
allow), which we did not examine.

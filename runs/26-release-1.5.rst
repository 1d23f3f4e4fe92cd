Release 1.5
===========

Release 1.5 mends four faults of the link model's corrections (design
review, P1 to P4), narrows two checks that were weaker than the requirements
(P5, P6), and puts the changed bank into release 1.3.1's routed databases as
a functional ECO with a second stage that balances the busy-return lanes.

Testbench
---------

Two runs changed in both design descriptions, which the sign-off limits to
twelve runs: ``kills_frame_losses`` holds the new cases, and
``frames_resets`` plays the ``frames`` and ``resets`` runs at bench seed 2.
Each case judges the front ends' derandomizers against depth less margin and
the mismatch counters, at the ports and registers. On the RTL of release 1.4
(bench seed 1, 40 links; every seed fails at both levels):

.. code-block:: text

   done kills on a backlog at readout 14 with a front end of 13: link 0 front end held 87 events, above the limit of 60
   ... link 0 counted 237 mismatches for 361 completions, above the bound of 28 (completions / 14 + 3)
   not-busy correction at readout 500: link 13 front end held 65 events, above the limit of 64
   slower front end with no frame lost: link 34 front end held 61 events, above the limit of 60
   slower front end after a lost frame: link 34 front end held 116 events, above the limit of 60
   single lost frames on agreeing links: link 2 counted 2 mismatches, expected 0   (links 13, 16, 27, 38: 3, 2, 5, 2)

The case of the slower front end with no frame lost was added to tell the
two failures of P3 apart, and found that the full flag's step ahead (F4)
did not cover a front end slower than its model even with unbroken frames.

Two older expectations followed the old rules and were corrected to the
specification: ``reconcile`` (the last done of a fast front end comes with a
frame that says idle, which takes no done kill, so a fast link counts two
mismatches in that step; a new step covers a kill at an occupancy of two)
and ``review`` (the event kept by a stale kill is rescheduled behind the
removed ones and no longer outlasts the front end's copy, so one mismatch,
not two).

Mutant 16
---------

The sign-off's draw left one mutant of the head entry alive at both levels:

.. code-block:: text

   16,all,survived,,"rtl/rrs_bank.sv:971: g_bank[1].u_bank.link[0].refill_time[11] stuck at 1 in 'refill_time - now', ..."

The compare decides only where a refill returns at the edge at which the
head drains with the next register empty. With bit 11 forced, a refill time
below ``now`` + readout, or 30,720 cycles or more ahead of ``now``, takes the
wrong arm of the bound. No run reached either. A scratch bench that printed
every such refill inside the design saw none below the bound in any run at
seeds 1 to 3 (40 links) and 1 and 2 (48 links), and we found no input that
gives one on link 8: its pair wins port 1 in every cycle, so its refills are
never late, and an event stored behind another lies at least one readout
after that one's head time. This is reasoning, not a proof, so the low case
stays untested. The far case needs a ``tail`` that a stale kill left far
ahead (*Florissant-RRS specification*, Link model).

``kills_frame_losses`` now ends its kill cases with that case on link 8
(commit 8d68556). A backlog of 62 events at readout 510 and margin 0 puts
``tail`` about 31,000 cycles ahead. A stale kill removes them and keeps two
events issued during it, and a second stale kill, 576 cycles later, takes
the head at the edge where the refill of a third event returns. That event
must take the head one readout after the forced drain. Each pass expects two
mismatches and the occupancy of the front end. Two passes 6,144 cycles apart
give the far refill time both values of bit 11.

.. list-table::
   :header-rows: 1

   * - RTL, level
     - ``kills_frame_losses``, Verilator builds
   * - commit 8d68556, ``rrs``
     - pass at seeds 1 to 5, 56,955 to 57,009 cycles (46,517 before at seed 1)
   * - commit 8d68556, ``rrs48``
     - pass at seeds 1 to 5, 57,931 to 57,975 cycles
   * - scratch RTL with mutant 16, both levels
     - fails at seeds 1 to 5 in the first pass; the second pass, with bit 11
       set in the far time, passes

.. code-block:: text

   BENCH FAIL kills_frame_losses, cycle 26584, 331637960: stale kill at a far refill from cycle 23841: link 8 occupancy reads 3, expected the front end's 1
   BENCH FAIL kills_frame_losses, cycle 26664, 332637960: stale kill at a far refill from cycle 23841: link 8 counted 3 mismatches, expected the two stale kills

The run also passes in the simulator at seed 1 at both levels, and fails
there on the mutant (40 links). The other eleven runs pass at seed 1 at both
levels. A scratch prototype of the case, with a core reset between the
passes, passed at seeds 1 to 20 at both levels and failed on the mutant at
each of them. At commit 8d68556, ``signoff run signoff/rrs.toml --only
mutants -j 3`` catches mutant 16 with ``kills_frame_losses``: 96.7 % (29 of
30) and 95 % (19 of 20), against 93.3 % and 95 % in the release sign-off of
``rrs``. Survivors 29 (the state gate's reset term in bank 0) and 91
(control) remain.

On ``rrs48`` the same check catches it too: 96.7 % (29 of 30) and
90 % (18 of 20), against 93.3 % and 90 % in its release sign-off, with
survivors 28 (the same reset term), 91 and 105 (control, ``lane_balance[k]
!= 8'hff`` inverted in bank 5's ``lane_behind``). Survivor 105 has no test
yet.

Not run for this case: the gate-level runs, the project's seed sweep
(``make check-seeds``) of the committed testbench beyond seeds 1 to 5, the
simulator beyond seed 1, and the other runs beyond seed 1. The low case of
the compare (a refill time below ``now`` + readout) has no test, since no
input was found that reaches it on link 8.

Rules and RTL
-------------

The rules were written into the specification first, then into the bank,
the reference model and the bank's unit testbench, and reviewed again
(design review, rows Q1 to Q5). The top-level runs steered the changes:

.. list-table::
   :header-rows: 1

   * - RTL
     - change
     - seen in the testbench (bench seed 1, 40 links)
   * - 9cae25d
     - done kill at the dispatch edge with the next event on the killed
       head's time and ``tail`` one readout back; bound at head entry; stale
       drains keep ``tail``; push guard; persistence cleared and re-arming
       at a gap
     - readout 14: 28 mismatches for 336 completions (bound 27), front end
       at 60; slower front end after a loss: 62 events (limit 60)
   * - ab4451c
     - a balance of -2 or below stays armed at a gap; the refill bound
       dropped to shrink the patch
     - readout 14: 66 events and 127 mismatches; without the refill bound
       the shift of a kill was lost where the head drained before the next
       refill
   * - b27d568
     - refill bound restored; the head register keeps the next event's
       bound when it drains before the refill; one more step in the full
       term at -2 or below
     - readout 14: 24 mismatches for 336 completions; slower front end 60
       with no loss and 60 after the loss; every case passes
   * - 95b4373
     - a done kill needs a balance of two at least (review Q3)
     - unchanged figures

The other RTL commits of the release (fc020fb, d2c0268, 7362dc4, 277a42c)
change timing and the patch's shape only, with the same testbench figures.

Functional ECO trials
---------------------

The release was planned as a functional ECO on release 1.3.1's rebuilt
databases, as in release 1.4. Synthesis of the changed bank copied far more
than the changed logic: the patch generator proves nets equal by value and
copies the cones of changed registers down to proved nets, and the head,
tail, held and occupancy registers of every link changed.

.. list-table::
   :header-rows: 1

   * - trial (RTL, level)
     - gates copied
     - placement of the patch
     - setup at placement, after repair
   * - d2c0268, ``rrs``
     - 19,627
     - centroids, legalized (2,568 cells moved over 12 rows)
     - -43.6 ns, -9.0 ns (2,383 endpoints); stopped
   * - ab4451c, ``rrs`` (patch kept the released adder)
     - 14,144
     - centroids, then the global placer with standing cells locked
     - -1.16 ns, -1.14 ns; routed -1.35 ns
   * - 95b4373 and 277a42c, ``rrs``
     - 16,491
     - as above
     - -4.07 ns; repair taken back as worse
   * - 491a6cb, ``rrs48``
     - 19,804
     - as above
     - -2.79 ns (now to head_time), repair taken back
   * - 136d7d4, ``rrs``
     - 19,993
     - as above
     - -3.29 ns on head_time and -2.79 ns on a head clock gate's enable

The worst paths ran from the bank's time base ``now`` through the bound at
head entry into ``head_time``, and from ``occupancy`` through the head
register's clock enable. With every standing cell locked the repair could
only size and buffer the copied cones, and the laypnr repair took its own
changes back when full timing came out worse. Three RTL restructures of these
paths (7362dc4, 277a42c, 491a6cb) did not bring the ECO near zero, so both
levels were laid out again from synthesis (``make implement``), which the
issue allowed. The flow closed ``core_clk`` at placement with +0.079 ns
(``rrs``) and +0.158 ns (``rrs48``).

The new layout keeps the floorplan's 46 % starting utilization, so the L
grows with the cells: 2,417.30 x 2,249.44 um (``rrs``, 5,437,571 um2 against
the goal of 5,190,000) and 2,577.84 x 2,399.04 um (``rrs48``, 6,184,341 um2
against 5,950,000). The goals stand in ``signoff/pending``. The ECO's scripts
stay in the tree (``flow/eco_dump.tcl``, ``flow/eco_patch.py``,
``flow/eco_function.tcl``, ``scripts/frozen_except.py``,
``scripts/patch_paths.tcl``) and run at commit f0a46d3 (release 1.4's ECO)
and 136d7d4 (the last trial above), outside the sign-off and CI.

New layouts
-----------

Both levels ran the flow from synthesis in the working checkout, side by
side (``make LEVEL=LEVEL final``, about 10 minutes each to the final
database with the lane stage). ``rrs48`` is the layout of commit a16dad6; no
later commit changes an input of its stages except the text of
``flow/backend.mk``, which the stages' stamps read, so its database was kept
and the later checks ran with ``make -o build/rrs48/route/rrs_final.def``.

``rrs`` needed two more builds for its request launch branch. Its new tree
reaches the port registers at a mean of about 3.28 ns at ss, and with one of
the branch's three delay stages kept (release 1.3.1's choice) the launch
flops came at 2.552 ns:

.. code-block:: text

   FAIL  clocks       21 of 22 items passed, 1158 s
           fail port_skew/func/ss_100C_1v60/core_clk: 0.7272 ns (at most 0.5), u_req_tx.launch.frame_flop/CLK at 2.552, mean 3.279; 13 of 56 port registers over

That first sign-off run was stopped there. Keeping two stages moved the
launch flops to 2.581 ns only (a clkbuf_2 adds 0.16 ns), and keeping all
three, with the clkdlybuf4s15_2, to 2.879 ns (commit ebbb5dc). The tree
itself reads:

.. list-table::
   :header-rows: 1

   * - level, build
     - core_clk insertion (limit 3.5 ns)
     - skew (limit 0.6 ns)
     - earliest sink
   * - ``rrs``, one delay stage
     - 3.595 ns
     - 1.079 ns
     - launch frame flop, 2.425 ns
   * - ``rrs``, three delay stages
     - 3.600 ns
     - 0.630 ns
     - launch frame flop, 2.879 ns
   * - ``rrs48``
     - 3.523 ns
     - 0.596 ns
     - a bank register, 2.835 ns

Sign-off of ``rrs48``
---------------------

``signoff run signoff/rrs48.toml --record`` (66 minutes):

.. code-block:: text

   FAIL  clocks       21 of 22 items passed, 1418 s
           fail port_skew/func/ss_100C_1v60/rx_fclk: 0.74132 ns (at most 0.5), u_busy_rx.rise_frame$_DFF_P_/CLK at 2.075, mean 2.817; 26 of 27 port registers over
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL rrs48 (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, rebuilt, levels, faults

The 26 capture flops sit between 1.97 and 2.19 ns at ss (the project's
rx_fclk spread 0.046 ns), so the register that moves the sign-off's mean of
27 port registers to 2.817 ns is not one of them; it was not identified in
this release. Every other check passed: setup +0.039 ns and hold +0.092 ns
at ss, +0.109 ns hold at ff, power 76.08 mW, IR drop 0.020 %, 0 DRC markers,
LVS, antennas, routing, equivalence, crossings, coverage 99.07 % and 98.40 %,
mutants 93.3 % and 90 %. The project's checks: reset simulation 0 unknown in
299 checks, scan 10 chains and 11,584 flops with 0 wrong bits, hand-off
read-back all pass, rx_fclk spread 0.046 and 0.060 ns, busy-return lanes
within 0.3 ns both ways at every corner (least margin 0.051 ns), clock slew
within limits; clock tree insertion 3.523 ns (miss), request lanes up to
0.311 ns early at ss against the 0.30 ns aim (miss), the timed release
simulation's ``tx_fclk`` high phase 6.187 ns at ss against 6.237 +- 0.050 ns
(fails on the edge; ff passes at 6.197 ns), and the seed sweep 238 of 240
runs (``reconcile`` at seeds 8 and 19).

Sign-off of ``rrs``
-------------------

``signoff run signoff/rrs.toml --record`` at commit afdb4af on the layout
of commit ebbb5dc (all three delay stages kept), 59 minutes:

.. code-block:: text

   PASS  clocks       22 of 22 items passed, 941 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN rrs (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.041 ns and hold +0.094 ns at ss, power 65.20 mW (release 1.2's aim
65.0 mW, missed; clock network 16.83 mW), IR drop 0.020 %, clock-pin slew
136 ps, 0 DRC markers, LVS, antennas, routing and equivalence pass, coverage
99.07 % and 98.40 %, mutants 93.3 % and 95 %. The project's checks: reset
simulation 0 unknown in 299 checks, scan 10 chains and 9,945 flops with 0
wrong bits, hand-off read-back all pass, rx_fclk spread 0.044 and 0.060 ns,
busy-return lanes within 0.3 ns both ways at every corner (least margin
0.045 ns), clock slew within limits; clock tree insertion 3.600 ns and skew
0.630 ns (misses), request lanes up to 0.326 ns early at ss against the
0.30 ns aim (miss), the timed release simulation at ss fails (``tx_fclk``
high phase 6.170 ns against 6.237 +- 0.050 ns, and 51 violations not
excused, bank ``head_time`` setups in the first 10 ns and two setups of
``u_ring_if.core_clear``; see `Violations of the timed release simulation`_),
and the seed sweep 238 of 240 runs (``reconcile`` at seeds 10 and 13).

Violations of the timed release simulation
------------------------------------------

On the views of both new layouts the slow corner reported 51 (``rrs``) and
9 (``rrs48``) timing violations that no class excuses. They came from the
first clock edges after power-up and from the asynchronous assertion of the
core reset into ``u_ring_if.core_clear``. A fault of the SDF moved the
second kind to other phases and corners, so it was mended first.

- The SDF gave the flops' asynchronous set and clear arcs 0 ns, because
  static timing leaves them off unless asked. The core reset synchronizer's
  second flop takes 0.47 ns from ``RESET_B`` to ``Q`` and the set of
  ``u_ring_if.core_clear_wanted`` 0.95 ns, so each assertion reached the
  registers behind it up to 1.1 ns early. The SDF is now written with the
  arcs on (commit 4338b03), and its other delays move by 8 ps at most.
- The first ``core_clk`` edge reached the registers 9.4 ns after the
  power-up resets, while the core reset was still settling the netlist from
  unknown. In bank 0, link 7, the reset reached ``now[6]`` at 5.58 ns and
  the adder behind it settled the ``head_time[7]`` input at 9.14 ns, and
  the head gate, whose enable settled at 10.80 ns, passed an unknown edge at
  9.56 ns. The setup check thus tripped on a register without reset that
  held an unknown value anyway. The clocks now start 50 ns after the resets,
  and each reset still lasts 250 ns with the clocks running (commit
  c87643f). With the set and clear arcs on, static timing puts the last data
  pin that the core reset reaches 19.4 ns after the pin (``rrs``, ss).
- ``u_ring_if.core_clear`` samples ``core_clear_wanted``, which the core
  reset sets asynchronously, through one ``a21boi``. Static timing reports
  the register met (+10.561 ns from ``core_clear_wanted``), since the path
  from the pin runs through a set arc and the reset pins are bounded only
  up to reset pins. With the arcs on it reads 6.201 ns from the pin, which
  no check compares with the clock. At one of the testbench's 16 assertion
  phases the input changes in the setup window, at ``rrs`` ss before the
  SDF fix and at ``rrs`` ff and ``rrs48`` ss after it. The register takes
  its old or its new value, as for an assertion a little later or earlier,
  so this is the asynchronous assertion and not a timing fault of the
  layout. The report excuses it within two periods of an assertion at
  registers without reset whose data comes from a register that the core
  reset sets or clears, directly or through one gate with no other input
  that the reset reaches (commit 1d0b8db). These are 11 registers at each
  level: ``core_clear``, ``u_history.write_address[8:0]`` and the ring
  side's first flop of ``ring_clear_answer``.

Before, the ``rrs`` report read:

.. code-block:: text

   slow: FAIL timing violation at 9.212 ns: setup of g_bank[0].u_bank.link[1].head_time[12]$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_1, no listed role), short by 0.209 ns, not excused
   slow: FAIL timing violation at 6745.723 ns: setup of u_ring_if.core_clear$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_1, no listed role), short by 0.075 ns, not excused

and after the three commits:

.. code-block:: text

   cell roles in the netlist: ... 11 registers without reset one gate behind the core reset, ...
   slow: timing violations: 0 before the first release, 524 within two periods of an assertion, 14 at synchronizer flops, 0 not excused
   fast: timing violations: 0 before the first release, 226 within two periods of an assertion, 4 at synchronizer flops, 0 not excused
   fast: within two periods of an assertion, setup at registers without reset one gate behind the core reset: 2 on 1 cells, u_ring_if.core_clear$_DFF_P_ 2

Violations not excused, from ``make sim-release`` on copies of each level's
release 1.5 views, in the order of the commits:

.. list-table::
   :header-rows: 1

   * - level, corner
     - release 1.5 run
     - SDF with set and clear arcs
     - clocks 50 ns late
     - new class
   * - ``rrs``, ss
     - 51 (49 ``head_time``, 2 ``core_clear``)
     - 28 (``head_time``)
     - 0
     - 0
   * - ``rrs``, ff
     - 0
     - 2 (``core_clear``)
     - 2
     - 0
   * - ``rrs48``, ss
     - 9 (8 ``head_time``, 1 ``tail_time``)
     - 56 (54 bank times, 2 ``core_clear``)
     - 2 (``core_clear``)
     - 0
   * - ``rrs48``, ff
     - 0
     - 0
     - 0
     - 0

With the arcs the synchronized reset reaches the clock gates later, and the
violations excused within two periods of an assertion rose from 268 to 524
(``rrs``, ss) and from 426 to 528 (``rrs48``, ss), all in their existing
classes. The excused violations before the first release went to none. Both
levels still fail at ss on the ``tx_fclk`` high phase alone (6.170 and
6.187 ns against 6.2375 +- 0.05 ns, 264 testbench failures each), which
this work does not treat. The fast corner passes on both levels.

The new class was seen to fail on a bad input: the ``core_clear`` violation
of ``rrs`` at ff moved 30 ns later, out of the window, and a bank
``head_time`` setup put inside the window both failed as not excused.
``RELEASE_LATE_ENABLE=6.5`` on ``rrs`` still fails every release at both
corners.

Two weaknesses stay open. No check times the paths from a reset pin
through the set and clear arcs, which reach data pins up to 19.4 ns
(``rrs``) and 17.8 ns (``rrs48``) after the pin at ss, against the
assertion window of 24.95 ns. The simulator does not model metastability,
and ``core_clear`` can go metastable in silicon at the edge that the
assertion meets.

Seed sweep of the reconcile run
-------------------------------

The done-flag cases that ``reconcile`` gained for surviving mutants failed at
two bench seeds of each level in the release's sweep (``make check-seeds``):

.. code-block:: text

   rrs, seed 10:   done flags after five quiet cycles: link 0 counted 5 mismatches, expected 2 or 3
   rrs48, seed 19: done flags after a gap and busy frames: link 0 counted 5 mismatches, expected 2 or 3

We reproduced all four runs alone and traced link 0 of bank 0 in a scratch
copy of the testbench. The RTL follows the specification (Reconciliation,
done balance). Each link held three events at readout 300, and two frames
of done flags with nothing completed took the balance to two. The done kill
left it at one, and the model's second event moved up with the killed
head's time, so it was still held when the front end completed its first
event. Where that done reached the bank one dispatch ahead of its drained
period, which the one-frame tolerance allows at some phases of ``rx_fclk``,
the balance reached two again and the head, then the link's only event, was
killed as well. The front end's two remaining events then brought two
phantoms and a stale kill, 5 mismatches against 3 where the done came with
its period. The stimulus, not the RTL, was phase dependent. Which case
failed also moved with the timing of the run before it: played alone, seed
10 at 40 links failed in the gap and busy frames case instead.

The testbench now starts two events in the cases that expect a kill (commit
5b1a5b5). The model's last event then drains with the front end's first
completion, so no second kill can follow. Each link counts the kill, the
phantom for the front end's last event and the stale kill at the phantom's
end, and the case now expects exactly 3 (commit 6d4a37a). The phantom is
timed from its correction, so it outlasts the front end's last event by a
round trip and the persistence. The former range of 2 or 3 let a link whose
kill is counted but never applied pass at some phases.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``reconcile``, bench seeds 1 to 20, ``rrs``
     - 18 of 20 (10 and 13 fail)
     - 20 of 20, every link 3 in each killing case
   * - ``reconcile``, bench seeds 1 to 20, ``rrs48``
     - 18 of 20 (8 and 19 fail)
     - 20 of 20, every link 3 in each killing case
   * - ``make check-seeds``, ``rrs``
     - 238 of 240
     - 240 of 240 (559 s with six processes)
   * - ``make LEVEL=rrs48 check-seeds``
     - 238 of 240
     - 240 of 240 (743 s with six processes)

The sign-off's mutant check on the RTL before these cases (commit 491a6cb,
40 links, the design description's twelve runs) left six survivors in the
logic that they judge. Each was put by hand into a scratch copy of
``rrs_bank.sv``, in the bank that the draw names, and the corrected
``reconcile`` run fails every one at seeds 1, 10 and 13 (40 links) and 1, 8
and 19 (48 links):

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - failing case
   * - 17
     - bank 4 fires the gap at the fifth quiet cycle
     - done flags after five quiet cycles (links 32 to 39 count 0), busy
       frames on both sides of five quiet cycles
   * - 31
     - bank 0, lane 3, re-arm inverted
     - done flags after a gap and busy frames (links 3 and 7 count 0)
   * - 95
     - bank 1, lane 0, the only-event term of the kill inverted
     - done flags on the only event (links 8 and 12 count 0)
   * - 97
     - bank 1 keeps the persistence count at a gap
     - busy frames on both sides of a frame gap (links 8 to 15 count 2)
   * - 98
     - bank 4, link 3, done kill never applied
     - all three killing cases (link 35 counts 1, or 2 in the five quiet
       cycles case at seeds 10 and 13)
   * - 103
     - bank 0, link 6, done kill never applied
     - all three killing cases (link 6 counts 1)

Survivor 98 at seeds 10 and 13 counts 2 in the five quiet cycles case, which
the former range passed. Survivor 97 was changed in every link of bank 1,
since the draw names the bank's ``persist_count`` without a link.

The sign-off's mutant check on the corrected testbench (``signoff run
signoff/rrs.toml --only mutants -j 6``, 40 links, 962 s) catches 28 of 30
and 19 of 20, as at the release. Survivors 17, 31, 95, 97 and 98 of the
earlier draw are caught by ``reconcile``, and the survivors left are 16 (a
refill time bit in bank 1), 29 (the state gate's reset term) and 91 (the
consecutive dispatch pulse). The check did not run at 48 links.

Trim cells, lead cells and rx tree
----------------------------------

The first sign-off runs left three layout misses, each traced on the routed
databases before any change was made.

- **tx_fclk high phase and request lanes.** The lane report's duty table
  showed each ``buf_4`` trim cell adding +0.047 to +0.056 ns at ss, where
  the trunk, tap and head of release 1.5's trees gave the rising edge only
  0.05 to 0.13 ns, so the high phase came 0.070 ns (``rrs``) and 0.053 ns
  (``rrs48``, one trim already a ``clkbuf_4``) short and the request lanes
  sat up to 0.326 and 0.311 ns early. Swapping trims in a static timing
  session on the routed databases gave, at ss and ff:

  ============================  ==============  ==============
  trims made ``clkbuf_4``       ``rrs``         ``rrs48``
  ============================  ==============  ==============
  ``trim_3``                    +0.032, +0.039  +0.053, +0.042
  ``trim_3``, ``trim_2``        -0.011, +0.027  +0.010, +0.030
  ``trim_3`` to ``trim_1``      -0.054, +0.015  -0.034, +0.018
  ============================  ==============  ==============

  The ECO now swaps ``trim_3`` and ``trim_2`` at both levels (ae37326).
- **rrs48's rx_fclk port skew.** The sign-off's mean of 2.817 ns is that of
  all 617 ``rx_fclk`` registers, and 452 of them are frame FIFO entries
  behind gates at 2.83 to 2.89 ns, while the 26 capture flops sit at 2.08 ns.
  The builder's tree runs from the root's ``buf_8`` at the pins through
  600 um to a ``buf_2`` and a second ``buf_2`` at the gates (gates at
  1.77 ns, against 0.91 ns on ``rrs``). A ``clkdlybuf4s25_1`` ahead of the
  fence's and every lane's delay cell (ae37326) met the port skew (0.286,
  0.227 and 0.140 ns at ss, tt and ff) but broke the busy-return lanes at ss
  (late clock +0.316 ns on ``rx_data[1]``): its OCV adds to both sides, and
  with the lanes' own spread of 0.07 ns no insertion met all of them. With
  a ``clkbuf_2`` lead the lanes keep 0.023 to 0.027 ns by estimate, and
  stronger cells at the tree's first three levels (``clkbuf_16``,
  ``clkbuf_16``, ``clkbuf_8``) bring the registers 0.26 ns earlier
  (c89b584).
- **core_clk tree.** 23 clock gates of ``rrs48`` under 10 leaf inverters lie
  over 3.5 ns. ``clkinv_16`` at those leaves loaded their parents and took
  the latest sink to 3.553 ns and the skew to 0.694 ns by estimate, so
  nothing was changed; ``rrs``'s tree has 319 gates over 3.5 ns.

The routed databases before the ECO were rebuilt bit for bit (same
checksums of ``rrs_route.odb`` and ``rrs_grt.def``), and ``rrs``'s final DEF
is the same at ae37326 and c89b584. Figures on the layouts of c89b584:

=====================================  ===============  ===============  ===============  ===============
figure (project checks, ss unless      ``rrs`` before   ``rrs`` after    ``rrs48`` before ``rrs48`` after
named)
=====================================  ===============  ===============  ===============  ===============
duty distortion, ss, tt, ff (ns)       +0.070, +0.061,  -0.010, +0.020,  +0.053, +0.046,  +0.010, +0.024,
                                       +0.050           +0.027           +0.042           +0.030
request lanes (ns)                     -0.326 to        -0.246 to        -0.311 to        -0.268 to
                                       -0.055           +0.018           -0.037           +0.002
busy-return lanes, least margin,       0.045, --        0.045, 0.165     0.051, --        0.033, 0.157
ss, ff (ns)
tx_fclk steady high phase, ss, ff      6.170, 6.190     6.246, 6.212     6.187, 6.197     6.228, 6.209
``make sim-release``                   FAIL             PASS             FAIL             PASS
core_clk insertion, skew (ns)          3.600, 0.630     3.600, 0.569     3.523, 0.596     3.523, 0.596
rx_fclk port skew, sign-off, ss (ns)   0.094            --               0.741            0.364
rx_fclk spread over capture flops      0.044            0.044            0.046            0.050
=====================================  ===============  ===============  ===============  ===============

The sign-off's ``clocks`` and ``slack`` checks on ``rrs48``'s new layout
(``--only clocks,slack`` with an output folder of its own) passed: port
skew of ``rx_fclk`` 0.364, 0.271 and 0.179 ns at ss, tt and ff, setup
+0.148 ns at ss in the functional mode, hold +0.109 ns at ff. The figures
of the whole sign-off runs are in the sections below.

Sign-off on the final layouts
-----------------------------

Both levels were signed off again in the working checkout, one whole run at
a time, on the layouts that the flow built at commit c89b584 (``rrs``'s
final DEF is the same as at ae37326). ``rrs48`` ran at commit 4d08896, with
every testbench change of this release merged:

::

    SIGNOFF OPEN rrs48 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  goals        2 of 3 items passed
    goals die_area_um2 | 6.1843e+06 (at most 5.95e+06)
    clocks port_skew/func/ss_100C_1v60/rx_fclk | 0.364 ns (at most 0.5), u_busy_rx.rise_frame$_DFF_P_/CLK at 2.229, mean 2.593
    mutants all | 96.667 % (at least 85), 29 of 30 caught
    mutants control | 90 % (at least 70), 18 of 20 caught

Setup and hold are +0.039 and +0.092 ns at worst over both modes and three
corners, power 76.12 mW on the workload at tt and the static drop 0.020 %
per rail (estimates, as they include the SRAMs). The survivors are 28 (the
state gate's reset term, G10), 91 (the consecutive dispatch pulse) and 105
(``lane_balance[k] != 8'hff`` inverted in bank 5's ``lane_behind``, control
draw), which has no test yet. The project's own checks on the same database
pass but for the core_clk insertion (3.523 ns): lanes, rx spread, clock
slew, utilization (46.6 % at the start, 48.8 % routed), timed release
simulation, reset and scan simulations, hand-off read-back, and the seed
sweep at 240 of 240 runs.

``rrs`` then ran at the same commit on its layout of c89b584:

::

    SIGNOFF OPEN rrs (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    goals die_area_um2 | 5.4376e+06 (at most 5.19e+06)
    mutants all | 96.667 % (at least 85), 29 of 30 caught
    mutants control | 95 % (at least 70), 19 of 20 caught

Functional-mode setup is +0.443 ns at ss and hold +0.120 ns at ff, power
65.20 mW at tt and the static drop 0.020 % per rail (estimates). Its own
checks pass but for the core_clk insertion (3.600 ns, skew 0.569 ns), and
its seed sweep passes 240 of 240 runs. The integration notes were not
updated to these layouts, but for ``make port-clocks``, which was not run
on them.

What was not run
----------------

No release run with ``--release``: the pending rows make it fail by
definition. No clean clone rebuilt the layouts; both were built in the
working checkout (CI's clean checkout runs the flow through placement). The
``rrs48``'s port register that pulls the ``rx_fclk`` mean was not analysed
at that point. After the release simulation's three commits no sign-off run
was made, ``RELEASE_LATE_RISE`` was not run again, and
``RELEASE_LATE_ENABLE`` ran on ``rrs`` only. The corrected testbench has not
run on the synthesized or final netlists (the sign-off's gatesim check), and
the hand-made survivors were not run at other seeds than those named.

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
``u_ring_if.core_clear``; not analysed), and the seed sweep 238 of 240 runs
(``reconcile`` at seeds 10 and 13).

What was not run
----------------

No release run with ``--release``: the pending rows make it fail by
definition. No clean clone rebuilt the layouts; both were built in the
working checkout (CI's clean checkout runs the flow through placement). The
failing timed release simulations, the two failing seeds of each level and
``rrs48``'s port register that pulls the ``rx_fclk`` mean were not analysed.

Release 1.6
===========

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

Testbench of release 1.3.1
==========================

Release 1.3 left ``rrs48`` unsigned because the testbench's reconcile run
read a phantom's occupancy after the phantom had drained (review K12). For
release 1.3.1 the testbench and its front-end model are open for additions,
and the RTL, constraints, flow and layout stay as release 1.3 left them. This
record gives the ring timing that every wait now follows, the faults moved
into every bank, the new last-bank run, the tests added for the survivors of
the sign-off's draw, and each new or changed check seen failing. The commit
is f152059. Every figure below is from Verilator builds of the testbench the
way the sign-off builds it, at both levels (``rrs`` with 40 links, ``rrs48``
with 48), unless a line names a sign-off run.

Ring timing
-----------

The testbench measures every answered ring read with no gaps between its
bytes and keeps the longest of the run. A read took 82 core cycles at 40
links and 86 at 48, since the ring passes one more bank node. Every wait or
readout that ring reads must fit in is derived from that figure with one
read of margin (``ring_span``), and a check whose reads end after the state
that they read has ended fails the run (``expect_in_time``). The waits and
readouts that changed:

.. list-table::
   :header-rows: 1

   * - case
     - before
     - now
     - 40 links
     - 48 links
   * - reconcile, phantom readout
     - 300, four reads
     - lead 4 (rtt + P + 3) plus the group's reads and one, in groups that
       keep it at 511 or less
     - 442, groups of 4
     - 462, groups of 4
   * - reconcile, after the phantom reads
     - 400 cycles
     - front ends drained, the lead and the settle time
     - derived
     - derived
   * - reconcile, stale readout
     - 150
     - three chained events outlast the occupancy reads
     - 193
     - 230
   * - reconcile, faster model readout
     - 80, reads after 300 cycles and every mismatch read
     - the reads, right after the front ends are idle, end before the model
       alone drains its twelfth event
     - 90
     - 108
   * - reconcile, slower front-end readout
     - 100
     - at least 100, so that the balance stays negative over the reads
     - 100
     - 100
   * - reconcile, waits of 1,200 cycles
     - fixed
     - three times the longest enabled readout, or the front ends drained
     - derived
     - derived
   * - review, stale kill with a new event
     - readout 300
     - at least 150 + 16 + two reads
     - 330
     - 338
   * - review, slower front end
     - a read at 360 cycles
     - held to the time the front end stays behind, 24 of its readouts
     - derived
     - derived
   * - ring traffic, occupancy after five accepts
     - readouts 400 and 300
     - at least five accepts and three reads, and 100 more
     - 300 and 400
     - 306 and 406

With the former readout of 300 set again (``+phantom_readout=300``) the
reconcile run fails at 48 links, on the check itself and on the timing
check:

.. code-block:: text

   NOTE reconcile, cycle 29926: a ring read takes 86 cycles; phantom readout 300 in groups of 4, ...
   BENCH FAIL reconcile, cycle 34837: phantom: link 29 occupancy reads 0 while its front end is busy, expected 1
   BENCH FAIL reconcile, cycle 34837: phantom: the reads ended at cycle 34837, after the state they check ended at 34767

Faults in every bank
--------------------

The per-link faults of the reconcile run take their links from the size
that the block reports. Each kind takes one place in every bank, which is
its number in the last bank and moves three links down per bank below it,
so the last bank's link 7 (47 or 39) is a phantom at both levels. Lost and
extra done flags, new in the front-end model (``drop_done`` was there but
unused, ``extra_done`` is added), take two places each, so every place of
every bank carries a fault. The checks stay as they were and gain some:
occupancy 1 while the front end is busy and 0 after it drains, a mismatch on
each faulted link, none elsewhere in the phantom case, and now a balance of
0 once a faulted link is idle (an agreed idle frame clears it). Counters are
cleared and read on the faulted links alone, where the run had read every
enabled link.

The done-kill case spreads its fast front ends over links 0, 2, 5 and 7 of
each bank (0 to 3 before), so each lane still serves one correcting and one
agreeing link and each half of a bank holds both. It now starts with a
phantom on every link, each counted once or twice, and its final counts are
taken above those.

Last bank
---------

The new run ``last_bank`` enables the last bank's eight links at distinct
readouts (12 to 47 cycles) with a threshold of six. Forty accepts run first
with the frames stopped, so that every hold decision follows the exact model
of the drains, then forty with frames, with agreement expected on every link
and every request counted at every link's front end. Three links then lose
their done flags and must count mismatches alone, one link of each half is
enabled anew and must hold accepts until a frame reports it idle, and four
links take phantoms that are read while they last. It is the covering test
of review K4.

A one-cycle-late drain compare in bank 5 alone (a scratch copy of
``rrs_bank.sv`` with ``> 0`` for ``>= 0`` where ``BANK == 5``) fails the run
at 48 links with 18 misses. So does a four-cycle-late compare, and an
inverted one:

.. code-block:: text

   BENCH FAIL last_bank, cycle 1371: accept of edge 1348 held at edge 1365 although no enabled link was at 6 events
   BENCH FAIL last_bank, cycle 1371: throttle 1 in the cycle after edge 1365 with 3 words, 3 at the head before, and a hold of 0

Before the frames-stopped half was added, both late compares passed the
run: with frames running, the testbench's model lets a link whose drains
were reconciled hold one event more (the balance may lag one frame), so a
decision near the threshold is not judged.

Survivors
---------

The sign-off's mutated RTL of release 1.3 (the same RTL) was built with the
new testbench, and every mutant of its draw was run from all ones, as the
sign-off runs them, until a run failed. The draw of ``rrs48`` is that of a
release 1.3 function run without the reconcile run, which drew the same
mutants, since the draw follows the RTL alone.

.. list-table::
   :header-rows: 1

   * - level
     - all, caught
     - control, caught
     - survivors
   * - ``rrs``, release 1.2 and 1.3
     - 29 of 30
     - 19 of 20
     - 24 (state gate), 91 (dispatch)
   * - ``rrs``, this testbench
     - 29 of 30
     - 19 of 20
     - 24 (state gate), 91 (dispatch)
   * - ``rrs48``, release 1.3 without the reconcile run
     - 23 of 30
     - 12 of 20
     - 19, 21, 22, 23, 25, 28, 33; 90, 91, 94, 96, 103, 104, 107, 108
   * - ``rrs48``, this testbench
     - 29 of 30
     - 19 of 20
     - 23 (state gate), 91 (dispatch)

The survivors of ``rrs48`` that the moved faults did not catch got tests of
their own, each a case that the specification fixes for every link:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it breaks
     - the test that catches it, and its first miss
   * - 25, a disable that does not cancel port 1's refill of bank 4's link 1
     - a load into a disabled link
     - the disable-in-refill trials on every bank: "re-enabled after a
       disable in a refill: link 33 counted 7 mismatches"
   * - 33, the balance of a bank 3 link held at every dispatch
     - the done balance of one link
     - fast links in both halves: "done kills and a stale kill: link 29
       counted ... expected 4", and lost done flags on every place
   * - 94, bank 5's dispatch gate closed at an enable write
     - a new link that is never unconfirmed
     - new links of each half in the last bank: "accept of edge 10465
       issued at edge 10467 while a link held 6 events or was unconfirmed"
   * - 108, bank 1's link 1 never takes a phantom
     - the phantom of one link
     - a phantom on every link: "link 9 counted 13 mismatches, expected 1
       or 2"
   * - 19, bank 1's lane 2 never agrees idle
     - the clear of the balance
     - fast links in both halves: "link 10 counted 3 mismatches after the
       phantom's 2, expected 4"

Survivor 91 is the consecutive dispatch pulse that no input can produce
(*Surviving mutants and their tests*). Survivor 24 (23 at 48 links) inverts
the reset term of a link's state gate, so the gated registers take no clock
while the reset is on. Every run now starts in reset from time zero, with no
falling edge at the pins, as at power-up, and the resets run reads every
link's occupancy and balance after that first release and runs traffic on
every link. The mutant still survives, and it cannot be caught from the
ports: the sign-off starts its mutant runs with every register at one, so the
core reset synchronizer's own output starts high and falls at the first
``core_clk`` edge in reset, and that falling edge clears the link's registers
through their asynchronous reset, gate or no gate. A start of zeros leaves
nothing to clear, and with ``scan_en`` high the gate's test input clocks the
registers in both designs. Verilator gives no event at time zero for a
declaration's value, so the testbench does start without a falling edge at
the pins. With the occupancy's reset value set to 1 in a scratch copy, the
power-up check fails on every link ("after power-up: link N occupancy reads
1, expected 0"), where traffic after bring-up does not, since an enable
restarts the link.

History collision bypass
------------------------

The ring run now reads the history entry that the next accept writes, with
the accept placed a chosen number of core edges after the edge that takes
the seventh request byte, and halves that distance until two writes one edge
apart return the new word and the entry's earlier word. The earlier words
are known because the entries of a first pass survive the core reset that
restarts the issue numbers. A write at most one edge after the seventh byte
must read the new word, one after the first reply byte the earlier word, and
one in between either, and the low byte of every read must be the issue
number. Seven reads found the pair at both levels (new word for a write four
edges after the seventh byte, earlier word for five), and one of them
collided.

With ``out_data`` selecting the capture word instead of the bypass word (a
scratch copy of ``rrs_history.sv``), the run fails at both levels, and so it
does with the bypass register enabled by every push. The testbench before
this change passed the first of them.

.. code-block:: text

   BENCH FAIL ring, cycle 30802: history entry 5 reads 1b31ca04, issue number byte 04

A collision that goes to the macro instead (``collision`` tied to 0) is not
caught: the macro returns the earlier word, which at the ports looks like a
read that landed one edge sooner, and the search settles one edge earlier
(three and four). The edge at which a ring access lands inside the core is
not visible at the ports, so no test of this testbench can tell the two
apart.

Coverage and run time
---------------------

``signoff run --only design,bench,coverage`` on each level, on the testbench
before its last addition (the unmodeled-link write at 48 links):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - processor time of the runs
   * - ``rrs``, release 1.2
     - 98.7 % (708 of 717)
     - 98.0 % (336 of 343)
     - 52.4 s
   * - ``rrs``
     - 99.0 % (710 of 717)
     - 98.3 % (337 of 343)
     - 52.7 s
   * - ``rrs48``
     - 98.7 % (707 of 716)
     - 98.0 % (336 of 343)
     - 72.8 s

Both levels now reach the bypass (``rrs_history.sv`` lines 149 and 174).
``rrs48`` left the write branch of the unmodeled-link register unreached,
since the testbench wrote that register only below 48 links. The frames run
now writes it at 48 links too and checks that busy frames of link 47 leave
it at 0. The release runs give the final figures (*Release 1.3.1*).

Cycles of each run, Verilator from zeros, before and after:

.. list-table::
   :header-rows: 1

   * - run
     - 40 links, before
     - after
     - 48 links, before
     - after
   * - reconcile
     - 45,439
     - 64,477
     - 51,114 (failing)
     - 76,136
   * - last_bank
     - new
     - 14,501
     - new
     - 14,946
   * - resets
     - 35,927
     - 44,801
     - 39,386
     - 50,203
   * - bursts
     - 14,782
     - 28,232
     - 15,142
     - 31,283
   * - ring
     - 30,099
     - 30,882
     - 35,666
     - 36,481
   * - frames
     - 24,071
     - 24,071
     - 27,318
     - 27,646
   * - others
     - unchanged
     - unchanged
     - unchanged
     - unchanged

The eleven runs take more than the sign-off's aim of 40 s, which it notes;
``design.json`` now gives them 180 s, 2.5 times the 72.8 s of ``rrs48``.

Checks seen failing
-------------------

Each new or changed check failed once on a bad input: a scratch copy of the
RTL, or a mutant of the sign-off's draw of release 1.3 run by hand from all
ones (number and level given), or a testbench setting.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - its miss
   * - phantom occupancy and the reads' timing
     - ``+phantom_readout=300`` at 48 links
     - "phantom: link 29 occupancy reads 0 while its front end is busy" and
       "the reads ended at cycle 34837, after the state they check ended at
       34767"
   * - faster, occupancy before the model's own drains
     - mutant 17, 40 links
     - after an earlier miss of the run, "faster: the reads ended at cycle
       40544, after the state they check ended at 37099", then no mismatch
       on links 6, 11, 16 and 29
   * - stale, occupancy 0 after the loss
     - mutant 22, 48 links
     - "stale: link 36 occupancy reads 2 after its front end lost every
       event"
   * - lost done flags, a mismatch on each faulted link
     - mutant 33, 40 links
     - "lost done flags: no mismatch counted on link 27"
   * - extra done flags, a mismatch on each faulted link
     - mutant 101, 40 links
     - "extra done flags: no mismatch counted on link 12"
   * - balance 0 once a faulted link is idle
     - mutant 20, 40 links
     - "lost done flags: link 14 balance reads -2 with the link idle,
       expected 0"
   * - phantom on every link, once or twice
     - mutant 108, 48 links
     - "phantom on every link: link 9 counted 13 mismatches, expected 1 or
       2"
   * - done kills with fast links in both halves
     - mutant 33, 48 links
     - "done kills and a stale kill: link 29 counted 2 mismatches after the
       phantom's 2, expected 4"
   * - disable in a refill, every bank
     - mutant 25, 48 links
     - "re-enabled after a disable in a refill: link 33 counted 7
       mismatches"
   * - last bank, admission without frames
     - bank 5's drain compare one cycle late (scratch RTL)
     - "accept of edge 1348 held at edge 1365 although no enabled link was
       at 6 events"
   * - last bank, new link of each half
     - mutant 94, 48 links
     - "accept of edge 10465 issued at edge 10467 while a link held 6
       events or was unconfirmed"
   * - last bank, counters after the run without frames
     - mutant 5, both levels
     - "last bank, no frames: holds counter (0011) reads 0000019a, expected
       0000059a"
   * - power-up reset state of every link
     - occupancy reset value 1 (scratch RTL)
     - "after power-up: link N occupancy reads 1, expected 0", on every link
   * - history collision
     - ``out_data`` taking the capture word (scratch RTL)
     - "history entry 5 reads 1b31ca04, issue number byte 04"
   * - unmodeled links at 48 links
     - busy bits of links 40 to 47 routed into the register (scratch RTL)
     - "unmodeled links after busy frames of the last link (0024) reads
       00000080, expected 00000000"

Frame loss in traffic
---------------------

The sign-off runs the testbench with its default seed, which sets the
phases of ``rx_fclk`` and ``ring_clk``. Other seeds were run as a probe of
the released testbench and RTL, seeds 2 to 9 at both levels. The frames run
fails at seeds 2, 5, 6, 8 and 9 at both levels, in its case of frame loss in
traffic, with 33 to 52 mismatches on every link where two are allowed, and
the resets run fails at 48 links at seed 2 (3 mismatches after a receive
reset in traffic). Every other run passes at every seed.

The cause is in the design. While frames are missing, drained periods keep
becoming pending, and the count saturates at three. The first frame after
the gap takes the three periods against the dones of one frame, since the
dones of the lost frames never come, so every link comes out of the gap with
its done balance two or three below the truth and keeps it until its next
agreed idle frame. Reading ``balance`` over the ring during traffic after a
gap of 120 cycles gave -3 at seeds 1 and 3 as well, which pass. What the
phase decides is whether a done and its drained period land in neighbouring
dispatches, which at an offset of -2 counts a mismatch each time. The full
flag counts the offset too, so a busy link holds accepts two or three events
early. The specification's Dispatch rule ("each closed period is taken
exactly once ... at most three can be pending") assumes that no frame is
lost, and says nothing about a gap. Review row L1 gives the fault, its
proposed fix and why it stays open in this release. No sign-off run covers
it.

Not run
-------

- The gate-level runs of the new testbench, before the release runs.
- The sign-off's mutants check before the release runs; the figures above
  come from the mutated RTL of release 1.3 run by hand.
- Seeds other than the default for the new cases, but for the ring run (1
  to 5).

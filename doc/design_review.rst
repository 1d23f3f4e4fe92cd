============================
Florissant-RRS design review
============================

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second review of the
revised plan found six more cases. Each fault below has been fixed in the plan, and the
specification describes the fixed design. The cover column names the
testbench run, or the layout or flow report, that exercises the failing case.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Link 0 idle at readout 100 gets one accept. The first frames that come
       back still say not busy, because they left the front end before the
       request arrived. At persistence 2 the live model is cleared and a
       phantom follows, so the model undercounts.
     - high
     - Each bank keeps 16 frames of its own busy and drained bits per link
       and compares a returned frame with the entry one configured round
       trip back, with one frame of tolerance on either side.
     - reconcile
   * - R2
     - Readout 100, accepts A and B. A drains, B waits in the SRAM, the
       occupancy is 1 with an empty head, and a rule of "refill when the
       occupancy is above one" never fetches B. The next push builds on a
       stale tail.
     - high
     - Refill whenever a register is free and the occupancy is above the
       number of valid registers. Use ``now`` for an empty link and a signed
       difference for ``max(now, tail)``.
     - review (drains to empty, then a push after more than 32,768 idle
       cycles), bursts
   * - R3
     - Only link 7 enabled, readout 6. Its head drains at edge 4 of the next
       push and the refill address is latched at edge 5, but pair 3 is only
       written at edge 7. The refill returns the word of 64 accepts earlier.
     - high
     - A push lands in a register when the link has nothing older stored
       or in flight. A refill of the last push's slot is served from its
       held completion times, never from the SRAM.
     - review (one link per pair at readouts 5 to 7), bursts (one link per
       pair and link 47 alone)
   * - R4
     - Eight links at readout 30 drain together and their refills spread
       over eight cycles. Between edges 3 and 4 of a push the slot has
       advanced and the occupancy has not, so an address of slot - occupancy
       + 1 names the wrong slot.
     - high
     - A fetch pointer per link.
     - review (eight links at readout 30 after a hold)
   * - R5
     - Every link at readout 6, one accept per six cycles. Each push found
       the head still valid and went to the SRAM, so each link needed a
       refill per accept, eight reads per bank in six cycles against one a
       cycle. The model fell behind and throttled the sustained workload.
     - high
     - Head and next registers, pair refills, refills on port 0 when it is
       idle, and a stated range of exact time. Outside the range a drain can
       only come late.
     - workload, exact7, bursts, review (bursts after a hold at readouts 5
       to 7)
   * - R6
     - At ss, 100 C, 1.60 V the lane flops' clock-to-Q is 0.5 to 0.8 ns and
       a clock inverter 0.04 to 0.19 ns. With an inverter for ``tx_fclk`` the
       lanes switch 0.45 to 0.65 ns late against a window of ±0.4 ns.
     - high
     - Launch ``tx_fclk`` through flops and an XOR of the lanes' cell types
       on the lanes' leaf buffer, aimed at about -0.15 ns.
     - per-lane skew report at both corners, sign-off port budget of the
       request lanes
   * - R7
     - Margin 4, link 0 at 59, two accepts queued after a hold. A is admitted
       at edge 2, the occupancy reaches 60 at edge 4 and the flag is set at
       edge 5. With a receive register in front of the decision, B is
       admitted at edge 6 on the old flag and the link reaches 61.
     - medium
     - The decision register is the far end of the flag wires.
     - review, and the check in every run that no enabled link exceeds
       64 - margin
   * - R8
     - The frame FIFO is empty with both pointers at 5 and ``rx_rst_n``
       pulses alone. The core then sees a write pointer of 0 and reads three
       stale frames, two of which correct links. A ring reset after an odd
       number of transfers flips the request toggle and makes a spurious
       access.
     - medium
     - Both sides of each crossing are reset when either domain is,
       synchronized into each side separately, and every reset has a
       minimum length.
     - resets, reset_random
   * - R9
     - 12 lanes x 4 cycles x 2 edges carry exactly 96 bits, 48 links. A
       count below the estimate would move ``LINKS`` to 56, which needs a
       five-cycle frame and a seventh bank that the west arm cannot hold.
     - medium
     - ``LINKS`` is 40 or 48.
     - first synthesis count, recorded in the runs
   * - R10
     - Two 683 x 417 um history SRAMs side by side need 1,506 um of the
       south edge against 1,200 um available, and the second covers the
       ``core_clk`` pin, so the trunk detours 0.4 to 0.7 mm.
     - medium
     - Stack them up the west edge from the southwest corner, with bank 3
       above them and the accept pins above bank 3.
     - floorplan check in CI, ``core_clk`` insertion report

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - A front end slower than its model drains later than the model does.
       The model reports drains with no done, which are only counted, so the
       model keeps undercounting and admits accepts until the front end's
       derandomizer overflows.
     - high
     - A signed done balance per link. When the model's drains run more than
       one ahead of the dones, the excess is added to the occupancy in the
       full flag, and the flag is set at the edge where the excess grows.
     - reconcile
   * - S2
     - A "not busy" frame clears the whole model, including the events issued
       during the round trip, which the front end had not yet seen. Those
       events are lost from the model.
     - high
     - Each bank records the pushes of every frame period. A "not busy"
       correction marks for forced drain only the events issued before the
       observed frame.
     - reconcile
   * - S3
     - Each done correction drains an event but leaves ``tail`` where it
       was. Pushes keep adding readouts, so ``tail`` - ``now`` grows past
       2^15 and the signed compare inverts.
     - medium
     - A forced drain subtracts the link's readout from ``tail``.
     - reconcile
   * - S4
     - A reset of one domain clears flops of another domain asynchronously
       while that domain's clock runs, which can leave them metastable or
       release them on a foreign edge.
     - high
     - A foreign reset reaches a crossing only through a two-flop
       synchronizer. The receiving side blocks and clears synchronously, and
       the sending side clears four of its own cycles later.
     - resets, reset_random, and the sign-off crossing check
   * - S5
     - Link with one event in the head, a refill in flight for the next and
       a new push. The push finds a free register and enters it, ahead of
       the event still being refilled, and the two drain out of order.
     - high
     - A push lands in a register only when the link has no event stored or
       in flight.
     - bursts
   * - S6
     - An extra done lasts one frame. A persistence of 2 frames never sees
       it twice in a row, so the default setting never corrects a front end
       that runs ahead of its model.
     - medium
     - The done balance accumulates across frames and triggers a forced
       drain when it reaches the persistence.
     - reconcile

Found while writing the specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - W1
     - A done balance that reaches the persistence while the link is empty
       would add a forced drain with nothing to drain. That drain would then
       delete the next real event, and the model would undercount.
     - medium
     - A done kill is added only while the link holds an event not already
       marked for a forced drain.
     - reconcile
   * - W2
     - An excess step applied at the decision edge or in the two edges after
       it is not seen by that decision. Occupancy plus excess can then pass
       the threshold by one for one push.
     - low
     - None in the design. With a margin of at least one the front end still
       stays within its 64 events. The specification states the limit.
     - reconcile

============================
Florissant-RRS design review
============================

The plan was reviewed before design work, independently of its writing and
from the requirements and the plan alone. The review worked concrete cases
through it and reported only faults that it could show. A second review of the
revised plan found six more cases. After the first synthesis set ``LINKS`` to
40 and the reconciliation was reworked, the changed plan was reviewed once
more, independently of the first two, and the faults F1 to F18 are its
result. Writing the specification turned up W1 to W3.

Every fault is fixed in the design, or the reason for none is given, and the
specification describes the design as built. The cover column names what
checks the failing case in the design:

- runs of the top-level testbench, by their ``+test`` name,
- the unit testbenches of the bank, the receiver and the datapath, which
  ``make unit`` and CI run, by the case that they run,
- layout checks and the sign-off, by their make target or run.

The top-level testbench sees only the ports and registers. A wrong completion
time shows there when it moves a hold, or through the mismatch counters
against the testbench's front end, which tolerate one frame. The model's
self-test (``python3 model/test_model.py``) checks a rule in the reference
model, not the RTL, so it is named only beside a check of the design. A run
that reaches a case without a check that would fail on it is said to exercise
it. A case that nothing checks in the design is marked not covered, with the
reason. All eleven testbench runs and the four unit testbenches pass at
commit f152059, at both levels.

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
     - review (link 0 idle at readout 100, one accept and then three at a round
       trip of 3 frames, three at 15 frames, with no mismatch) and reconcile
       (every link at readouts 8 to 29 agreeing at 3 and 15 frames, then
       phantom, stale, faster and slower front ends, each counted on its own
       links). The testbench's front end adds 3 frames, so a round trip of 1 or
       2 is run only in the bank unit testbench (agreeing front end at 1 and 15
       frames, in each of the four frame phases).
   * - R2
     - Readout 100, accepts A and B. A drains, B waits in the SRAM, the
       occupancy is 1 with an empty head, and a rule of "refill when the
       occupancy is above one" never fetches B. The next push builds on a
       stale tail.
     - high
     - Refill whenever a register is free and the occupancy is above the
       number of valid registers. Use ``now`` for an empty link and a signed
       difference for ``max(now, tail)``.
     - review (link 9 at readout 100 with a threshold of 4, bursts of two and
       six accepts that drain to empty, then six more after 33,000 idle cycles,
       admission checked against the exact model and the occupancy read back as
       0) and bursts (links 5 and 36 in bursts to the threshold that drain to
       empty). The bank unit testbench compares every head time in both cases
       (readout 100 bursts, a push after 40,000 idle cycles).
   * - R3
     - Only link 7 enabled, readout 6. Its head drains at edge 4 of the next
       push and the refill address is latched at edge 5, but pair 3 is only
       written at edge 7. The refill returns the word of 64 accepts earlier.
     - high
     - A push lands in a register when the link has nothing older stored
       or in flight. A refill of the last push's slot is served from its
       held completion times, never from the SRAM.
     - Bank unit testbench (each link alone at readouts 5 to 7, issues 4 to 7
       cycles apart, held times loaded in pairs 1 to 3, every loaded time
       compared with its model). At the top level bursts compares the ports
       with the model while link 39, alone in pair 3 at readout 7, sets the
       holds. review (links 1, 10, 20 and 31, one per pair, at readouts 5 to 7
       after a hold) exercises the case, but the links stay far below the
       threshold there, so a wrong time shows only through the mismatch
       counters.
   * - R4
     - Eight links at readout 30 drain together and their refills spread
       over eight cycles. Between edges 3 and 4 of a push the slot has
       advanced and the occupancy has not, so an address of slot - occupancy
       + 1 names the wrong slot.
     - high
     - A fetch pointer per link.
     - r4 vector case, run by review (bank 0 at readout 30 in lockstep, bank 1
       with pairs split between 30 and 31, holds at the threshold, ports
       compared with the reference model in every cycle), and the bank unit
       testbench (eight links at readout 30 that drain together, every loaded
       time compared). The review part with eight links at readout 30 after a
       hold stays below the threshold and is checked only through the mismatch
       counters.
   * - R5
     - Every link at readout 6, one accept per six cycles. Each push found
       the head still valid and went to the SRAM, so each link needed a
       refill per accept, eight reads per bank in six cycles against one a
       cycle. The model fell behind and throttled the sustained workload.
     - high
     - Head and next registers, pair refills, refills on port 0 when it is
       idle, and a stated range of exact time. Outside the range a drain can
       only come late.
     - workload (every link at readout 6, one accept per six cycles, no hold,
       ``throttle`` low, 6.00 cycles per accept), exact7 (every link at readout
       7, holds checked against the exact model) and bursts (readouts 5 to 7
       after a hold, ports compared with the reference model). The bank unit
       testbench fails on any late drain (uniform readout 6, sustained readout
       7). The review part with bursts after a hold at readouts 5 to 7 is
       checked only through the mismatch counters.
   * - R6
     - At ss, 100 C, 1.60 V the lane flops' clock-to-Q is 0.5 to 0.8 ns and
       a clock inverter 0.04 to 0.19 ns. With an inverter for ``tx_fclk`` the
       lanes switch 0.45 to 0.65 ns late against a window of ±0.4 ns.
     - high
     - Launch ``tx_fclk`` from the lanes' leaf buffer through a gate and a
       delay stage that stands in for the flops' clock-to-Q, with the same
       port buffer cell on every lane and on ``tx_fclk`` (*Request launch* in
       the specification). The first fix, toggle flops into an XOR, left the
       falling edge of ``tx_fclk`` two arcs 0.14 ns apart and failed the
       sign-off window by up to 0.65 ns (*Sign-off of the request launch*).
     - Sign-off slack of the request lanes (``output_setup`` and
       ``output_hold``) at the slow, typical and fast corners, and
       ``make check-lanes`` at the slow and fast corners (*Sign-off of the
       request launch*).
   * - R7
     - Margin 4, link 0 at 59, two accepts queued after a hold. A is admitted
       at edge 2, the occupancy reaches 60 at edge 4 and the flag is set at
       edge 5. With a receive register in front of the decision, B is
       admitted at edge 6 on the old flag and the link reaches 61.
     - medium
     - The decision register is the far end of the flag wires.
     - review (margin 4, link 0 at readout 400 fills to 60 while the queue
       backs up behind the hold, its peak checked at 60 in the front end and in
       the testbench's model, and the r7 vector case), and the datapath unit
       testbench (a flag raised at edge 5 holds the second word at edge 6).
       Every run with exact checks also fails when an enabled link holds more
       than 64 - margin events, in the front end or in the model.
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
     - resets (each reset alone in traffic, all three together, receive and
       core resets 0 to 11 cycles after a frame, ring resets 0 to 13 ring
       cycles and core resets 0 to 38 core cycles, every second one, after the
       last byte of a ring write, an accept in the first cycle after a core
       reset, a ring access in the first ring cycle after a ring reset, a frame
       at the third ``rx_fclk`` edge after a receive reset), reset_random (the
       three resets from random inputs, three trials) and review (receive reset
       alone with the FIFO pointers at 5, ring reset after an odd number of
       transfers), all at 200 ns. The receiver unit testbench moves receive and
       core resets across a FIFO write in quarter periods.
   * - R9
     - 12 lanes x 4 cycles x 2 edges carry exactly 96 bits, 48 links. A
       count below the estimate would move ``LINKS`` to 56, which needs a
       five-cycle frame and a seventh bank that the west arm cannot hold.
     - medium
     - ``LINKS`` is 40 or 48. The first synthesis counted 42,116 cells at 40
       links and 49,790 at 48, so ``LINKS`` is 40.
     - *First synthesis and the number of links*
   * - R10
     - Two 683 x 417 um history SRAMs side by side need 1,506 um of the
       south edge against 1,200 um available, and the second covers the
       ``core_clk`` pin, so the trunk detours 0.4 to 0.7 mm.
     - medium
     - Stack them up the west edge from the southwest corner, with bank 3
       above them and the accept pins above bank 3.
     - floorplan check in CI (history pair stacked up the west edge from the
       southwest corner, bank 3 above it, south pins east of the pair,
       ``core_clk`` at the logic's centroid) and ``make check-clock-tree``
       (``core_clk`` insertion 3.169 ns against 3.5 ns, final sign-off run,
       commit 212d16f)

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
     - A signed done balance per link, compared each dispatch. The full flag
       counts max(0, -balance) (F4), and a fall of the balance that reaches
       the threshold loads the flag at its own edge (F11).
     - review (link 12 with its front end at readout 40 against 20 in the
       model, where the balance must turn negative, an accept be held, a
       mismatch be counted and the front end stay within two events of the
       threshold) and reconcile (links 28 and 38, balance negative and a
       mismatch counted). The bank unit testbench compares the flag with its
       model every cycle (drains with no done).
   * - S2
     - A "not busy" frame clears the whole model, including the events issued
       during the round trip, which the front end had not yet seen. Those
       events are lost from the model.
     - high
     - Each bank records a push bit per frame period. A "not busy"
       correction marks for forced drain only the events issued before the
       observed frame (from entry *r* + 1 on, F9).
     - review (link 27 loses its events while a new accept is in flight, and
       the new event is kept, with two mismatches) and reconcile (link 17 loses
       its events, occupancy and balance 0, a mismatch counted). The bank unit
       testbench compares the kill count every cycle (stale events, stale kill
       window).
   * - S3
     - Each done correction drains an event but leaves ``tail`` where it
       was. Pushes keep adding readouts, so ``tail`` - ``now`` grows past
       2^15 and the signed compare inverts.
     - medium
     - A forced drain subtracts the link's readout from ``tail``, and the
       readout of an enabled link cannot change (F8).
     - review (link 30 with its front end at readout 60 against 200, where
       forced drains empty the model and four later accepts must agree with no
       mismatch, which fails if ``tail`` was not pulled back). ``tail`` -
       ``now`` stays far below 2^15 in that run. The readout lock that keeps it
       there is covered under F8.
   * - S4
     - A reset of one domain clears flops of another domain asynchronously
       while that domain's clock runs, which can leave them metastable or
       release them on a foreign edge.
     - high
     - A foreign reset reaches a crossing only through a two-flop
       synchronizer. Each side blocks and clears synchronously (F6).
     - sign-off crossing check (7 of 7, final sign-off run, commit 212d16f),
       resets and reset_random. The simulations do not model metastability.
   * - S5
     - Link with one event in the head, a refill in flight for the next and
       a new push. The push finds a free register and enters it, ahead of
       the event still being refilled, and the two drain out of order.
     - high
     - A push lands in a register only when the link has no event stored or
       in flight.
     - Bank unit testbench (the order of every drained event compared with its
       model in every test, single links at readouts 5 to 7 and sustained
       readout 7 among them). review (link 22 at readout 24, a second burst 24
       to 35 cycles after the first) exercises the case, but a wrong order
       shows there only through the mismatch counters. bursts exercises it too.
   * - S6
     - An extra done lasts one frame. A persistence of 2 frames never sees
       it twice in a row, so the default setting never corrects a front end
       that runs ahead of its model.
     - medium
     - The done balance accumulates across frames and adds a forced drain
       when it reaches the persistence.
     - review (link 30 with its front end at readout 60 against 200, where
       forced drains must empty the model and a mismatch be counted) and
       reconcile (links 26 and 31 at 40 against 80, with occupancy 0 and a
       mismatch counted). The bank unit testbench compares balance and kill
       count every cycle (done with nothing drained).

Review of the changed plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - F1
     - Defaults, readout 6, front end that takes 22 cycles, one accept. The
       model's drain reaches the compared entry with no done (balance -1).
       Two busy frames against an idle window add a phantom and five frames
       of blanking, during which the front end's done is ignored. The
       phantom's drain takes the balance to -2 with both sides idle, and
       nothing clears it. Ten such accepts leave -20, and at margin 4 the
       flag stays set for good after about 31.
     - high
     - The balance runs through the blanking. A phantom added with a
       negative balance adds one to it. An agreed idle frame (not busy, no
       done, no drained period pending, idle window) clears it.
     - Bank unit testbench (front end slower than the model, with the balance
       at 0 and the flag clear once both sides are idle, and the balance
       compared with its model every cycle). The model self-test checks the
       rule. Not covered at the top level, where review and reconcile (slower
       front ends) check only a negative balance and a mismatch.
   * - F2
     - Two stray events in the front end, each busy for one frame, below the
       persistence: the balance ends at +2 on an empty link. Every later
       real event is then force-drained, and its done returns the balance
       to +2. Dispatches 5 cycles apart skip a closed period and 3 apart
       take one twice, with any offset between the clocks.
     - high
     - Each drained period becomes pending when it reaches entry *r* and is
       taken by exactly one dispatch (up to three pending). An agreed idle
       frame clears the balance.
     - Bank unit testbench (stray events in the front end, and dispatches every
       5, 3 and 2 cycles and in back-to-back pairs, with no mismatch and the
       balance back at 0) and review (faster front end, then agreement). The
       model self-test checks the rule. The top-level testbench runs
       ``rx_fclk`` at the ``core_clk`` frequency, so its dispatches never slip,
       and its only stray events (phantoms in reconcile) last far longer than
       the persistence.
   * - F3
     - With one refill in flight per link, a link loads at most one event
       every 4 + *w* cycles, so exact time needs *R* >= 4 + *w*, not
       *w* <= 2 *R* - 5. The given case, lockstep pairs at readouts 5 and 6
       after a hold with 24 back-to-back issues, was not reproduced by the
       model. Random mixes of 8 to 10 cycles did fall behind under the
       bank's fixed order, against the stated range from 8.
     - medium
     - Range restated as *R* >= 4 + *w*\ :sub:`max` for the bank's own
       order: readout up to the issue spacing, lockstep pairs or one link
       per pair from 7 (*w*\ :sub:`max` 3), any mix from 15
       (*w*\ :sub:`max` 7). Outside it a drain only comes late.
     - workload, exact7 and bursts check exact time at the ports for readouts 5
       to 7, in lockstep and with one link per pair. The bank unit testbench
       fails on any late drain (uniform readout 6, single links at 5 to 7,
       eight links at 30, sustained readout 7). Any mix from 15, and the late
       drains of mixes from 8 to 10, are checked only in the model self-test,
       under the bank's order, and not in the RTL.
   * - F4
     - Margin 0, link at 63 with balance -1. The decision at *d* issues, a
       dispatch between *d* and *d* + 2 takes the balance to -2, and the
       push lands: 64 events and one still owed by the front end.
     - medium
     - The flag counts max(0, -balance), one step ahead of the counted
       excess.
     - Bank unit testbench (excess step at the threshold, margin 0 and no done,
       where occupancy plus max(0, -balance - 1) must never pass 64). The model
       self-test checks the rule. Not covered at the top level, where review
       (slower front end) allows two events over the threshold.
   * - F5
     - A link disabled and enabled again 10 us later, while its front end
       still holds 58 events. The model starts empty, the busy bits agree
       once it has events, dones match drains, and the undercount of 58 is
       never seen.
     - medium
     - A newly enabled link holds its bank's flag from the edge of the
       enable until a dispatched frame reports it not busy. The testbench
       and the integration must run busy-return frames.
     - review (link 5 enabled with no frames, then with frames that say busy,
       holds both waiting accepts, and issues them once an idle frame arrives)
       and the bank unit testbench (a link enabled, then disabled and enabled
       again while its frames say busy). The vector runs confirm their links by
       idle frames before the first record.
   * - F6
     - Ring reset alone with the core side watching the ``ring_rst_n`` pin:
       the core unblocks 12.5 to 37.5 ns after the pin rises, still sees
       the old request toggle against its cleared acknowledge and repeats
       the last access. A 120 ns ring or core reset that falls just after a
       ``ring_clk`` edge, after an odd number of accesses, does this,
       because the ring side clears its toggle only at the third edge. A
       120 ns core reset that meets a launch lets the core start an access
       that the ring side has refused. Core reset alone with the receiver
       watching the ``core_rst_n`` pin: a frame written just after the
       release reaches the read side while its delayed clear still holds
       the read pointer, and is dispatched twice.
     - medium
     - Fixed. The ring handshake synchronizes each side's clear instead of
       the other reset pin, in a four-phase handshake. A reset raises its
       side's clear once the answer to the previous clear has fallen. The
       other side blocks, clears its own toggle and answers, and only then
       is the first side's toggle cleared. Each side unblocks when it sees
       the other's clear end, at least a cycle after the last toggle
       change, so no order rests on the reset length or on the clock rates
       (*Ring handshake clears*). Each FIFO side blocks in the cycle in
       which it first sees the other reset and stays blocked while its own
       clear lasts (4 cycles into the reset, until one cycle past the
       release), and a pointer moves only while its side is blocked.
     - resets (rx and core resets in each cycle of a FIFO transfer, ring
       and core resets in each cycle of a ring access), reset_random,
       review, all at 200 ns. The ring unit testbench (``make unit-ring``)
       runs the 120 ns case above, which repeats the last access on the
       earlier ring interface, each reset alone and both together at 200,
       120 and 60 ns in each core cycle from the sixth request byte to the
       reply with an access in the first cycle after it, and 600 writes
       through random resets of 10 to 400 ns. Synchronizer metastability is
       not simulated.
   * - F7
     - Push A registered at edge 3, push B at edge 7. A refill of A's slot
       whose address is registered at 7 and captured at 9 finds the held
       times reloaded with B's at 8 and loads a wrong time.
     - medium
     - The source is chosen in the request cycle against the last push
       registered at the bank. A match in pairs 1 to 3 loads the held time
       at the next edge with no read, and every other slot is read from the
       SRAM, where it is written by then.
     - Bank unit testbench (each link alone at readouts 5 to 7 with issues 4 to
       7 cycles apart, held times loaded in pairs 1 to 3, every loaded time
       compared with its model). No run is shown to hit the exact alignment of
       the case. bursts and review exercise the window at the top level.
   * - F8
     - Readout 511, then 1, a stale kill, then 511 and five pushes: forced
       drains pull ``tail`` back by the current readout, and ``tail`` -
       ``now`` reaches 32,800, past 2^15.
     - low
     - Only a disabled link takes a readout write.
     - ring (a readout write to an enabled link of each bank is echoed and
       ignored) and the bank unit testbench (readout writes to enabled links,
       then exact drains and the value read back)
   * - F9
     - The stale kill counted from entry *r*, while the busy check
       tolerates one entry either side. A push in the period of entry *r*
       after the observed point was killed when idle frames started 2 to 4
       cycles after it.
     - low
     - The kill keeps every push applied after the close of entry *r* + 1.
     - Bank unit testbench (idle frames from 0 to 5 cycles after a push, with
       one stale kill and an occupancy of 1). The model self-test checks the
       rule. review (stale kill with a new event in flight) keeps an event
       issued while the idle frames are on their way, but does not force the
       period of entry *r*.
   * - F10
     - An enable write in the cycle of a push: the push registered at *w*
       was formed from the enables before *w*, so the request frame and the
       model could disagree about the link.
     - low
     - The push register takes the mask after the write, which drives the
       request frame and every bank alike.
     - Bank unit testbench (enable and disable writes 0 to 5 cycles after an
       accept, push mask compared with its model every cycle). Not covered at
       the top level, which cannot place a ring write on a chosen edge.
   * - F11
     - The flag was loaded high at every phantom and excess step, also far
       below the threshold, so an accept was held that the requirements
       issue.
     - low
     - A phantom or a fall of the balance loads the flag at its own edge
       only when occupancy + phantom + max(0, -new balance) reaches the
       threshold.
     - Bank unit testbench (phantom event far below the threshold, with no flag
       cycle). The model self-test checks the rule. Not covered at the top
       level, where reconcile offers no accepts during its phantom.
   * - F12
     - The identity 0x5252_0030 OR ``LINKS`` reads 0x5252_0038 at 40 links,
       which names no size.
     - low
     - The identity is 0x5252_0000 OR ``LINKS``, 0x5252_0028.
     - ring, resets and reset_random. Every run reads the identity after its
       first reset and fails on any value but 0x5252_0028 or 0x5252_0030.
   * - F13
     - Nothing said that the error counts live in the ``rx_fclk`` domain and
       survive a core reset alone.
     - low
     - Stated, with the registers reading 0 until the next FIFO word.
     - Receiver unit testbench (a core reset alone with no frame on the lanes,
       after which the error counts read their old values within 40 core
       cycles, and a receive reset, after which they read 0). That the
       registers read 0 until the next FIFO word is not checked.
   * - F14
     - A disable while a refill is in flight: the fate of the in-flight bit
       and its load was not stated.
     - low
     - The disable clears the bit and cancels the load at every stage of
       both read pipelines.
     - Covered in part by the bursts run. It disables the eight links of the
       last bank, at readout 7 with a backlog, in fourteen trials whose
       phase against the refills differs by four core cycles and by one
       ``ring_clk`` cycle, and checks the exact admission and an empty
       occupancy after each re-enable. It catches the mutant that keeps the
       second stage of a port 1 refill across a disable. The run does not
       record which refill stage was in flight at each disable, so the
       other stages and port 0 are not shown to be hit.
   * - F15
     - A margin write of 0x40, clamped after truncation to six bits, would
       store 0.
     - low
     - The limit compares all 32 written bits.
     - Datapath unit testbench (a margin write of 0x8000_0003 reads 60). Not
       covered by the top-level testbench, whose margin values clamp alike
       either way. ring writes a round trip of 16 and a persistence of 0x100,
       which a truncating compare would store as 1.
   * - F16
     - After a scan shift the two toggles that launch ``tx_fclk`` can hold
       any values, and a falling toggle that loads its own inverse keeps the
       wrong polarity.
     - low
     - The toggle flops are gone with the changed request launch, and
       ``tx_fclk`` is ``core_clk`` through a gate. Since release 1.1 the
       gate's latch takes its enable again in every high phase of
       ``core_clk``, so a scan shift cannot leave ``tx_fclk`` with the wrong
       polarity.
     - Datapath unit testbench (``tx_fclk`` rises only at falling and falls
       only at rising edges of ``core_clk``, and is low in reset) and the
       top-level testbench's request-port checks.
   * - F17
     - The plan gave about 7,000 flops on ``core_clk``. The design needs
       9,000 to 10,000, which the clock tree and power estimates use.
     - low
     - The specification gives 9,607 registers at the first synthesis at
       40 links and 9,817 with the reviewed bank, and the split by clock.
     - *First synthesis and the number of links*, *Trial placement at 40
       links*, and the final sign-off run's count of 9,960 flops and 283 clock
       gates (specification, *Cells and registers*)
   * - F18
     - The history memories were given as x 40 to 723, 683.0 um for a
       683.1 um macro, and a channel of 59.96 um, under the 60 um rule.
     - low
     - The floorplan table gives the flow's coordinates to 0.01 um, with
       channels of 64.80 and 66.46 um.
     - Not covered by the floorplan check in CI, which fails only SRAMs less
       than 59.5 um apart, so the 59.96 um of the case would pass it. The
       channels of the final sign-off run's placement are 64.80 and 66.46 um.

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
     - A done kill is added only while the link holds more events than
       pending forced drains (but see W3).
     - Bank unit testbench (dones on a busy link raise the balance to 127, kill
       count compared with its model every cycle). reconcile (faster front end)
       exercises the case but does not check the kill count.
   * - W2
     - An excess step applied at the decision edge or in the two edges after
       it is not seen by that decision. Occupancy plus excess can then pass
       the threshold by one for one push.
     - low
     - The flag counts max(0, -balance), one step ahead (F4).
     - as F4
   * - W3
     - Persistence 1, one event at readout 20, and the first frame with a
       done acts at the edge where that event drains by time. The done kill
       is checked against the occupancy before the edge, so the link ends
       empty with one forced drain pending, and the next pushed event is
       drained as soon as it is applied. The model then undercounts by one.
     - medium
     - The done kill compares with the occupancy after that edge's drain,
       as the stale kill does.
     - Bank unit testbench (done kill near the drain edge at persistence 1,
       offsets 12 to 35, kill count and occupancy compared with its model every
       cycle). No top-level run forces the edge.

Review of the changed request launch
====================================

The request launch was redesigned after RTL freeze (R6), and the new launch
was reviewed independently of its design, on a routed build of it and its
sign-off reports. The lane timing itself showed no fault: the timer takes
each edge of ``tx_fclk`` through the path that makes it in silicon, credits
the common tree through the generated clock at the same edge, and meets the
window at the three corners. The faults are around it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - L1
     - On release 1.0.1 ``tx_fclk`` stopped as soon as the synchronized core
       reset reached its ``nor2b_1`` gate, 5.7 to 6.3 ns after the pin fell
       at the slow corner. A reset that fell while ``core_clk`` was low cut
       the high phase then under way, so the last pulse of ``tx_fclk`` could
       be of any width down to a runt.
     - medium
     - Closed in release 1.1. The gate is an integrated clock gate
       (``dlclkp_2``) whose latch takes the enable only while ``core_clk``
       is high, so a high phase under way at the assertion runs to its end
       and ``tx_fclk`` then stays low until the release. An assertion that
       meets the latch's setup and hold window stays open (M6). The
       interface states the behaviour at both ends of a reset.
     - ``make sim-release`` judges every assertion, 33 at ss and 33 at ff,
       on each sixteenth of the period in both phases of ``core_clk``. The
       last pulse must be within 5 ps of the steady one, and ``tx_fclk`` low
       from its end to the release. The simulator does not model
       metastability.
   * - L2
     - Requirement 4 refers to the rising edge of ``tx_fclk``, which comes
       from the falling edge of ``core_clk``, while the lanes and sign-off's
       check come from its rising edge. With the lane offsets of -0.042 to
       +0.245 ns at the slow corner (lane report of commit cfcd6a2), a
       ``core_clk`` high phase 0.16 ns shorter than half a period would put
       the late lanes outside ±0.4 ns with the sign-off unchanged. On the
       layout of release 1.0.1 the lanes sat at -0.383 to -0.109 ns, so a
       high phase 0.017 ns longer than half a period put the early lanes
       outside. The block's duty distortion was +0.105 ns at ss. The path up
       to the launch leaf gave +0.118 ns of it, against -0.197 ns on release
       1.0, because the tree builder drew a different branch to the leaf on
       each layout. In the release run of release 1.1 (commit
       9f33591) the distortion is -0.024 ns, +0.001 ns and
       +0.016 ns at ss, tt and ff, the lanes
       sit at -0.232 to +0.030 ns, -0.153 to -0.024 ns and -0.119 to -0.035 ns, and the high
       phase may be up to 0.168 ns longer and 0.370 ns
       shorter than half a period.
     - medium
     - Release 1.1 launches ``tx_fclk`` through clock cells with matched
       rise and fall delays, on a branch of fixed cells whose four ``buf_8``
       take back the distortion of the trunk and the branch wire, and places
       the lanes by the delay common to both edges (*Florissant-RRS
       specification*, Request launch). The interface and the integration
       notes give the duty budget both ways.
     - ``make check-lanes`` judges every lane against the rising edge of
       ``tx_fclk`` at ss, tt and ff within 0.30 ns, which keeps 0.1 ns of
       the window for the chip's duty error, and prints the budget both
       ways. ``make tx-duty`` gives the distortion cell by cell.
       ``make sim-release`` checks each high phase of ``tx_fclk`` within
       0.05 ns of half a period (steady 6.259 ns at ss and 6.222 ns at
       ff in the release run), and ``RELEASE_LATE_RISE`` tests that check.
       No run models a duty error at the pin.
   * - L3
     - No timer checks the reset release at the ``tx_fclk`` gate: no
       clock-gating check is inferred on ``nor2b_4``, and the path through
       its reset input is unconstrained. In the reviewed build the release
       arrives 1.15 ns inside the high phase of ``core_clk`` at the gate at
       the slow corner, but on repair buffers that change with each build.
     - low
     - The gate takes its enable from the synchronizer's own output in both
       modes, and two data checks in the constraints of both modes time the
       release against the falling edge (setup) and the rising edge (hold)
       of ``core_clk`` at the gate, with a multicycle pair that puts them on
       the high phase after the launching edge. Release 1.1 replaces the
       gate with an integrated clock gate, whose own setup and hold checks
       time the enable in both modes, and the data checks and the multicycle
       pair are gone from the constraints of both modes and of the layout.
     - The sign-off's timing at ss, tt and ff in both modes (run record
       *Release 1.0.1* for the former gate), which ``make check-handoff``
       also requires in the views, and ``make sim-release``, a timed
       simulation of the routed netlist at the slow and fast corners that
       asserts full high phases of ``tx_fclk`` after 33 releases of the
       core reset.
   * - L4
     - The hand-off Liberty views were written before the extraction was
       read back, so their arcs carried no routed wire (``core_clk`` to
       ``tx_fclk`` 3.29 to 3.64 ns at the slow corner against 4.44 to
       4.91 ns in sign-off timing).
     - medium
     - The views read the extraction back before the models are written.
     - ``make check-handoff`` reads each view back and times the hand-off
       netlist with each corner's SPEF against the project's constraints; it
       does not compare the Liberty arcs with netlist timing.
   * - L5
     - The clock-tree figures of a run record and its sign-off came from
       two different layouts of the same working tree (3.230 against
       3.956 ns insertion).
     - low
     - The figures in the README and the final run record come from the own
       checks that ``make signoff`` runs on the signed-off database.
     - ``make signoff``.
   * - L6
     - The request pins carry no budget for load mismatch. The port buffer
       slows by about 5 to 6 ps per fF at the slow corner, so a few fF more
       on a lane than on ``tx_fclk`` uses up the setup slack at that corner.
     - low
     - The integration notes give the load mismatch allowed between any
       lane and ``tx_fclk``, from the lanes' least setup and hold slack over
       the three corners, 42 ps (8 fF) with the lane late and
       94 ps (18 fF) with it early in the release run of release 1.1,
       and note that it shares the pin window with the chip's duty error.
     - None beyond the lane report at the design's own 10 fF loads.
   * - L7
     - In scan shift ``tx_fclk`` runs at the shift clock and the lanes carry
       chain data, so the transceiver sees random frames. The core reset
       must stay high during shift, or the lane flops are held cleared and
       their chain stops.
     - low
     - The interface and the integration notes state both.
     - Scan shift simulation (``make sim-scan``) shifts every chain with the
       reset high; it does not look at the request port.

Review of release 1.0
=====================

Release 1.0 was rebuilt from a clean checkout and read as a chip team reads a
hand-off. The block itself passed; the faults were in the views, the checks
and the margins that it hands on.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - H1
     - The hand-off views timed ``g_bank[4].u_bank.flag`` at -0.055 ns where
       the sign-off reads +0.225 ns, and ``make check-handoff`` printed the
       violation and passed. The router's extractor gives 9.5 % more
       capacitance than OpenROAD's on the same layout and rules.
     - high
     - The corner views are extracted by OpenROAD with the kit's nominal cut
       resistances, as in the sign-off, and the mode constraints are written
       with the slow corner's wires.
     - ``make check-handoff`` times every corner and mode of the views,
       fails on negative slack and on any group that the views read better
       than the project's constraints. It was seen to fail on views with one
       net's parasitics and the OCV derates taken out.
   * - H2
     - The enable of the ``tx_fclk`` gate was untimed (row L3).
     - medium
     - As row L3.
     - As row L3.
   * - H3
     - The testbench's time in ``design.json`` was 40 s, near the runs'
       33.7 s, and could be read as a limit that load alone reaches.
     - low
     - 100 s, from runs on a loaded machine (*Testbench run time*). The
       sign-off's bench check was seen to pass with 1 s there, so the value
       bounds no check that we found.
     - The run record.
   * - H4
     - The request-lane window sat 31 ps off its centre at the slow corner.
     - low
     - The gate is ``nor2b_1`` (*Centring the request-lane window*).
       Setup and hold slack at ss now differ by 8 ps. Release 1.1 no longer
       centres this window and places the lanes against its setup bound
       instead (row L2).
     - The sign-off's lane slacks and ``make check-lanes``. The rising edge
       of ``tx_fclk`` is not centred (row L2).

Review of release 1.1
=====================

Release 1.1 changed the request launch and the ``core_clk`` tree
(*Florissant-RRS specification*, Request launch, and Clocking and the
forwarded clock). The faults below were found while the changes were built
and tried on trial layouts (*Duty cycle of the forwarded clock*, *core_clk
tree margins*), or shown by working cases through the RTL and the flow
scripts of the changed launch. Rows L1 and L2 above give the state of the
older launch faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - M1
     - The first launch branch took its clock from the trunk wire ahead of
       ``core_clk_tap_buf``. The clock path common to the launch flops and
       every other sink then ended at the trunk buffer at the pin, and the
       clock tree check lost 0.07 ns of common-path credit in its skew,
       more than the 0.04 ns by which the tree of commit 6974de9 met the
       specification's 0.6 ns.
     - medium
     - The branch head joins the tap buffer's output after the tree is
       built, so the trunk up to the tap buffer stays common to every sink.
     - ``make check-clock-tree`` (skew 0.458 ns in the release run).
   * - M2
     - The four ``buf_8`` of the branch take back the extra delay that the
       trunk and the branch wire give the rising edge. A change of either
       moves the duty distortion, and with it every lane against the rising
       edge of ``tx_fclk``, which the sign-off does not see. Moving only the
       join from the trunk wire to the tap buffer's output moved the
       distortion from -0.045 to +0.009 ns at ss between two trial layouts.
     - medium
     - None in the design. The lane report measures the distortion cell by
       cell at every corner on every build and judges the lanes against the
       rising edge of ``tx_fclk``, so a build whose trim no longer matches
       fails there.
     - ``make check-lanes`` at ss, tt and ff against 0.30 ns, and
       ``make tx-duty`` (-0.024 ns, +0.001 ns and +0.016 ns in the
       release run).
   * - M3
     - The SRAM clock pins, hung on the register tree after the tree
       builder, had a single ``clkbuf_8`` each. The ``clk1`` pin of
       ``u_history.memory[0]`` lies 1.6 mm from its driver, and the routed
       layout of commit 2a28c4b had 0.89 ns of slew there against the
       0.75 ns limit.
     - medium
     - A ``clkbuf_16`` with a repeater every 1,000 um cleared the slew on
       the layout of commit 6974de9, but the 14 branches raised the clock
       power by 5.6 %. The release keeps the SRAM clock pins on the register
       tree and delays those that lead the registers by 0.1 ns.
     - The sign-off's electrical and clocks checks and power in the release
       run (*core_clk tree margins*).
   * - M4
     - The 13 launch flops are ``core_clk`` port registers, and the
       sign-off's port skew check holds every port register near the mean
       arrival of its clock's port registers, in both modes. On a branch of
       their own from the tap, a ``clkbuf_16`` and a few buffers would
       reach them where the builder's tree takes five to seven levels below
       the tap, far earlier than that mean.
     - medium
     - The branch carries a ``clkdlybuf4s15_2`` and a ``clkbuf_2`` besides
       its four ``buf_8``, which bring the launch flops to about the mean
       insertion of the port registers.
     - The sign-off's clocks check (port skew in both modes), and
       ``make check-clock-tree``, whose skew counts the launch flops.
   * - M5
     - The release leaves the synchronizer after a rising edge of
       ``core_clk`` and must reach the gate before the following falling
       edge. If it comes later, the latch is already closed and takes the
       enable only in the next high phase. The first pulse of ``tx_fclk`` is
       then whole but a cycle late, not at the edge that the interface
       gives.
     - low
     - The cell's own setup and hold checks time the enable against the
       falling edges of ``core_clk`` at the gate, in both modes, with no
       exception.
     - The sign-off's slack at ss, tt and ff in both modes, and
       ``make sim-release``, which fails a release whose enable rises after
       ``core_clk`` falls at the gate or whose first rise does not follow
       that falling edge with the steady delay. ``RELEASE_LATE_ENABLE``
       delays the enable to test this check.
   * - M6
     - A core reset is asserted asynchronously, so the synchronizer's output
       falls at any phase of ``core_clk``. One that reaches the gate within
       the latch's setup and hold window at a falling edge of ``core_clk``
       can leave the latch metastable as the gate's clock rises. The gate's
       output then rises with its clock and falls when the latch resolves
       low, which cuts the last high phase short, as on release 1.0.1 but
       only within that window.
     - low
     - None in the design. The interface states the case, and a receiver
       takes a core reset as the end of the request stream.
     - Not covered. ``make sim-release`` places its assertions on each
       sixteenth of the period, and the simulator does not model
       metastability.
   * - M7
     - The same reset clears the lane flops asynchronously. An assertion
       that reaches the launch cells just after a falling edge of
       ``core_clk`` lets one more high phase of ``tx_fclk`` through. Its
       rising edge and the lanes' clear both reach the pins about a flop's
       delay and a port buffer later, so the receiver can sample lanes
       while they change.
     - low
     - None in the design. The interface states that the bits sampled at
       the last rising edge of ``tx_fclk`` before a core reset are not
       defined.
     - Not covered. ``make sim-release`` does not look at the lanes, and
       the top-level testbench stops its request-port checks when the reset
       falls.

Review of release 1.2
=====================

Release 1.2 gates the clocks of the SRAM ports and of the idle register
groups (*Florissant-RRS specification*, Power and clock gating). The plan was
reviewed from the requirements and the specification alone, working cases
through the SRAM accesses, each group's enable, resets, scan, timing and the
clock tree, and rows G1 to G6 are its result. Rows G7 to G10 were found while
the change was laid out and signed off (*Power on the workload*).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - G1
     - The kit's macros keep the word line of their last access open while
       their clock stays low. Bank port 1 reads slot 17, pair 0, and then
       stays idle behind its gate with the row open. 64 issues later the push
       of slot 17 writes that row on port 0 in half a cycle, against port 1's
       access devices. In a transistor-level case with 100 fF on each port-1
       bit line the cell flipped in 1.8 ns with port 1 closed and not at all
       at ss with it open. A wrong completion time is then refilled, and its
       drain can come early.
     - high
     - Port 1's gate also opens in the cycle after each read, which samples
       the port deselected and closes the row, and both gates open in reset,
       which closes any row left open at power-up. Port 0 is the only writer,
       so its open row is never written from the other port and needs no
       closing pulse. On the workload port 1 is never selected, so the macro
       power is unchanged.
     - Not covered by a test: the testbench's SRAM models do not model the
       word line. The enables stand in the wrappers' RTL, which the
       equivalence check holds the netlist to.
   * - G2
     - Bank port 0's enable is the one combinational SRAM select (arbiter
       in the same cycle). The gate's setup asks 0.25 to 0.43 ns at ss
       against 0.1 ns for ``csb0``, and the gate's clock leads the macro pin
       by its own delay, so the enable has about 0.7 ns less than ``csb0``
       had.
     - medium
     - None needed in the design: the budget is derived in the specification
       and every gate's enable is timed by its own checks in both modes.
     - The sign-off's gating checks at ss, tt and ff in both modes (release
       run, *Power on the workload*).
   * - G3
     - A gated group's registers trail the free ones by the gate's delay and
       any tree behind it, 0.5 to 1.4 ns at ss for groups of 23 to 80
       registers, against 0.6 ns of skew. Hold from a free register into a
       gated one at ff could go negative (queue port data into the entries).
     - medium
     - Every gate of registers drives at most eight registers within 40 um
       itself, as the last stage of the tree, and the tree builder balances
       the gates' clock inputs against the free registers.
     - ``make check-clock-tree`` over every sink, and the sign-off's hold at
       ff in both modes.
   * - G4
     - ``request_taken`` of the ring interface could miss its clear at a
       ring reset if it were in the ring launch group, which is clocked only
       by packets: the core side would then launch a stale access.
     - medium
     - Not a fault of the design: ``request_taken`` and ``busy`` stay on the
       free-running clock in their own block, and only the launch register
       is gated. The specification now says so.
     - The ring unit testbench, with resets in each cycle of a transfer, and
       the testbench runs ``ring`` and ``resets``.
   * - G5
     - The plan said that an idle ungated macro keeps its read data and
       that a selected port changes it only after the falling edge. The
       kit's model marks the data unknown 1 ns after every rising edge, and
       the macro precharges at a selected edge.
     - low
     - The specification is corrected. The capture registers take the data
       at the edge that ends the access, as in release 1.1, and nothing
       reads it later. No timing arc covers the hold of the read data after
       the capture edge, in this release or before.
     - Not covered by the timer. The testbench's models keep the data longer
       than the kit's.
   * - G6
     - The savings of the plan rest on the release 1.1 activity and counted
       the fixed 21 mW of the SRAMs among the power that did no work.
     - low
     - The run record gives the measured power by part and unit beside
       release 1.1's.
     - The sign-off's power check in the release run.
   * - G7
     - With the builder's own two levels behind each gate, the tree held
       every free register back by as much: 4.1 ns of insertion and 1.38 ns
       of skew on the first trial layout. The SRAM port gates, placed by the
       bounding box of the macro pin, sat at the macro's middle and drove
       200 to 340 um of gated wire (1.1 ns through the gate).
     - high
     - The SRAM gates are placed at the pin's own shape, every register
       gate drives its registers itself, and the launch branch's delay and
       trim are set once the tree stands, since the builder's result moved
       by up to 0.3 ns with any change of the cells around it
       (specification, Clocking and the forwarded clock).
     - ``make check-clock-tree``: 3.175 ns of insertion and 0.480 ns of
       skew in the release run (*Power on the workload*).
   * - G8
     - Direct drive needs a gate for every eight registers to keep the pin
       slew under 150 ps at tt: 1,875 gates, each clocked every cycle at
       about 4 uW. The clock network takes 15.93 mW against 12.83 mW on
       release 1.1, while the block's total falls from 85.36 to 62.04 mW.
     - medium
     - None found within this release. A gate with a clkbuf_16 behind it
       would serve 25 registers but took insertion to 3.54 to 3.62 ns, over
       the specification's 3.5 ns, on every layout tried.
     - The sign-off's power check; listed as open in the README.
   * - G9
     - A core reset assertion opens every SRAM port gate asynchronously
       through its reset term. One whose latch is caught in its setup
       window can give the macro a runt clock pulse, as the ``tx_fclk`` gate
       can (row M6). The selects are cleared by the same assertion, as they
       were in release 1.1.
     - low
     - None in the design. A core reset ends the block's work, and the
       history's interface makes no promise for an entry written in the
       cycle of an assertion.
     - Not covered. ``make sim-release`` excuses setup at the bank SRAMs
       within two periods of an assertion, and does not model
       metastability.
   * - G10
     - The queue entries, written as one array from eight gated clocks,
       became a memory cell that the sign-off's prover cannot model, so no
       survivor was tried for equivalence and the draw over all modules fell
       to 80 %. One mutant of the new gates still survives: the reset term of
       a link's state gate inverted, which shows only in a simulation that
       starts in reset without a falling reset edge.
     - low
     - The entries are one packed vector (the mutants then read 96.7 % and
       95 %). Release 1.3.1 starts every run in reset without a falling
       edge at the pins, as at power-up, and the resets run reads every
       link's occupancy and balance after that release. The survivor still
       cannot be reached: the sign-off starts mutant runs with every
       register at one, so the core reset synchronizer's output falls at
       the first ``core_clk`` edge in reset and clears the link's registers
       through their asynchronous reset, gate or no gate.
     - ``resets`` (power-up check, seen failing with an occupancy reset
       value of 1 in a scratch copy). The survivor stays, listed in the
       README.

Review of the 48-link configuration
===================================

This review read the block's requirements, *Florissant-RRS specification* in
full and *Florissant-RRS interface*, and nothing else. No tool was run. Each
case was worked by hand through the chapter The 48-link configuration and the
chapters it rests on, the commonest first. Where the specification gives no
delay, the row states the slow-corner figure assumed for sky130hd cells or
buffered wire, so every figure below is the specification's own or
arithmetic from it, and none is a measurement. The outline, the macro gaps,
the pin edges and the power estimate (30.7 mW of SRAM power reproduces from
the clock pin energies) were also recomputed, and no fault beyond K10 was
found there. Static IR drop was not checked, because the specification gives
no grid figures for ``rrs48``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - K1
     - Admission at 48 links, with bank 5's flag register about 1.2 mm from
       the decision register. Assumed at ss: 0.6 ns clock to output, 1.0 ns
       per mm of buffered wire, 0.7 ns for the 6-input OR, 1.2 ns for the
       decision and pop logic and 0.3 ns setup. The data path is 3.7 ns, or
       3.89 ns with the 5 % late derate, and with 0.35 ns uncertainty and
       the 0.6 ns skew target the path needs 5.14 ns of the 12.475 ns cycle.
     - low
     - None needed. The plan holds with about 7.3 ns of slack, 7.1 ns with
       the 0.82 ns skew projected in K8. The path fails only past about
       8 mm of wire or with every cell 3.8 times slower than assumed.
     - The sign-off's setup check at ss in ``func`` on the routed ``rrs48``
       database. The routed trial read 7.102 ns on bank 5's flag path and
       6.599 ns on bank 2's, the worst (specification, Admission over six
       banks).
   * - K2
     - The plan names bank 5 as the far end of the flag wires, but bank 4
       is farther. Measured from the logic's centroid (1,210.5, 1,053.1) to
       the nearest corner of each macro on its logic side, bank 4 lies
       1,508 um away, bank 2 1,335 um and bank 5 968 um. Bank 4 has lost the
       empty slot east of it, so its flag register sits south of its macro,
       about 1.7 mm from the admission.
     - low
     - The plan names banks 4 and 2 as the far ends and gives each flag
       path's routed slack. The timing holds.
     - As K1: bank 4's flag path read 7.147 ns and bank 2's 6.599 ns.
   * - K3
     - Links 40 to 47 in the busy-return frame. Lane 10 carries links 40 to
       43 and lane 11 links 44 to 47 in frame cycles 0 to 3, busy on the
       rising and done on the falling sample. Link 47's done bit is the last
       sample of the frame, taken in the same cycle as link 3's on lane 0.
       The FIFO word holds the busy bit of link *l* at bit *l* and its done
       bit at 48 + *l*, so link 47 sits at bits 47 and 95 below the frame
       errors at [103:96], and 1 + 8 + 8 + 48 + 48 = 113. Bank 5 receives
       busy [47:40] and done [95:88].
     - low
     - None needed. Capture, deframing and the word are those of ``rrs``,
       which already carries all 96 bits, so no width, off-by-one or order
       fault is new at 48 links. Only the dispatch changes, since it no
       longer drops links 40 to 47.
     - Not covered (see K4).
   * - K4
     - No listed case can see a misrouted bit of links 40 to 47. The
       testbench's frames report every link idle, so every bit is 0, and a
       swap of lanes 10 and 11 or of bank 5's busy and done bits leaves every
       record unchanged. The case table names banks 0 to 4 and links up to
       39. With bank 5 disabled, request lanes 10 and 11 are expected low,
       which ``rrs48`` gives as well.
     - medium
     - Add a case generated at 48 links that enables bank 5 at distinct
       readouts and sends frames in which one of links 40 to 47 at a time
       reports busy for *P* frames while its model is empty. Only that
       link's counter (0x0428 to 0x042F) may rise, and the request bits on
       lanes 10 and 11 are checked in the same run.
     - ``last_bank`` at both levels: the last bank's eight links at
       distinct readouts through admission with and without frames, the
       request lanes, their busy and done bits, lost done flags on three
       links, a new link in each half, phantoms on four links and ring reads.
       A drain compare of bank 5 alone one cycle late fails it. The
       per-link faults of ``reconcile`` also take links in every bank. The
       receiver's unit testbench still matches all 96 positions up to the
       dispatch.
   * - K5
     - Register ring at six banks. The ring passes the launch, the history,
       bank 3, the queue, the admission, banks 4 and 5, the three
       reconciliation nodes and banks 2 to 0, which is 13 nodes against 12.
       Bank 5's window (0x0100 + 5 x 0x40 = 0x0240 to 0x027F), the counters
       (0x0400 + 40 = 0x0428 to 0x042F) and the identity (0x5252_0000 OR 48
       = 0x5252_0030) agree with the address map. The reply was counted as
       one ring cycle for the request toggle, three core cycles of
       synchronizer, 13 node stages, three for a history read, one for the
       acknowledge, three ring cycles of synchronizer and one for the first
       byte. That is 5 ring cycles and 20 core cycles (249.5 ns), at most 11
       ring cycles.
     - low
     - None needed. The count leaves 5 ring cycles to the interface's 16,
       and the added node costs one core cycle (12.5 ns), at most one ring
       cycle. The specification gives no measured latency at either size,
       so this is a count and not the figure of a run.
     - The testbench's ring accesses at 48 links, provided they check the
       16-cycle bound on bank 5's window and on 0x0428 to 0x042F.
   * - K6
     - *Florissant-RRS interface*, The 48-link block, places link *l*'s
       ``readout`` at 0x0100 + 0x40 ``b`` + ``i``, where the address map
       puts it at 0x0108 + 0x40 ``b`` + ``i``. A write of readout 100 for
       link 40 to 0x0240 lands in bank 5's ``enable`` and enables links 42,
       45 and 46 (0x64), which stay unconfirmed and hold every accept until
       frames arrive. The same write for link 41 at 0x0241 is ignored with
       status 0x00.
     - medium
     - The sentence is corrected to 0x0108 + 0x40 ``b`` + ``i``. The RTL
       was right.
     - The testbench's runs at 48 links configure the readouts of all 48
       links through the ring, bank 5's included.
   * - K7
     - ``core_clk`` insertion at ss with OCV. The six-level tree read
       3.913 ns routed against 2.64 ns for the builder's latest sink, so the
       trunk, the gate stage, routing and OCV took 1.27 ns. The five-level
       tree comes 0.22 ns earlier at both ends (2.21 to 2.42 ns), which
       projects about 3.69 ns, 0.19 ns over 3.5 ns and 0.39 ns over the
       release aim of 3.30 ns. To meet them the builder's latest sink must
       arrive by 2.23 ns (2.03 ns for the aim), or the part outside the
       builder must fall to 1.08 ns (0.88 ns). The plan gives no delay for
       the inverting head and tap and no routed result of the five-level
       tree.
     - high
     - The routed five-level tree read 3.436 ns: within 3.5 ns, and 0.136 ns
       over the aim of 3.30 ns. The trunk's wire costs 0.04 ns; the head and
       tap inverters 0.30 and 0.39 ns, the builder's five levels and the
       gates the rest. Three layouts were tried (six levels, an inverting tap
       alone, which clocked the registers on the wrong edge, and the kept
       tree), and the aim stays open in the README.
     - The clock tree check on the routed ``rrs48`` database at ss with
       OCV, against 3.5 ns and the aim.
   * - K8
     - ``core_clk`` skew at ss with OCV. The builder spreads its sinks by
       0.21 ns at six levels and at five, yet the routed six-level tree read
       0.824 ns. The other 0.61 ns came from the gate stage, routing and OCV,
       which one level less does not remove. OCV of 5 % on each side of
       about 2.8 ns below the tap (the tree and a gate of about 0.4 ns)
       costs 0.28 ns, so the routed spread before derating must stay within
       0.32 ns for 0.6 ns and within 0.22 ns for the aim of 0.50 ns. The
       adjustment step leaves every gate anywhere within ±0.1 ns of the
       median, 0.20 ns by itself, beside the builder's 0.21 ns among the
       free registers.
     - high
     - The routed five-level tree read 0.578 ns: within 0.6 ns, and 0.078 ns
       over the aim of 0.50 ns. The late arrivals spread over 0.37 ns, from
       gates with one or two registers near the tap to gates of eight at the
       far banks. A delay buffer before every gate or free register that led
       the median by more than 0.08 ns at the tree stage (295 pins) gave
       3.516 ns and 0.597 ns once routed and was withdrawn. The aim stays
       open in the README.
     - The clock tree check on the routed ``rrs48`` database at ss with
       OCV, against 0.6 ns and the aim.
   * - K9
     - Hold at ff across the wider tree. The early sinks are the builder's
       leaves near the tap and the gates at the low end of the adjustment
       band. The late ones are the far leaves (banks 4 and 5 in the
       northwest, bank 2 in the southeast, the history pair and the ring
       interface in the south) and the gates at the high end. Taking ff
       delays as half those at ss, the 0.32 ns spread of K8 becomes 0.16 ns,
       OCV on about 1.4 ns of tree adds 0.14 ns and the hold uncertainty
       0.05 ns, 0.35 ns in all against about 0.2 ns of clock to output. A
       path with no logic from an early to a late sink then fails by about
       0.15 ns before repair. Such paths are the scan hops, stitched by
       location before the tree exists, and the one-position shifts of a
       bank's history lines where they cross gate copies. Flag, push,
       dispatch and ring transfers cross 0.5 mm or more and carry their own
       wire delay.
     - medium
     - None beyond the flow's: the tree step repairs hold at ss and ff with
       0.15 ns of margin in both modes, as for ``rrs``. The routed trial held
       +0.088 ns of hold at ff, the SRAM pins' figures being estimates.
     - The sign-off's hold check at ff in both modes on the routed
       ``rrs48`` database, with the SRAM pins as estimates.
   * - K10
     - Bank 4's pins at 48 links. Banks 3 and 4 sit against the west edge
       in MY with their logic to the east, so MY turns the pin centroid
       east. Bank 5, also MY, now sits 60 um east of bank 4, the minimum
       macro gap, in a channel that soft blockages keep free of logic. Bank
       4's capture flops, which must sit at its ``dout1`` pins with nothing
       in front of them, and its unregistered port 0 address logic can then
       come no nearer than the channel's south end at y 1,880 um, up to about
       400 um from pins on the channel side. The data flow of ``rrs`` does
       not carry over for bank 4, which faced the empty slot there.
     - medium
     - None taken. The routed trial read bank 4's read data with 4.046 ns
       of setup slack (bank 0's 4.378 ns), and its address and write paths
       met with the rest of the core, so the slot of the plan stays.
     - The flow's floorplan check on macro orientation and keep-outs, and
       the sign-off's setup check on bank 4's read and port 0 address paths
       at ss (estimates, typical-only SRAM model).
   * - K11
     - Scan chain length at 48 links. The 11,593 registers less the 523
       ``rx_fclk`` and 109 ``ring_clk`` scan flops and the 30 synchronizer
       flops outside the chains (9,607 registers against 9,577 scan flops
       at 40 links) leave 10,931 ``core_clk`` scan flops. That is 1,366 or
       1,367 a chain, where the plan gives about 1,356.
     - low
     - The plan gives the stitched netlist's lengths: seven core chains of
       1,356 flops and one of 1,350, 607 on ``rx_fclk`` and 110 on
       ``ring_clk``, 11,559 scan flops of the 11,593 registers.
     - The scan shift simulation through every chain of ``rrs48``, which
       passed on the trial with no wrong or unknown bit.
   * - K12
     - Found by the first run of the testbench at 48 links. Its reconcile
       run adds a phantom event to links 3, 6, 9 and 36 at readout 300 and
       reads their occupancies in four ring reads. Each read takes one
       ``ring_clk`` cycle more than at 40 links, since the ring passes a
       sixth bank node, so the fourth read's last request byte comes 299
       core cycles after link 36's phantom is set, against 284 at 40 links,
       and the core takes it after the phantom has drained.
     - high
     - None in the design: the reply follows within 13 of the interface's
       16 cycles, and the phantom lasts its 300 cycles. Release 1.3.1 fixes
       the testbench: it measures the longest ring read of each run and
       derives every wait and readout that reads must fit in from it, the
       phantom readout from the reads of a group of phantom links and one
       read of margin (462 at 48 links, 442 at 40), and a check whose reads
       end after the state that they read fails the run.
     - ``reconcile`` at both levels; with the former readout of 300
       (``+phantom_readout=300``) it fails at 48 links (run record
       *Testbench of release 1.3.1*).

Review of release 1.3.1
=======================

Release 1.3.1 changes only the testbench. Its new cases, the survivors of
the sign-off's draw at 48 links and runs of the released testbench at bench
seeds other than the sign-off's (``+seed=2`` to ``9``, which move the phases
of ``rx_fclk`` and ``ring_clk``) found the rows below. The runs are in the
run record *Testbench of release 1.3.1*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - L1
     - Frames lost in traffic. While no frame is dispatched, each link's
       drained periods keep becoming pending and the count stops at three.
       The first frame after the gap takes all three against the dones of
       one frame, because the dones of the lost frames never arrive, so
       every busy link leaves the gap with its done balance two or three
       below the truth, until its next agreed idle frame. At an offset of
       -2 every done that lands one dispatch away from its drained period
       counts a mismatch: 33 to 52 per link in the frames run's frame loss,
       where two are allowed, at seeds 2, 5, 6, 8 and 9 at both levels, and
       3 after a receive reset in traffic at seed 2 at 48 links. The full
       flag counts the offset, so a busy link holds accepts up to three
       events early until it idles. The Dispatch rule of the specification
       (each closed period taken exactly once, at most three pending)
       assumes that no frame is lost.
     - medium
     - Fixed in release 1.4. Each bank counts the cycles since its last
       dispatch pulse, up to six (``quiet_cycles``). Frames reach a bank
       three to five cycles apart, so the sixth quiet cycle in a row means a
       lost frame, and at its edge every link disarms its balance and keeps
       the value. Pending periods are still taken and change nothing, the
       busy check runs on, the full flag counts the kept value, and no done
       kill or fall is counted. The next agreed idle frame clears the
       balance and arms it, as after a new round trip, and a link start arms
       it. The specification gives the rule under Frame gaps, qualifies the
       Dispatch rule and describes a receive reset in traffic with it. A
       frame cut short by a marker one to three ``rx_fclk`` cycles early
       leaves no such pause (13 mismatches a link with early holds in the
       testbench's cut-frame case), so the receiver's word without a frame,
       written after every counted error, refused word and receive reset,
       reaches every bank two cycles after its pop as a frame-loss pulse
       (``dispatch_lost``) and disarms every link at once, also at an edge
       where the link takes a frame. The specification lists what can still
       go unseen: links 4 to 7 after two lane faults within one frame and a
       synchronizer delay of the frame's pointer.
     - Bank unit testbench, with its model following the rule and comparing
       the armed bit every cycle: dispatches three, four and five cycles
       apart and four with one cycle of jitter never disarm
       (``gapspacing``), a gap disarms at the sixth quiet cycle and not at
       the fifth (``gapedge``), the kept value holds accepts through a gap
       and the next agreed idle frame arms it (``gapkeep``), 30, two and one
       frames lost in traffic at four phases keep every balance within -1
       to +1 with no mismatch (``gaptraffic``), and a link start after a gap
       arms (``gapstart``). On the bank of release 1.3.1 every one but
       ``gapspacing`` fails its own checks. A gap after four quiet cycles
       fails ``gapspacing`` and ``gapedge``, one after five ``gapedge``.
       For the frame-loss pulse: a pulse keeps the balance until the next
       agreed idle frame (``losskeep``), disarms the half of the bank that
       takes a frame at its edge (``lossserve``), lets an enable write at
       its edge arm (``lossenable``), and a frame cut short in traffic at
       four phases keeps every balance within -1 to +1 with no mismatch
       (``losscut``). All four fail on the bank of 7c4671f with the input
       tied off. The receiver's unit testbench checks every cycle that each
       popped word without a frame gives exactly one pulse to every bank two
       cycles after its pop and frame words none, one pulse each for an
       early and a missing marker, a frame error and an rx reset, and that a
       refused word is followed by a word without a frame before the next
       frame word. It fails with the pulses tied low (the reconciliation of
       969b243).

       At the top level, at both levels and at bench seeds 1 and 2:
       ``frames`` loses 30 frames, two damaged frames, the frames of a
       30-period stop of ``rx_fclk``, six frames cut short and six with a
       missing marker while every link is busy, and ``resets`` takes a
       receive reset in traffic. Each reads every link's balance over the
       ring in traffic (-1 to +1), judges every hold against occupancy + 1
       and expects no mismatch. On release 1.3.1's RTL the balances read -2
       or -3, accepts are held early and every link counts mismatches. A
       two-period pause of ``rx_fclk``, which loses nothing, must leave the
       balances armed, so that extra done flags count mismatches. ``make
       check-seeds`` runs every run at bench seeds 1 to 20 (run record
       *Testbench of release 1.4*).
   * - L2
     - A history read that meets its entry's write, answered from the macro
       instead of the bypass (``collision`` held low), returns the entry's
       earlier word. At the ports this is a read that landed one edge
       sooner, since the edge at which a ring access lands inside the core
       is not given by the interface.
     - low
     - None. The ring run finds the pair of writes one edge apart that give
       the new and the earlier word, checks every read against the words
       issued and their issue numbers, and reaches the bypass.
     - ``ring``; a bypass select that takes the capture word fails it, the
       read sent to the macro does not.
   * - L3
     - With frames running, the testbench's model lets a link whose drains
       were reconciled hold one event more, since the balance may lag a
       frame, and leaves a decision near the threshold unjudged. A drain
       compare of bank 5 one or four cycles late passed the first version
       of the last-bank run.
     - low
     - The last-bank run first runs forty accepts with the frames stopped,
       where every decision is judged against the exact drains.
     - ``last_bank``; both late compares fail it.

Review of release 1.4
=====================

Release 1.4 fixes L1 in the RTL and puts the fix into each level's released
routed database as a functional ECO. The testbench's new cases found one more
fault of the first fix (N1), and the ECO's trial runs found the rows N2 to N8.
The runs are in the run records *Testbench of release 1.4* and *Functional
ECO of release 1.4*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - N1
     - A frame cut short by a frame marker one to three ``rx_fclk`` cycles
       early is lost, but the next frame follows the last good one so soon
       that the bank sees at most five quiet cycles, so the first fix of L1
       (commit 7c4671f) takes no gap. Six early markers in traffic at
       readout 6 counted 13 mismatches on every link, held accepts early and
       let links run empty.
     - medium
     - The receiver's word without a frame, which follows every counted
       error, refused word and receive reset, reaches every bank as a
       frame-loss pulse and disarms every link like a gap (commit 6ded56d,
       specification, Frame gaps).
     - ``frames`` at bench seeds 1 and 2 (its cut-frame part) at both
       levels; it fails on the RTL of 7c4671f with early holds.
   * - N2
     - Synthesis of the changed RTL maps logic that did not change in
       another way: 4,637 more cells at 48 links, and 8,233 register inputs
       of ``rrs`` read cones of another structure than the released
       netlist's. A patch that copies cones down to structurally equal nets
       copies the whole design.
     - high (for the ECO)
     - Nets of the new netlist are matched to routed nets by their values
       over 1,024 random patterns, registers and ports named alike in both,
       and each match is proved by an SMT solver before it is used. Cones
       are copied only down to proved nets.
     - The sign-off's ``equiv`` and ``rtl`` checks on the patched layout of
       both levels.
   * - N3
     - Matching by simulated values alone can take nets that agree on every
       pattern but differ on rare inputs. On the first patch of ``rrs``, made
       so, the equivalence checker reported seven differing points and named
       the data input of ``armed[5]`` of bank 1 and two copied gates among
       the suspects.
     - high (for the ECO)
     - Every candidate pair is proved equal by a miter, and nearly constant
       values (decodes, wide compares) are matched only where both cones
       read the same leaves. 173 to 195 candidates a level were refuted.
     - As N2.
   * - N4
     - The released database's 646,355 (``rrs``) and 735,489 (``rrs48``)
       metal fill shapes stayed in place under the new wires, and the fill
       step added its own on top.
     - medium
     - The ECO takes all metal fill out before routing, and the flow's fill
       step fills again.
     - The sign-off's ``drc`` and ``routing`` checks.
   * - N5
     - New cells loaded weak standing drivers: a ``nor3_1`` in bank 4 of
       ``rrs48`` reached 2.15 ns of slew and a kill path of bank 4 missed
       setup by 1.5 ns, which repair with the standing cells untouchable
       could not mend.
     - medium
     - A second repair buffers the new loads of such nets, with standing
       cells kept in place and only sized within their footprint.
     - The sign-off's ``slack`` check at every corner and mode.
   * - N6
     - New registers on the nearest ``core_clk`` leaf took that leaf's
       clock-pin slew to 244 ps at the typical corner, against 150 ps.
     - medium
     - Each new register joins the ungated leaf of least routed slew near
       it, at most one a leaf, and moves to the middle of that leaf's
       sinks.
     - The sign-off's ``clocks`` check and ``make check-clock-slew``.
   * - N7
     - Slew repair on estimated wires left new nets at 0.77 to 0.78 ns at
       ss with maximum RC, against 0.75 ns.
     - low
     - A repair on the routed wires, extracted with the slow corner's
       maximum RC, with the nets of new and resized cells routed again.
     - The sign-off's ``electrical`` check.
   * - N8
     - The frozen check counts an added gate under no kept item, so an
       except list of the added cells fails as matching no change.
     - low
     - The list names the added registers (clock-tree sinks) and the
       removed cells, written from the patch report by ``make
       frozen-except``, and CI fails when it differs from the patch.
     - ``make eco-equiv`` in CI; seen failing with one name changed.

Review of release 1.5
=====================

Release 1.5 mends four faults of the link model's corrections, each shown by
a case of the top-level testbench that fails on release 1.4's RTL, and two
checks that were weaker than the requirements. The rules changed in the
specification (Head and next registers, Forced drains, Reconciliation, Frame
gaps, Full flags, Margin and corrections) and in the bank, and the changed
rules were reviewed again (rows Q). The runs are in the run record *Release
1.5*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - P1
     - Readout 14, a front end that finishes each event in 13 cycles, one
       accept every six cycles. Each done kill removed the head while every
       later event kept its time, so its effect lasted only until the killed
       head's own time, and the kills fed each other. The ``tail`` pull-back
       put the next push on the newest stored event's time, so two drains
       fell in one frame period and were counted as one. The front end held
       65 to 100 events, with 151 to 260 mismatches.
     - high
     - A done kill is taken at the dispatch edge only when the frame says
       busy and the head can go. The next event takes the killed head's
       time, ``tail`` falls by one readout, and every event that reaches the
       head takes at most one readout from the drain before it, so the whole
       schedule moves one readout earlier. The head register keeps that bound
       when it drains before the next refill.
     - ``kills_frame_losses`` (readouts 12, 14 and 20 with a front end one
       cycle faster: the front end stays at or below 60, and the mismatch
       count at or below completions / readout + 3), at both levels and bench
       seeds 1 to 20 (``make check-seeds``).
   * - P2
     - The second review's case 2 (readout 500, margin 0, rtt 8, 8 cycles
       each way outside the block, a front end that finishes its first event
       after 100 cycles and is idle). The forced drain of the stale event took
       500 off ``tail``, every later event was scheduled 242 cycles ahead of
       the front end, and the 65th accept passed.
     - high
     - Stale forced drains keep ``tail``. The events behind the stale ones
       are rescheduled by the bound at head entry. A push whose ``tail`` lies
       32,256 cycles or more ahead takes ``tail``'s time, so stored times stay
       within 2^15 of ``now``.
     - ``kills_frame_losses`` (the case with its figures: at most 64 events),
       both levels, bench seeds 1 to 20.
   * - P3
     - Readout 6, a front end of 7 cycles, one lost frame. The balance of -7
       was disarmed at the gap and, on a link that never idles, never armed
       again: the front end passed 64 events with no accept held. With no
       frame lost the same front end reached 61 against 60, since its dones
       reach the bank a round trip late while the model drains by time.
     - high
     - A balance of -2 or below stays armed at a gap. Other balances are
       armed again at the first dispatch with no done, no pending drained
       period and no stale kill, cleared there when within -1 to +1. The full
       term of a balance of -2 or below counts one more step.
     - ``kills_frame_losses`` (with and without the lost frame: at most 60
       events and accepts held), both levels, bench seeds 1 to 20.
   * - P4
     - Four or more agreeing links, accepts 6 to 8 cycles apart, a single
       busy-return frame lost every 60 cycles, 150 times. A frame sampled in
       a short idle disagrees for one frame; with the next frame lost and the
       one after it also in an idle, the persistence count reached 2 across
       the gap: 7 to 48 corrections and mismatches on agreeing links.
     - medium
     - The frame gap clears every link's persistence count.
     - ``kills_frame_losses`` (no mismatch, occupancy 0 and balance 0 on
       every agreeing link), both levels, bench seeds 1 to 20.
   * - P5
     - The lane report paired late data with late clock for the busy-return
       lanes, while the requirement's target is at the slow corner with OCV
       and a lane's data and clock share no cell. Paired late against early,
       release 1.4's falling capture flops read +0.369 to +0.391 ns (``rrs``)
       and +0.359 to +0.384 ns (``rrs48``) against 0.3 ns, as the fence's
       inverter reaches them 0.21 ns ahead of the rising flops' buffers.
     - medium
     - The report judges each lane both ways with OCV pairing. A buf_12
       ahead of the fence's inverter (``flow/eco_lanes.tcl``, a stage after
       the routed timing ECO) brings the falling flops level with the rising
       ones.
     - ``make check-lanes`` at ss, tt and ff; seen failing on release 1.4's
       databases (run record *Busy-return lanes with OCV pairing*).
   * - P6
     - The coverage exclusion of the ring reply's hold branch matched the
       text ``end else if (ring_return[50]) begin``, which also stands on the
       ring master's ``busy`` flag. An exclusion matches a module and the
       line's text, and no narrower form matched only the reply.
     - low
     - The exclusion is gone, and the reply's hold arm is counted as
       uncovered.
     - The sign-off's ``coverage`` check (99.05 % of lines, 98.3 % of
       branches at both levels).
   * - Q1
     - Review of the changed rules. Readout 100, margin 0, rtt 8: the front
       end finishes event 1 and idles five cycles before event 2 arrives. The
       frame with event 1's done also samples the idle, the balance reaches
       2 and a done kill moves event 2 onto event 1's time, five cycles before
       the front end finishes it, and every later event of the backlog drains
       five cycles early. The front end held 65 events.
     - high
     - A done kill needs a frame that says busy, so a sampled idle takes no
       kill and the busy check handles it. An idle shorter than a frame that
       no frame samples still moves the schedule early by at most that idle
       time; this is left open and covered by a margin of 1 or more
       (specification, Margin and corrections).
     - ``reconcile`` (a fast front end's last done, which comes with an idle
       frame, takes no kill; the stale kill takes the rest). The unsampled
       idle has no case: open.
   * - Q2
     - The readout 14 case of P1 under the first version of the rules: after
       a kill the head drained before the refill of the next event, the bound
       counted from the refill's load edge, and the shift was lost for the
       rest of the backlog; later pushes then shared a stored time, drained in
       one history period, and left a false +1 in the balance. 65 events.
     - high
     - The head register keeps the next event's bound when it drains before
       the refill (specification, Head and next registers).
     - ``kills_frame_losses`` (24 kills for 336 completions at readout 14,
       bench seed 1).
   * - Q3
     - Persistence 1, readout 30, a front end that agrees with its model: a
       done one dispatch ahead of its drained period brings the balance to 1
       = P, and a done kill removes an event that the front end still holds.
       With the kill's shift the model stays one event short: 65 events at
       margin 0 in 40 of 64 runs of the review's model.
     - high
     - A done kill needs a balance of two at least, whatever the
       persistence.
     - Review's model only. No run of the testbench sets a persistence of 1
       with done kills: open.
   * - Q4
     - The argument of Margin and corrections (F4) held only one way. The
       balance can read one above the truth while a done leads its drained
       period, and a front end one event behind reads 0 part of the time:
       65 events at margin 0 with readout 14 and no frame lost. A front end
       of 7 against a readout of 6 at rtt 2 also reached 65.
     - high (margin 0 only)
     - A balance of -2 or below counts one more step in the full term (P3).
       The rest is stated as a limit: the front end can run one event ahead
       of the full term for at most a frame, and a margin of 1 or more
       covers it (specification, Margin and corrections, Margin range).
     - ``kills_frame_losses`` (the slower front end with and without a lost
       frame, margin 4). The margin-0 cases have no run: open.
   * - Q5
     - The specification's receive-reset row still armed the balances at the
       next agreed idle frame.
     - low
     - Reworded to the frame-gap rule.
     - Document only.

Review of release 1.6
=====================

Release 1.6 mends two faults of release 1.5's link model, each shown by the
case in its row on release 1.5's RTL. Both apply to every link of every
bank, at 40 and at 48 links. The rules changed in the specification (Frame
history, Dispatch, Reconciliation, Frame gaps, A newly enabled link, A new
round trip, Full flags, Margin and corrections) and in the bank. The
testbench cases are described in the run record *Release 1.6*, Testbench
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - T1
     - Readout 6, a front end that finishes each event in 7 cycles, one
       accept every six cycles that obeys ``throttle``. ``rx_frame`` and
       every ``rx_data`` lane are held low from a frame's cycle 0 for 400 to
       1,200 ``rx_fclk`` cycles, starting about 25 or about 400 cycles after
       the first accept, and frames then resume. No accept is held, and the
       derandomizer holds 65 events about 2,660 cycles after the first
       accept. Pauses of 250 to 300 cycles overflow it at some phases of
       ``rx_fclk``. The lag gained during the loss never reached the full
       term. A stopped balance of -1 to +1 was cleared where it was armed
       again, and a running balance took at most three drained periods,
       since the pending count stopped at 3.
     - high
     - The pending count gains an overflow state. A drained period that
       becomes pending while three are pending, with no dispatch of the link
       taking them at that edge, overflows it until the link's next
       dispatch. Nothing is held during the loss, where the link model runs
       on time alone as with stopped frames. The first dispatch after the
       loss clears the balance to 0 and disarms it with no kill or fall
       counted. When its frame says busy, the link becomes unconfirmed and
       loads the flag at that edge, so accepts stay held until the front end
       has reported itself idle. An accept decided at that edge still
       issues. A disarmed balance is not armed again while the link is
       unconfirmed. The lag gained during the loss itself is not held, so a
       loss long enough for it to pass the margin is not covered.
     - ``kills_frame_losses``, case ``long_loss`` (twelve passes with
       pauses of 252 to 1,200 ``rx_fclk`` cycles from 25 and 400 cycles
       after the first accept, each asking for a hold within 64 cycles of
       the frames' return, a front end that never holds more than 60 events
       and accepts that issue again once the link idles). The bank unit case
       ``lossoverflow`` and the model self-test of the long frame loss. A
       loss that takes the lag past the margin has no case: open.
   * - T2
     - 4 to 12 links at readouts of 1, 2 or 3 cycles with front ends that
       agree with the model, accepts four or more cycles apart (for example
       every eight), no frame fault, 6,000 cycles. At 12 of 40 phases of
       ``rx_fclk`` and accept patterns, links count 27 to 1,935 mismatches
       (phantoms, stale kills, and falls of the balance to -2 after
       phantoms). The busy history recorded the occupancy after each close
       only, so an event shorter than a frame could lie between two closes
       while the front end's busy sample fell inside it, and an idle shorter
       than a frame did the same on the not-busy side.
     - medium
     - Each close records a busy-throughout bit, set when the link was
       occupied after every edge from the previous close to this one. The
       model is busy-all when entries *r* - 1 to *r* + 1 all have it, and
       busy-any when any of entries *r* to *r* + 2 has it or the bank's push
       bit is set in any of entries *r* - 1 to *r* + 2, which sees every
       event but a phantom held after any edge of the window. The busy line
       gains entry *r* + 2 and the push history entry 16.
     - ``reconcile``, case ``short_events`` (fourteen patterns of 4 to 12
       links at readouts of 1 to 3 cycles, accepts 4 to 12 cycles apart, no
       mismatch allowed). The bank unit cases ``shortevents`` and
       ``oneidle``, and the model self-test of the busy-throughout bits.

Review of release 1.7
=====================

Release 1.7 mends one fault of release 1.6's link model, shown by the case in
its row on release 1.6's RTL. It applies to every link of every bank, at 40
and at 48 links. The rules changed in the specification (Reconciliation,
Full flags, Frame gaps, A newly enabled link, Margin and corrections) and in
the bank. The testbench cases are described in the run record *Release 1.7*,
Testbench cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - U1
     - Readout 6, a front end that finishes each event in 7 cycles, one
       accept every six cycles that obeys ``throttle``. From about 45 cycles
       after the first accept, one busy-return frame is lost every 31 to 59
       core cycles by a missing or a split frame marker. No accept is held,
       and the derandomizer passes 60 events about 2,500 cycles after the
       first accept. Each gap found the balance at 0 or -1 and stopped it,
       the disarmed balance left out every done and drained period until it
       was armed again, and the rearm cleared -1 to 0, so the lag that the
       front end gained between gaps never reached the full term.
     - high
     - While a balance is disarmed, its steps at busy frames gather in a
       count of their own (``gap_net``), and the balance keeps its value. The
       rearm that clears a balance of -1 to +1 adds a negative sum of the
       balance and that count to the link's count of cleared lag, since lag
       and the dones of lost frames look the same there. The count returns
       to 0 at every frame that reports the link not busy. At eight events,
       with a busy frame, the link restarts as after an overflowed pending
       count, so it holds accepts until its front end reports itself idle.
       The full term did not count the cleared lag or the gap count, which
       V1 mends.
     - ``kills_frame_losses``, case ``repeated_losses`` (six passes, frames
       lost every 31, 42 and 50 cycles by missing and split markers, a
       front end that never holds more than 60 events and holds asked for),
       and case ``repeated_losses_agreeing`` (agreeing links at readouts 5
       to 12 under the same losses, no mismatch, holds only as restarts).
       The bank unit cases ``runcleared``, ``lagreset``, ``lagclear``,
       ``lagrestart``, ``kepttwo``, ``keptdrain``, ``behindarmed``,
       ``runfull``, ``netcredit`` and ``slowlosses``, and the model
       self-tests of the gap count and the cleared lag. The uncounted lag is
       covered under V1.

Review of release 1.8
=====================

Release 1.8 mends the rest of U1, shown by the case in its row on release
1.7's RTL, and a second way in which measured lag left the link model, found
in the review of that mend. Both apply to every link of every bank, at 40 and
at 48 links. The rules changed in the specification (Full flags, Frame gaps,
A newly enabled link, Margin and corrections) and in the bank. The testbench
cases are described in the run record *Release 1.8*, Testbench cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - V1
     - Readout 6, margin 4, a front end that finishes each event 7 cycles
       after the later of its arrival and its previous event, one accept
       every six cycles that obeys ``throttle``. From 20 to 50 cycles after
       the first accept, one busy-return frame with no done for the link
       loses its marker every 38 to 52 cycles until the front end holds 6
       to 9 events, then the frames run clean. Each rearm cleared about one
       event into ``lag_cleared``, which reached 7 and stopped there, and
       the full term left those events out. The derandomizer reached 65
       events with no hold.
     - high
     - The full term counts the link's lag, max(0, -balance) +
       ``lag_cleared`` + max(0, -``gap_net``), with one more step when that
       lag is two or more. A fall of ``gap_net`` that reaches the threshold
       loads the flag at its own edge, as a fall of the balance does. A
       ``gap_net`` that would pass -8 at a busy frame restarts the link, as
       eight events of cleared lag do. An agreeing front end that never
       idles is held up to seven events early after lost frames that
       carried its dones.
     - ``kills_frame_losses``, case ``losses_then_clean`` (six passes, loss
       offsets 20 to 50, spacings 38 to 52, stops at 6 to 9 events, a front
       end that never holds more than 60 events and holds asked for). The
       bank unit cases ``cleanafter``, ``nethold`` and ``netrestart``, and
       the model self-tests of the counted lag, the own-edge hold at a fall
       of the gap count and the restart past -8.
   * - V2
     - A balance of +2 or more kept through a gap with a negative ``gap_net``
       whose sum with it is 0 or more, or below 0. The rearm kept the
       balance and dropped the gap count (+5 with -5 stayed +5), so the link
       counted a lead that the steps since the gap had taken back. Done
       kills at that balance could remove events that the front end still
       held, and a negative sum left the full term.
     - medium
     - The rearm clears the balance when its sum with ``gap_net`` is
       negative, and moves the sum into the cleared lag, as for a balance of
       -1 to +1. A balance of +2 or more otherwise takes the sum.
     - Bank unit cases ``keptclear``, ``rearmsum`` and ``netcredit`` (kept
       +3), and the model self-tests of the rearm at the sum.

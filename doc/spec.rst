============================
Florissant-RRS specification
============================

Florissant-RRS is the readout request scheduler of the regional trigger
interface chip. It takes trigger accepts from the central trigger receiver and
keeps a model of the derandomizer of each of its 40 front-end links. An accept
that would overfill any enabled link is held and the trigger is throttled.
Every other accept is logged and sent as a readout request to every enabled
link. The links return busy and done flags, and a link whose flags disagree
with its model has its model corrected.

The block is one flat sky130hd level, ``rrs``. It runs at 80.16 MHz (twice the
bunch clock, a period of 12.475 ns) and holds seven SRAM macros: five 256x32
occupancy banks and two 512x32 history memories. The RTL parameter ``LINKS``
is 40 and ``BANKS`` is ``LINKS/8``. Only 40 and 48 are legal values of
``LINKS``, because the busy-return frame carries exactly 48 links (design
review, R9). The plan allowed either. The first synthesis counted 49,790 cells
at 48 links and 42,116 at 40, before scan, clock tree and repair, so 40 links
come nearer the planned 37,000 placed cells (*First synthesis and the number
of links*). Release 1.6's routed layout holds 77,401 cells, taps and fill
left out, against about 32,600 planned for 40 links (see
`Cells and registers`_).

From release 1.3 the same RTL is also built with ``LINKS`` = 48 as the level
``rrs48``, with six banks and eight SRAMs (`The 48-link configuration`_).

What is seen at the ports and registers, with every width, default and
same-cycle rule, is in *Florissant-RRS interface*. This document gives the
architecture behind it, the rules of the model, the floorplan and clocking,
and the derivation of the main sizes.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - unit
     - module
     - contents
   * - accept queue and throttle
     - ``rrs_accept_queue``
     - port register, eight-word queue, throttle, accept, hold and throttle
       counters
   * - admission
     - ``rrs_admit``
     - OR of the five bank flags, decision register, issue spacing, slot
       counter, push broadcast, global configuration, identity
   * - occupancy bank (five)
     - ``rrs_bank``
     - eight link models, head and next registers, fetch pointers, refill
       arbiter, pair-write sequencer, held times of the last push, frame
       history, four shared reconciliation lanes, full flag, one 256x32 SRAM
   * - busy-return receiver
     - ``rrs_busy_rx``, ``rrs_frame_fifo``
     - DDR capture, deframer, error counters, four-entry asynchronous frame
       FIFO
   * - reconciliation
     - ``rrs_reconcile``
     - frame pop and dispatch to the banks, frame counter, copies of the
       error counts, 40 mismatch counters
   * - request transmitter
     - ``rrs_req_tx``, ``rrs_tx_launch``
     - four-cycle frame serializer, lane launch flops, ``tx_fclk`` launch
   * - event history
     - ``rrs_history``
     - two 512x32 SRAMs holding the last 1,024 issued events
   * - register ring
     - ``rrs_ring_if``, ``rrs_ring_node``
     - ``ring_clk`` byte port, one handshake crossing, one register stage per
       unit on ``core_clk``
   * - wrappers
     - ``rrs_sram_256x32``, ``rrs_sram_512x32``, ``rrs_clock_gate``,
       ``rrs_sync``, ``rrs_reset_sync``
     - the only modules that instantiate kit cells and macros (with
       ``rrs_tx_launch``)

Ports summary
=============

The ports fall into six groups. Their exact list is the port table of the
interface document, and the pin order of the two lane groups is given under
`Frames and lane order`_.

.. list-table::
   :header-rows: 1
   :widths: 28 34 20 18

   * - group
     - ports
     - clock
     - edge of the outline
   * - trigger accept
     - ``acc_valid``, ``acc_data``, ``acc_ready``, ``throttle``
     - ``core_clk``
     - west
   * - busy return
     - ``rx_fclk``, ``rx_frame``, ``rx_data``
     - ``rx_fclk``, both edges
     - notch, north-facing
   * - request
     - ``tx_fclk``, ``tx_frame``, ``tx_data``
     - ``tx_fclk``
     - notch, east-facing
   * - register ring
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - ``ring_clk``
     - south
   * - clocks and resets
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``rx_rst_n``,
       ``ring_rst_n``
     - none
     - south
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - shift clocks
     - south

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 36

   * - clock
     - frequency
     - source
     - clocks
   * - ``core_clk``
     - 80.16 MHz
     - chip clock cleaner, south pin
     - queue, admission, banks, SRAMs, reconciliation, transmitter, history,
       core ring (9,353 scan flops and 14 SRAM clock pins)
   * - ``rx_fclk``
     - 80.16 MHz, unknown phase
     - forwarded with the busy-return lanes, notch pin
     - 26 capture flops, deframer, error counters, FIFO write side (607 scan
       flops)
   * - ``tx_fclk``
     - ``core_clk`` inverted
     - generated at the request lanes
     - nothing inside the block, forwarded only
   * - ``ring_clk``
     - 20 MHz
     - south pin, asynchronous
     - ring byte port and the ring side of its crossing (110 scan flops)

The flop counts are those of the scan chains of release 1.6's layout
(``make sim-scan``). The synchronizer flops stay out of the chains. With
them, the first synthesis at 40 links counted 9,607 registers and the
synthesis of the trial placement, with the reviewed bank, 9,817, against
about 7,700 in the plan. The difference lies in the banks (see
`Cells and registers`_).

``rx_fclk`` and ``ring_clk`` are asynchronous to ``core_clk``. The block has
two modes. In ``func`` every clock runs at its own frequency. In ``shift``
every clock runs at 20 MHz, ``scan_en`` is high and each synchronized reset is
taken straight from its pin. Setup uncertainty is 0.35 ns and hold uncertainty
50 ps. Timing holds at ss, 1.60 V, 100 C, and hold is also checked at the fast
corner.

Clock domain crossings are limited to three kinds:

- the frame FIFO from ``rx_fclk`` to ``core_clk`` (Gray pointers through
  two-flop synchronizers, words qualified by the synchronized pointers),
- the ring handshake between ``ring_clk`` and ``core_clk`` (request and
  acknowledge toggles through two-flop synchronizers, data held while the
  toggle is pending),
- the reset crossings described under `Resets`_ (reset synchronizers, and
  the clear flags of the ring handshake).

Admission and issue pipeline
============================

Core cycles are counted from the edge that samples ``acc_valid`` and
``acc_ready`` both high, which is edge 0. The table follows an accept that
finds an empty queue, no flag set and no recent issue.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - action
   * - 0
     - accept word in the port register
   * - 1
     - word written into the queue, at its head when the queue was empty
   * - 2
     - decision registered in ``rrs_admit`` (issue), and the issued word
       leaves the queue
   * - 3
     - push (slot, word, enabled links) registered at every bank, at the
       transmitter and at the history
   * - 4
     - request frame cycle 0 at the lanes (``tx_frame`` high), occupancy and
       completion time of every enabled link updated, pair 0 of the slot
       written, history log word written
   * - 5
     - bank full flags include the push, pair 1 written
   * - 6
     - earliest next decision, reading the flags of edge 5, pair 2 written
   * - 7
     - last cycle of the request frame, pair 3 written

The latency from the accepting edge to the first request frame is therefore
four cycles, against the trigger budget of six.

Decisions
---------

Every edge *d* at which the queue has a head in the cycle before is a
decision edge. The head is held at *d* when any bank flag is set in the cycle
before *d*. It is issued when no flag is set and at least four edges have
passed since the last issue (an issue at edge *d* allows the next at *d* + 4).
Otherwise it waits for the spacing, which delays an issue but never a hold.
The issued word leaves the queue at its decision edge.

The OR of the five flag registers goes straight into the decision register and
the queue's pop and throttle logic. There is no receive register on the flag
wires. With one, the second of two queued accepts would be admitted at edge 6
on the flag of edge 4 and pass a link that sits at its threshold (design
review, R7).

Full flags
----------

A bank's flag register is loaded at every edge with the OR, over the bank's
enabled links, of the full term in the cycle before the edge. A link is full
when

- its occupancy plus its counted lag, plus one more when that lag is two or
  more, is at least 64 - margin. The counted lag is max(0, -balance) +
  ``lag_cleared`` + max(0, -``gap_net``), from the done balance of
  `Reconciliation`_ and the two counts of `Frame gaps`_, or
- it is unconfirmed, that is enabled and not yet reported idle by a
  dispatched frame (see `A newly enabled link`_).

Without lost frames both counts stay at 0, and the term is the occupancy plus
max(0, -balance), with one more step for a balance of -2 or below. After lost
frames the counts keep the lag that the link has measured in the term
(design review, V1).

The flag is also loaded high at an edge that enables a link, at the edge of
a dispatch that restarts a busy link (see `Frame gaps`_), and at an edge
where a phantom, a fall of an armed balance or a fall of ``gap_net`` brings
occupancy + phantom + the counted lag after that dispatch, with the same
step, to the threshold. A phantom or a fall that stays below the threshold
does not load it (design review, F11).

Each bank registers the margin one edge after the global register, so a new
margin reaches the flags loaded at the second edge after the write lands.
Together with the spacing this gives the admission rule: a decision at edge
*d* reads the flag of edge *d* - 1, which describes the state after edge
*d* - 2. The previous issue was at *d* - 4 or earlier and its push was applied
two edges later, so that state already contains it.

Throttle and ready
------------------

The queue has eight entries, and the port register counts against them.
``acc_ready`` is low while the core is in reset or while the queue and the
port register hold eight words between them. ``throttle`` is a register that
is loaded at every edge. It is high while the core is in reset, after an edge
that held the head, and while the queue and the port register hold six or
more words. The exact port rules are in the interface document.

Link model
==========

Every bank keeps its own copy of the time base ``now``, a 16-bit count of core
cycles that wraps. Let N(*e*) be its value in the cycle after edge *e*, so
N(*e*) = N(*e* - 1) + 1 modulo 2^16. Synthesis keeps the five copies apart, so
that each bank's compares stay local.

A link holds up to 64 events, each with a 16-bit completion time. A push that
is registered at edge *p* computes the new time in the cycle after *p*:

- base = N(*p*) when the link is empty in that cycle,
- otherwise base = ``tail`` when ``tail`` - N(*p*) is positive as a signed
  16-bit number, and N(*p*) when it is not,
- completion = base + readout, ``tail`` = completion, and the occupancy rises
  by one at edge *p* + 1,
- except that a ``tail`` - N(*p*) of 32,256 or more (signed) gives completion
  = ``tail``, with no readout added.

Using ``now`` for an empty link avoids a compare against a stale ``tail``
that has wrapped during a long idle time (design review, R2). The head event
with time *t* drains at the first edge *e* at which N(*e* - 1) - *t* is zero
or positive as a signed 16-bit number, at most one event per link and edge. An
empty link with readout *R* that is pushed at edge 3 therefore drains at edge
4 + *R*. Drains and pushes of one link can fall on the same edge.

Readout times are 1 to 511 cycles per link. Every outstanding completion time
lies within 64 x 511 = 32,704 cycles of ``now``, which is below 2^15 = 32,768,
so a signed 16-bit difference orders any two of them. Only a disabled link
takes a new readout time. A change under outstanding events would move the
``tail`` correction of a done kill off the pushed times and could break
this bound (design review, F8).

A stale kill (see `Reconciliation`_) removes events and leaves ``tail`` where
it was, so ``tail`` can lie further ahead than the events held. The exception
in the last item above keeps ``tail`` and every stored time below 2^15 cycles
ahead of ``now`` in that case. Without stale kills ``tail`` - N(*p*) is at most
63 x 511 = 32,193 at a push, so the exception never acts.

Disabling a link clears its model: occupancy, registers, a refill in flight
and its load, pending forced drains, done balance, persistence, blanking,
frame history, the pending count of drained periods with its overflow, and
the unconfirmed state. An enabled link starts empty with its fetch pointer
at the slot after the last applied push, and is unconfirmed.

SRAM organization
=================

Every enabled link receives every issued accept, so all links of a bank step
through one ring of 64 slots. The admission unit keeps a 6-bit slot counter
that advances once for every issue, and each push carries the slot. A bank's
256x32 SRAM is addressed by the word address ``{slot, pair}``, where ``pair``
is bits [2:1] of the link's number within the bank. Bit 0 selects the half:
even links use bits [15:0] and odd links bits [31:16].

Writes
------

A push writes four words per bank on port 0, pair *q* of the slot at edge
4 + *q* (the macro registers address and data at that edge), with both halves
enabled. Pair 0 is taken straight from the push adders. The completion times
of pairs 1 to 3 are held in registers from edge 4 until the next push is
applied, for their writes and for refills of that slot. The half of a
disabled link is written with a value that no one reads.

Head and next registers
-----------------------

Each link keeps its two oldest events in a head and a next register. The rest
exist only in the SRAM. A per-link fetch pointer names the slot of the oldest
stored event that is not in a register (design review, R4), and a per-link
in-flight bit marks an outstanding refill.

A push lands in a register only when, in the cycle before it is applied, the
link has no event in the SRAM and no refill in flight, and a register is free
(the occupancy equals the number of valid registers). The fetch pointer then
moves to the slot after the push. Otherwise the push stays only in the SRAM
and the fetch pointer is unchanged. Without this condition, a push could enter
a register while an older event of the same link still waits in the SRAM, and
the two would drain out of order (design review, S5).

An event that moves up from the next register at edge *e* takes the earlier
of its completion time and N(*e* - 1) + readout, as a signed difference. At a
done kill the next event takes the killed head's completion time instead
(see `Reconciliation`_). In an unbroken chain the bound never acts: an event
that moves up at its predecessor's drain was pushed before that edge, so its
time max(push, predecessor) + readout is at most N(*e* - 1) + readout. The
bound acts only after a kill, when it moves the link's later events one by
one as they reach the head (design review, P1 and P2).

When the head drains while the next register is empty and events stay
stored, or a forced drain skips a stored event, the head register keeps the
bound N(*e* - 1) + readout for the next event, and the refill that loads the
empty head takes the earlier of its time and that bound. A done kill empties
the next register, and the head it leaves often drains before the refill
returns, so without the kept bound the shift of a kill would be lost there.
A push and a phantom that enter the head take N(*e* - 1) + readout. That is
their own time, except for a push at the edge where the link's only event
drains while a stale kill has left ``tail`` later, which the bound then
brings back.

Refills
-------

A link requests a refill in a cycle when it is enabled, a register is free, no
refill is in flight, no forced drain is pending and the occupancy is above the
number of valid registers (design review, R2). The refill names slot
``fetch``. It is served in one of three ways.

- Held times. When ``fetch`` is the slot of the last push registered at the
  bank and the link is in pair 1, 2 or 3, its held time is loaded at the next
  edge, with no read (design review, R3 and F7). Pair 0 of that slot is
  written at the edge that applies the push, before any link can ask for it,
  so links 0 and 1 read it from the SRAM.
- Port 1. It serves the lowest-numbered pair that requests a read, in every
  cycle. Its address is registered at edge *e*, the macro samples it at
  *e* + 1, the read data is captured at *e* + 2 in flops with no logic in
  front of them, and the register is loaded at *e* + 3.
- Port 0. In a cycle in which it does not write, it serves the
  highest-numbered requesting pair, and alone serves a single requesting
  pair. It has no address register. The macro samples the address at the
  edge *e* that ends the request cycle, the data is captured at *e* + 1 and
  the register is loaded at *e* + 2.

One read serves both links of a pair when their fetch pointers name the same
slot. When they differ, the even link goes first. The fetch pointer advances
and the in-flight bit is set at the edge that issues the read, and the bit is
cleared at the load. A link has at most one refill in flight. Port 1 never
reads the word that port 0 writes in the same cycle, because the slot of the
last push is served from the held times.

An event stored at slot *s* could only be overwritten by the push at slot *s*
64 issues later, which would be that link's 65th event. The admission rule
keeps the occupancy at or below 64 - margin, so this never happens.

Forced drains
-------------

Pending forced drains, which only a stale kill sets (see `Reconciliation`_),
take one event per cycle, ahead of time drains, and never in a cycle in which
a push is applied to the link. A forced drain takes the head register when it
is loaded. Otherwise, when no refill is in flight, it skips the oldest stored
event by advancing the fetch pointer, with no read. While a refill is in
flight and the head is empty it waits. While forced drains are pending the
link makes no time drain and no new refill request.

Forced drains leave ``tail`` as it is. The events that follow the killed ones
were scheduled behind them, and the bound at head entry reschedules each of
them to at most one readout after the edge that makes it the head. Pulling
``tail`` back instead would schedule the next push onto the time of an event
still held, or ahead of the front end (design review, P2). Forced drains and
done kills are not recorded in the drained history.

Exact timing
============

The model keeps exact time when every drain happens at the edge that its
completion time gives. A drain needs its event in the head register, so the
only source of error is a refill that is loaded after its event is due. We
derive where that cannot happen (design review, R5 and F3).

Demand and deadline
-------------------

A link needs a refill only while it holds three or more events. Take a link
with readout *R* whose head drains at edge *d* while a third event waits in
the SRAM. The request is seen in the cycle after *d*. After waiting *w*
cycles for a port, its address is registered at *d* + 1 + *w* and the
register is loaded at *d* + 4 + *w* through port 1 (one edge earlier through
port 0). The next head drains no earlier than *d* + *R*.

A link has at most one refill in flight and asks again only after the last
one is loaded. While it keeps up, it asks once per drain, and the refill is in
place before the next drain when 4 + *w* <= *R*. A link that does not keep up
loads at most one event every 4 + *w* cycles while it drains one every *R*
cycles, so it falls further behind with every event of a long backlog. Exact
time therefore needs *R* >= 4 + *w*\ :sub:`max`, where *w*\ :sub:`max` is the
longest wait that the arbiter allows. During the bursts that follow a hold,
port 0 writes in every cycle, so only port 1 serves refills.

Range of exact time
-------------------

The model keeps exact time in each of these cases, without busy-return
frames.

- Readout no longer than the spacing of the issues: at most 4 cycles at any
  rate, or at most 6 cycles while issues are at least six cycles apart (the
  trigger rule without a hold backlog, and the sustained workload). The
  previous event drains by the edge that applies the next push, so the link
  holds at most one event after any push and never reads the SRAM.
- Readout of at least 7 cycles in a bank whose links pair up in lockstep
  (both links of a pair enabled together with the same readout) or that has
  at most one enabled link per pair. There are at most four read sources,
  and under the fixed priority of port 1 a source waits while the three
  others are served. A source that keeps up asks once per drain, so two of
  its reads lie at least *R* - 3 cycles apart, four or more from *R* = 7.
  During a wait each other source is then served at most once, and
  *w*\ :sub:`max` = 3.
- Readout of at least 15 cycles with any mix of readouts and enables. A
  source waits while up to seven others are served. Two reads of one source
  lie at least *R* - 7 cycles apart, eight or more from *R* = 15, so each of
  the others is served at most once during a wait and *w*\ :sub:`max` = 7.
  *R* >= 11 would keep every source up once *w*\ :sub:`max` = 7 holds, but
  this counting needs 15.

The model's self-test checks the range under the bank's own order
(``test_rtl_order_keeps_four_sources_exact_from_readout_seven`` and
``test_rtl_order_keeps_any_mix_exact_from_readout_fifteen``), and the
testbench runs workload, exact7, bursts and review exercise it at readouts 5
to 7. Outside the range a bank can fall behind. The model found no late drain
in the bursts case (readouts 5 and 6, in lockstep and with one link per pair)
under any order, nor in random mixes from 11 cycles under the bank's own
order, but that is not a proof. Random mixes of 8 to 10 cycles did fall
behind (``test_rtl_order_can_fall_behind_with_mixed_readouts_of_eight_to_ten``),
so the earlier claim of any mix from 8 cycles was wrong (design review, F3).

Corrections act on single links, break the lockstep of a pair and let forced
drains run a link behind, so with busy-return frames only the first case is
assured.

Why a drain can only come late
------------------------------

A drain compares the head register with its own completion time, and that
time was computed exactly at the push. A refill that comes late therefore
delays the drain but can never make it early. A late drain also leaves every
later completion time unchanged, since the bound at head entry counts from
the edge of the late drain or load and so lies past the next event's time.
``tail`` does not depend on drains, and when the late event is the last one
its time is at or before ``now``, so ``max(now, tail)`` for the next push
gives ``now``, exactly as for an empty link. The only effect is an occupancy
that is too high for a few cycles, which can set a full flag early and hold
an accept that exact time would have admitted. Admission becomes more
cautious, never less, as long as no correction acts.

Frames and lane order
=====================

Both ports carry four-cycle frames on twelve data lanes and a frame lane. Lane
*k* carries links 4 *k* to 4 *k* + 3, one link per cycle, so the lanes are in
link order. The bit formats and their timing at the pins are in the interface
document.

The transceiver's lane order is the order of the lanes along the notch
edges, with lane 0 nearest the inside corner of the notch. In each group the
forwarded clock and the frame lane sit between lanes 5 and 6, so that no data
lane is more than seven pin positions from its clock.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - position
     - busy-return pin
     - request pin
     - links
   * - 0
     - ``rx_data[0]``
     - ``tx_data[0]``
     - 0 to 3
   * - 1
     - ``rx_data[1]``
     - ``tx_data[1]``
     - 4 to 7
   * - 2
     - ``rx_data[2]``
     - ``tx_data[2]``
     - 8 to 11
   * - 3
     - ``rx_data[3]``
     - ``tx_data[3]``
     - 12 to 15
   * - 4
     - ``rx_data[4]``
     - ``tx_data[4]``
     - 16 to 19
   * - 5
     - ``rx_data[5]``
     - ``tx_data[5]``
     - 20 to 23
   * - 6
     - ``rx_fclk``
     - ``tx_fclk``
     - forwarded clock
   * - 7
     - ``rx_frame``
     - ``tx_frame``
     - frame lane
   * - 8
     - ``rx_data[6]``
     - ``tx_data[6]``
     - 24 to 27
   * - 9
     - ``rx_data[7]``
     - ``tx_data[7]``
     - 28 to 31
   * - 10
     - ``rx_data[8]``
     - ``tx_data[8]``
     - 32 to 35
   * - 11
     - ``rx_data[9]``
     - ``tx_data[9]``
     - 36 to 39
   * - 12
     - ``rx_data[10]``
     - ``tx_data[10]``
     - 40 to 43, not modelled
   * - 13
     - ``rx_data[11]``
     - ``tx_data[11]``
     - 44 to 47, not modelled

The busy-return pins run along the notch's north-facing edge from the inside
corner eastwards. The request pins run along its east-facing edge from the
inside corner northwards. The pin placement script takes this order at a
pitch of 8 um. With ``LINKS`` = 40, lanes 10 and 11 keep their pins, so the
transceiver sees the same pin order at 40 and 48 links. Their request lanes
stay low, and the busy and done bits of links 40 to 47 are captured and
ignored.

Busy-return receiver
====================

The receiver works in the ``rx_fclk`` domain. One rising edge after capture,
the rising-edge and falling-edge samples of a cycle stand side by side, and
three more registers keep the earlier cycles of the frame. The deframer
follows the frame lane as the interface document describes and counts frame
and alignment errors in two saturating 8-bit counters.

Each complete frame goes into the frame FIFO as one 113-bit word together
with both counts:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [112]
     - frame present
   * - [111:104]
     - alignment errors
   * - [103:96]
     - frame errors
   * - [95:48]
     - done bits of links 0 to 47
   * - [47:0]
     - busy bits of links 0 to 47

A word without a frame is written in the cycle after an error is counted, in
the cycle after the FIFO refused a word, and after an rx reset, so the core
copy of the counts catches up without waiting for a good frame. Every event
that can lose a frame is among these, so such a word also tells the banks that
frames were lost since the last word (`Frame gaps`_). The core side pops a
word as soon as its pointer is visible, loads its copies of the counts from
every word and dispatches the frame bits of a word that carries a frame, or a
frame-loss pulse for a word without one. Bits of links 40 to 47 are dropped
there. A run of errors writes a word in every cycle and can fill the FIFO, and
the refused words are then written again in the next cycle. A frame that
meets a full FIFO is lost. In traffic the core side pops every word as soon
as it is visible, so the FIFO frees an entry a few cycles after a refusal,
and a frame meets it full only while the read side is blocked by a reset.

The error counts are cleared only by ``rx_rst_n``. After a core reset alone
the core copies read 0 until the first word after the release, which the
receiver writes within a few cycles because the FIFO refused words during the
reset.

Reconciliation
==============

A returned frame describes the front end as it was one round trip earlier.
The round trip takes 11 core cycles inside the block (request frame,
capture, deframing, the FIFO's synchronizers and the dispatch registers), 9 to
13 by the link's place in the frame and one more after a synchronizer delay,
plus the link and the front end in both directions. Comparing a returned frame with
the live model would always see a recent push as a disagreement (design
review, R1). Each bank therefore keeps a short history of its own model and
compares every frame with the model as it was one round trip back.

The round trip *r* (``rtt``, 1 to 15 frames) and the persistence *P* (1 to 15
frames) are global settings, which each bank registers one edge after the
global register.

``rtt`` is the whole round trip, the block's 11 core cycles plus the time
from the end of a request frame at the pins to the busy flag at the pins,
divided by four and rounded to the nearest frame. The window tolerates one
frame either way.

Frame history
-------------

A bank closes a frame period at every edge *e* with N(*e* - 1)[1:0] = 3.
Entry 0 of its histories is the period closed last, entry *k* the one closed
*k* closes earlier. At each close it records:

- per link, a busy-throughout bit (the occupancy, phantoms included, was
  above zero after every edge from the previous close to edge *e*, both
  closes included). One flop per link gathers it over the period, and a
  link that was empty after any of those edges records 0,
- per link, a drained bit (a time drain happened since the last close, edge
  *e* included, and forced drains are not recorded),
- for the bank, a push bit (a push was applied in the period, edge *e*
  included). Pushes are at least four edges apart, so a period holds at most
  one.

Each new bit is written at position 15 - *r* of a link's history line and
moves up one position per close, so the window is read at fixed positions,
with entry *r* at position 15. A new round trip therefore leaves the lines
inconsistent for up to 16 periods, which the restart under `A new round
trip`_ covers. A link's busy line reaches entry *r* + 2 (position 17) and its
drained line entry *r* - 1 (position 14). The bank keeps the push bits of
entries 0 to 16.

Dispatch
--------

``rrs_reconcile`` pops each received frame from the FIFO and sends every bank
its eight busy and eight done bits with a one-cycle dispatch pulse, registered
at both ends. Busy-return frames are sent back to back, four ``rx_fclk``
cycles each, and ``rx_fclk`` runs at the ``core_clk`` frequency. The FIFO's
synchronizers can delay a pulse by one cycle, but the delay does not build up
from frame to frame. Pulse *n* of an unbroken stream therefore comes at
4 *n* + *c* + *j* (*n*), with a constant *c* set by the phase of ``rx_fclk``
and *j* (*n*) either 0 or 1, so consecutive pulses are three to five core
cycles apart.

A popped word without a frame is registered the same way (``capture_lost``,
then ``dispatch_lost`` with one flop per bank) and reaches every bank as a
one-cycle frame-loss pulse. A word popped in the cycle before edge *A* gives
the pulse in the cycle before edge *A* + 2, the cycle in which a frame word
popped at the same time would give its dispatch pulse.

A bank serves its eight links through four shared reconciliation lanes. For
a pulse in the cycle before edge *E*, links 0 to 3 act at edge *E* + 1 and
links 4 to 7 at edge *E* + 2, from a held copy of their half of the frame. A
pulse in the cycle right after another waits one edge, so its links act at
*E* + 2 and *E* + 3. A bank must never receive three pulses in consecutive
cycles, which the frame spacing excludes. Below, a link *acts* at its edge,
and every value is the one in the cycle before that edge.

The window is the set of history entries *r* - 1, *r* and *r* + 1 that lie
within 0 to 15. The model is *busy-all* when every window entry has its
busy-throughout bit, so a model that was empty after a single edge inside
the window is never busy-all. The model is *busy-any* when any of these is
set:

- the busy-throughout bit of entry *r*, *r* + 1 or *r* + 2,
- the bank's push bit of entry *r* - 1, *r*, *r* + 1 or *r* + 2,

where entries above 16 are left out (at *r* = 15, the busy bits of entries
15 and 16 and the push bits of entries 14 to 16). A period in which the link
held an event after some edge either received a push or was occupied at the
close before it, and without a push that earlier period was busy throughout.
The model is therefore busy-any whenever it held an event after any edge of
the window's periods, however short the event. Phantoms are not in the push
bits, so a phantom that drains between two closes can be missed. A phantom
is itself a correction, and its blanking covers the next *r* + 1 frames.

A disabled link does nothing. An enabled link that is settling after a new
round trip only counts down (see `A new round trip`_). Every other enabled
link does the following.

1. Busy check, unless the blanking count is above zero, in which case the
   count falls by one instead. The frame disagrees when it says busy and the
   model is not busy-any, or says not busy and the model is busy-all. The
   one-frame tolerance on each side absorbs the unknown phase of
   ``rx_fclk``, and the busy-throughout and push bits absorb events and
   idles shorter than a frame, as readouts of 1 to 3 cycles give. On a
   disagreement the persistence count rises by one, and otherwise it
   returns to zero. When it reaches *P*, the link is corrected, the count
   returns to zero, the blanking count is set to *r* + 1 and a mismatch is
   counted.

   - Busy while the model is not busy-any (phantom): when the link is empty
     and no push is applied at this edge, a phantom head event with time
     ``now`` + readout is added (occupancy 1, ``tail`` = its time, no SRAM
     entry).
   - Not busy while the model is busy-all (stale kill): the front end held
     nothing at the observed frame, so only the events issued since then are
     real. With *n* the number of pushes applied after the close that made
     entry *r* + 1 and before this edge (the push bits of entries 0 to *r*
     and of the open period), the pending forced drains are set to the events
     that the link holds before this edge, less a drain at this edge and less
     *n*, at least 0. Counting from entry *r* + 1 keeps a push in the period
     of entry *r*, which the tolerance of the busy check can still cover
     (design review, S2 and F9). The done balance is cleared.

2. Agreed idle, also during the blanking. When the frame says not busy and
   not done, no drained period is pending and the model is not busy-any, the
   link agrees that it is idle. Its done balance and its pending forced
   drains are cleared, and the balance is armed (design review, F1 and F2).

3. Done balance, while the balance is armed (see `Frame gaps`_), the
   pending count has not overflowed, the link is not restarted for cleared
   lag and neither a stale kill nor an agreed idle frame was taken. It runs through the blanking (design review,
   F1). The balance is a signed count limited to -127 to +127. It rises by one
   when the frame's done bit is set, falls by the number of drained periods
   pending, and rises by one more when a phantom is added while the balance
   is negative, since the phantom stands for a drain that the balance has
   already counted (design review, F1).

   - When the new balance is *P* or more, and two at least, the front end is
     faster than its model (design review, S6 and W1), and the link takes a done kill at this
     edge if the frame says busy and its head can go: the head register is
     loaded and not due at this edge, no push is applied, no forced drain is
     pending, and the next register is loaded or the head is the link's only
     event. A front end that reports itself idle is left to the busy check. The head is
     removed, the next event moves up with the killed head's completion time
     (see `Head and next registers`_), ``tail`` falls by
     the readout, the balance falls by one more and a mismatch is counted.
     Every later event of the link is thereby scheduled one readout earlier,
     as for a front end one event ahead (design review, P1). When the head
     cannot go, nothing is removed, and the next dispatch tries again, so a
     time drain at the same edge never leaves a kill behind (design review,
     W3).
   - When the balance falls to -2 or below, a mismatch is counted. The front
     end is slower than its model (design review, S1). The full flag counts
     max(0, -balance), one step ahead of the counted excess, so that a step
     between a decision and its push is already counted (design review, F4).

4. The pending drained periods are taken, an overflowed count included.
   This happens at every dispatch of the link, also while it settles or when
   step 3 does not run.

A dispatch counts at most one mismatch.

A drained period becomes pending at the close where it becomes entry *r*,
and is taken by the next dispatch of its link. Each closed period is therefore
taken exactly once, however the dispatches slip against the periods (design
review, F2). In an unbroken stream the done that matches it comes in the
same frame or one frame away, and at most two are pending at a dispatch.
When frames are lost, the periods of the lost frames are still taken, by the
first dispatch after them, but their dones never come, and `Frame gaps`_
keeps such periods out of the balance. The pending count of a link holds 0
to 3 and an overflow state. It overflows when a drained period becomes
pending while three are pending and no dispatch of the link takes them at
that edge, and stays overflowed until the link's next dispatch, which takes
it. A single lost frame leaves at most three pending, so only a longer loss
overflows (see `Frame gaps`_). A new round trip and a disable clear the
count and its overflow.

A single done that the model has not matched yet moves the balance by one,
which stays below the default persistence of 2. That is the one-frame
tolerance of the done check. A done kill needs a balance of two at least,
also at *P* = 1, so that a done one dispatch ahead of its drained period never
kills an event of a front end that agrees with its model (design review, Q3).

Frame gaps
----------

A frame can be lost in traffic. The transceiver may miss it, a frame or
alignment error discards it, or a receive reset drops it. The drained
periods of its core-side period still become pending and are taken by the
next dispatch, while its dones never reach the bank. Left alone, every busy link would then
leave a gap of several frames with its balance two or three below the truth
until it next idles (design review, L1).

Two triggers stop the balances, a pause in the dispatches and a frame-loss
pulse. Both act the same way and are described together as the frame gap.

Each bank counts the core cycles since its last dispatch pulse
(``quiet_cycles``, three bits). The count returns to 0 in a cycle with a
pulse, rises by one in every other cycle and stops at six. A cycle without a
pulse in which the count is five is the sixth quiet cycle in a row. At its
edge, the frame gap, every link of the bank clears its persistence count, so
that disagreeing frames on both sides of a gap never add up to a correction
(design review, P4), and disarms its done balance and keeps its value. A
balance of -2 or below stays armed: its front end is slower than its model,
and the dones that lost frames carried can only lower the balance further,
which keeps the full flag on the cautious side (design review, P3). For a
disarmed balance, from then on:

- the busy check, phantoms, stale kills and blanking run on every later
  dispatch as before,
- pending drained periods are still taken at each dispatch of the link, and
  change nothing in the balance while it is disarmed,
- the full flag keeps counting max(0, -balance) of the kept value, and
  counts max(0, -``gap_net``) besides,
- no done kill and no fall of the balance is counted while it is disarmed.
  A stale kill clears the kept value, as it always clears the balance, and
  leaves it disarmed.

The steps that the balance would take while it is disarmed are gathered in
a count of their own (``gap_net``, four bits, -8 to +7, saturating): at each
dispatch of a confirmed link whose frame says busy, the step of
`Reconciliation`_, step 3, with the phantom credit taken when the kept
balance plus the count is negative. Every other dispatch of the link, a
stale kill, an agreed idle frame, a restart, a new round trip, a disable and
the rearm return it to 0. The count thus holds the lag that the front end
gained since the gap, less the dones of the lost frames, and the full term
counts it as it grows. A step that would take the count below -8 at a busy
frame restarts the link (see below).

The link arms its balance again at its first dispatch whose frame carries no
done bit for it, with no drained period pending and no stale kill, when the
link was confirmed before that dispatch (see `A newly enabled link`_). The
balance takes no step there. It is cleared when it is -1, 0 or +1 or when
its sum with ``gap_net`` is negative. A balance of +2 or more otherwise
takes that sum (at most +127), so a front end that runs two or more events
ahead of its model keeps its lead across the gap, less the steps that the
gap count gathered (design review, P3 and V2). An agreed idle
frame also arms the balance and clears it in any case, and an enable write
that starts the link also arms it.

When a rearm clears the balance and the balance plus ``gap_net`` is
negative, that amount is either lag that the front end gained or the dones
of the lost frames, at most one for each lost frame, and the link cannot
tell the two apart. The link therefore adds it to its count of cleared lag
(``lag_cleared``, three bits), which the full term counts, so no lag that
the link has measured leaves the term at the rearm. That count returns to 0 at every
dispatch whose frame reports the link not busy, since the front end then
holds nothing that the model does not count, at a stale kill, an agreed idle
frame and a restart, and at a disable, an enable write that starts the link
and a new round trip. A rearm whose frame says busy and that brings the
count to eight or more restarts the link as the dispatch after an overflowed
pending count does (see below): the balance and both counts are cleared, the
balance is disarmed, no done kill and no fall is counted, and the link
becomes unconfirmed and loads its bank's flag at that edge. A step of
``gap_net`` below -8 at a busy frame restarts the link in the same way. The
two counts therefore hold all the lag that the link has measured past a gap
until a frame reports it not busy, and lag beyond their range holds the link
until its front end reports itself idle.

An enable write or a new round trip at the gap's edge acts as
it would without the gap. The count stays at six until the next pulse, so a
gap disarms once however long it lasts. After a core reset the count starts
at 0, and the gap six cycles after the release finds no armed link unless one
was started by then. The gap also opens the clock gates of the bank's
reconciliation registers for that edge.

With one frame lost between them, two pulses of an unbroken stream come seven
to nine cycles apart, with six to eight quiet cycles between them. Consecutive
pulses leave two to four. Six quiet cycles are the most that a single lost
frame always leaves, so seven would miss a lost frame whose neighbours came
late and early. A limit of five would act the same on both kinds of stream,
since neither gives a spacing of six cycles. We take six so that only a
spacing that a lost frame makes fires the gap, which leaves an unbroken
stream one more cycle of margin. For example, a frame marker one ``rx_fclk``
cycle late, which the deframer follows without losing a frame, can leave
five quiet cycles. The edge of the gap always comes before the links act on
the first pulse after the lost frames, since that pulse is at least seven
cycles after the last one.

The second trigger is the frame-loss pulse of a word without a frame (see
`Dispatch`_). The receiver writes such a word in the cycle after every
counted frame or alignment error, after every word that the FIFO refused and
after a receive reset, so frames can have been lost only where one follows.
A pulse in the cycle before edge *E* disarms every link at edge *E*, also
where a link takes a frame at *E*, and the balance then takes that frame's
step and is disarmed. Without this, a frame that was received before the
loss and served at the same edge could arm the balance again past the loss.
An enable write or a new round trip at the same edge acts as without the
pulse, and the quiet count is not changed by it. The word is popped in the
cycle before edge *A*, ``capture_lost`` is set at *A*, ``dispatch_lost`` at
*A* + 1, and the banks disarm at *A* + 2. A frame word popped in the cycle
before edge *F* has its links act at *F* + 3 and *F* + 4, so a loss word
popped two cycles after it meets links 4 to 7 at their edge and a later one
comes after both halves.

A long loss can leave a link more drained periods than its pending count
holds, and the count then overflows (see `Reconciliation`_). The overflow
changes nothing during the loss. The link model runs on time alone, as when
no frames come, and its full term counts the kept balance as after any gap.
A loss and stopped frames look the same at the pins, and the vector cases,
which run with the frames stopped, fix that behaviour (see `Reference
model`_). The link's next dispatch, the first after the loss, takes the
overflowed count and acts as follows:

- the busy check, phantoms, stale kills and blanking run as at any dispatch,
- the balance takes no step. It is cleared to 0 and disarmed, whether it
  was armed or not, and no done kill and no fall of the balance is counted,
- when the frame says busy, the link becomes unconfirmed and loads its
  bank's flag at this edge, as an enable does, and keeps the flag set until
  a dispatched frame reports it not busy (see `A newly enabled link`_).
  When the frame says not busy, the link is confirmed.

The decision at the edge of that dispatch reads the flag of the edge
before, which cannot show the loss, so an accept decided there can still
issue. After a busy first frame, at most one accept is therefore issued
from its dispatch until the link is confirmed.

Holding the link until its front end reports itself idle leaves that front
end with no event that the model does not count. A front end that keeps pace
with its model idles soon after the hold starts, and a slower one first
drains its whole backlog. The balance is armed again as after any gap, once
the link is confirmed.

The rule keeps the balance of a link whose front end agrees with the model
within -1 to +1 of the truth across any gap that the bank sees, and at 0 from
the dispatch that arms it:

- When the gap begins, the balance is within the one-frame tolerance, since
  a done and its drained period can be one dispatch apart. No dispatch acts
  between the last frame received and the edge of the gap, so the value kept
  is that one.
- Every drained period is still taken once, by the first dispatch after the
  gap for those of the lost frames, and ``gap_net`` gathers every done that
  arrives and every period taken. Only the dones of the lost frames are
  missing, so the kept balance plus ``gap_net`` is the truth less those
  dones, at most one for each lost frame, as long as the frames say busy.
- A done and its drained period come in the same frame or one frame apart,
  so at a dispatch with neither of them no pair is split. For an agreeing
  front end the true balance there is 0, which the clear of -1 to +1 sets,
  and the sum is 0 or less by the lost dones. From then on the balance runs
  as in an unbroken stream.

An agreeing front end therefore reads -1 to +1 and counts no mismatch across
any gap, but each lost frame that carried one of its dones while it was busy
adds one event to its count of cleared lag, and so to its full term, until a
frame reports it not busy. A front end that is slower than its model by two
events or more keeps its balance running across a gap that leaves at most
three drained periods pending, one lower for each lost done, and its next
dispatch takes every drained period of the gap. After a longer loss the
balance restarts from 0 instead, and a link whose first frame says busy is
held as above. Three weaknesses remain:

- An agreeing front end that never reports itself idle, as one at the
  sustained rate of its own readout does, collects one event of cleared lag
  for each lost frame that carried one of its dones, and its full term
  counts them, so it is held up to seven events below its threshold. After
  eight such frames with no not-busy frame between them the link is
  restarted and holds every accept until its front end has drained. Both
  cost throughput but count no mismatch.
- A busy link that takes a done or a drained period at every dispatch, as a
  readout of four cycles at an issue every four cycles does, stays disarmed
  until its next agreed idle frame, and only its busy check can correct it
  meanwhile. Its lag is counted in ``gap_net`` and so in the full term, and
  past -8 the link restarts.
- Nothing is held during a loss, so a front end slower than its model gains
  its lag unseen while the frames are lost. The hold comes only at the first
  busy frame after the loss, and a loss long enough for that lag to pass the
  margin is covered by nothing.

A frame that a frame marker one to three ``rx_fclk`` cycles early cuts short
is lost with the next frame only five to seven ``rx_fclk`` cycles after the
last one, so it can leave as few as three quiet cycles, which the quiet count
does not see. The early marker is an alignment error, so the receiver writes
a word without a frame in the next cycle, two cycles before the next frame
completes, and the pulse disarms every link before that frame acts. Before
release 1.4 such a frame left each busy link's balance one below the truth
until it idled, and the testbench's cut-frame case counted 13 mismatches a
link with early holds.

We checked the receiver for a loss that leaves neither a pulse nor a pause:

- A word without a frame cannot merge into a frame word after an error,
  because no frame completes in the cycle after a frame or alignment error.
  It merges only when the FIFO refuses every cycle from the loss up to the
  next frame, at least two cycles after an early marker and four after a
  refused frame. In traffic the FIFO frees an entry sooner, so this needs a
  read side held by a core reset, which clears the links anyway.
- A frame and the following word both refused are written again in each
  later cycle until one is taken, under the same condition.
- A marker one cycle late counts an alignment error and writes a word though
  no frame is lost. The links are then disarmed until their next dispatch
  with no done and no drained period, which costs only the done check
  meanwhile.
- A loss word can follow the last frame received before it by a single
  cycle, when that frame's pointer is delayed by a synchronizer and the loss
  word's is not. Its pulse then acts one edge before links 4 to 7 take that
  frame, and a dispatch that arms the balance in that frame arms them again. The error behind
  such a word is in the first cycle after the frame (a missing or split
  marker), so the next frame comes at least seven cycles later and the quiet
  count disarms them again before it acts, unless a second early marker comes
  within the same frame time while the deframer is unlocked. That takes two
  lane faults within one frame and the synchronizer delay, and can leave the
  balance of such a link one away from the truth until it is next armed. The receiver's
  unit testbench measures a spacing of two cycles or more at nine seeds.

A newly enabled link
--------------------

A link may be enabled while its front end still holds events from before. It
therefore starts unconfirmed. The flag is loaded high at the edge of the
enable, and the link keeps its bank's flag set until a dispatched frame
reports it not busy (design review, F5). The busy bit alone decides, whatever
the blanking or settling. The done balance is armed at the enable.

A link whose pending count has overflowed becomes unconfirmed in the same
way at its next dispatch when that frame says busy, with the flag loaded at
that edge, and is confirmed there when it says not busy (see `Frame gaps`_).
So does a link whose count of cleared lag reaches eight at a rearm whose
frame says busy, or whose ``gap_net`` would pass -8 at a busy frame.

A disarmed balance is armed again only by an agreed idle frame while its
link is unconfirmed, the state before the dispatch deciding. The frame that
confirms the link therefore arms the balance only when it is an agreed idle
frame.

Every accept is held while any enabled link is unconfirmed. The testbench and
the integration must therefore run busy-return frames after they enable a
link, or the block throttles for good.

A new round trip
----------------

A write that changes ``rtt`` restarts every link. At the edge after the bank
registers the new value, each link clears its done balance, persistence,
blanking and pending drained periods with their overflow, disarms the
balance, and settles for the next 17 dispatches. A settling link only counts
them down. The 17 dispatches cover the 16 periods that the history lines
need under the new insertion point. The balance is armed again, as after a
frame gap, at the first dispatch after that with no done, no pending drained
period and no stale kill, so that a done and its drain that were split by
the restart cannot leave an offset.

Margin and corrections
----------------------

A phantom only enters an empty link, and stale kills and forced drains only
lower the occupancy. With the margin at most 60 the threshold 64 - margin is
at least 4. No phantom can therefore bring a link to its threshold between
the flag register that a decision reads and the push that the decision
issues. A fall of the balance can add one step in that window. Since the
balance may lag the front end by the one-frame tolerance, the front end holds
at most occupancy + max(0, -balance - 1) events. The flag counts
max(0, -balance), one step more, and that step is already in the flag that
the decision reads (design review, F4). A phantom or a fall that reaches the
threshold also loads the flag at its own edge.

That step does not cover every case. The one-frame tolerance works both ways,
so the balance can also read one above the truth while a done is counted
ahead of its drained period, and a front end one event behind its model reads
0 for part of the time. A done kill taken after the front end idled for less
than a frame between two events, where no frame samples the idle, moves the
next event earlier than the front end finishes it, by at most that idle time.
In these cases the front end holds one event more than the full term counts,
for at most a frame or the idle time. At margin 0 that can be the 65th event,
and a margin of 1 or more keeps every derandomizer within its depth (design
review, Q1 and Q4).

A front end that is slower than its model runs further ahead of its balance.
Its dones reach the bank a round trip after they happen, while the model
drains by time, so within a round trip the model can drain an event that the
front end still holds and whose done has not yet been counted. With a front
end of seven cycles against a readout of six at the sustained rate, this made
the front end hold 61 events against a threshold of 60 (design review, P3).
A balance of -2 or below marks such a front end, and its full term counts one
more step. This covers a front end whose lag grows by less than one event in
a round trip. A front end that falls further behind within one round trip,
two or more times slower than its model at a round trip of four frames, can
still pass the threshold by the excess, and only the margin covers it.

A loss of busy-return frames hides the lag that a slower front end gains
meanwhile. A loss that leaves a link at most three drained periods pending
costs a balance of -2 or below only its lost dones, which lowers it and
holds accepts earlier. For a disarmed balance, the full term counts the
lag that the link's ``gap_net`` gathers, and the rearm moves it into the
count of cleared lag, which the full term also counts until a frame reports
the link not busy (see `Frame gaps`_). A
longer loss holds the link from its first busy frame after the loss until its
front end reports itself idle, so the lag grows no further from that frame
on. Nothing is held during the loss itself, and a loss long enough for the
lag gained in it to pass the margin is covered by nothing.

Resets
======

Each domain has its own reset pin and synchronizer (``rrs_reset_sync``). A
reset is asserted asynchronously and released on the second edge of its own
clock. A reset of another domain reaches a crossing only as a synchronous
signal, through a two-flop synchronizer into the local clock (design review,
R8 and S4). The frame FIFO synchronizes the other domain's reset pin, and the
ring handshake synchronizes the other side's clear. No flop is cleared
asynchronously by a foreign reset, and no flop is released by a foreign clock.

Frame FIFO clears
-----------------

Each side of the FIFO clears its pointer with a synchronous clear. The clear
starts a fixed number of its own cycles after its own reset asserts and ends
one cycle after that reset is released, or lasts while the side sees the
other domain's reset. Each side refuses transfers for as long as its own reset
or its clear lasts.

.. list-table::
   :header-rows: 1
   :widths: 22 15 33 30

   * - side
     - clock
     - cleared
     - blocked
   * - FIFO write side
     - ``rx_fclk``
     - write pointer, from the 4th cycle of its reset, and while it sees
       ``core_rst_n`` low
     - no write while ``rx_rst_n`` or the clear lasts, or while it sees
       ``core_rst_n`` low
   * - FIFO read side
     - ``core_clk``
     - read pointer, from the 4th cycle of its reset, and while it sees
       ``rx_rst_n`` low
     - no word offered while the core reset or the clear lasts, or while it
       sees ``rx_rst_n`` low

Blocking takes effect in the cycle in which the other reset is first seen.
The write pointer moves at the 5th ``rx_fclk`` edge of the reset, after the
read side has seen ``rx_rst_n`` within three core cycles, and each pointer is
cleared only while its own side is blocked (design review, F6).

Ring handshake clears
---------------------

The two sides of the ring handshake clear each other through a four-phase
handshake of their own, so that each side clears its toggle only once the
other side has blocked, and unblocks only once the other side has finished
(design review, F6). Each side has three flags.

.. list-table::
   :header-rows: 1
   :widths: 26 13 61

   * - flag
     - clock
     - meaning
   * - ``ring_clear_wanted``
     - ``ring_clk``
     - set asynchronously by the ring reset, cleared once the handshake has
       finished after the release
   * - ``ring_clear``
     - ``ring_clk``
     - the request that the core side sees. It rises while
       ``ring_clear_wanted`` is set and the answer to the previous request
       is low, and falls a cycle after ``ring_clear_wanted``.
   * - ``core_clear_answer``
     - ``ring_clk``
     - the answer to ``core_clear``, a cycle after the ring side sees it
       with the request toggle low
   * - ``core_clear_wanted``, ``core_clear``, ``ring_clear_answer``
     - ``core_clk``
     - the same for the core reset, with the acknowledge toggle in place of
       the request toggle

A ring reset runs as follows.

1. The byte port, the pending access and the reply are cleared at once, and
   the ring side refuses requests until ``ring_clear`` has fallen.
2. ``ring_clear`` rises. The core side sees it two or three cycles later,
   starts no access from then on, clears ``request_taken``, the acknowledge
   toggle and the reply, and answers.
3. The ring side sees the answer and clears its request toggle.
4. After the release, once the request toggle and the acknowledge seen on the
   ring side are both low, ``ring_clear_wanted`` is cleared, and
   ``ring_clear`` falls a cycle later.
5. The core side starts accesses again once it sees ``ring_clear`` low, and
   drops its answer.

A core reset runs the same way from the other side. The core side blocks at
once and raises ``core_clear``. The ring side, once it sees it, refuses new
requests, abandons a pending access with status 0x01, clears its request
toggle and answers. Only then does the core side clear its acknowledge toggle
and reply, and ``core_clear`` falls after the release, once the acknowledge
toggle and the request toggle seen on the core side are both low. The ring
side accepts requests again once it sees ``core_clear`` low.

Both handshakes can run at once, and each blocks both sides. The orders that
matter hold by construction:

- A toggle moves only after the other side has answered, and a side answers
  only once it has blocked.
- A clear falls at least one cycle of its clock after the last change of
  either toggle, so the other side sees the cleared toggles before it sees
  the clear end.
- A new request is raised only once the answer to the previous one has
  fallen, so a reset that follows another soon after never takes the earlier
  answer.

None of this depends on the length of the reset or on the frequency of either
clock. A slow or stopped clock only delays the end of the clear. After a
core reset of the minimum length the core side's clear ends within about
340 ns of the pin falling, and the limits that the ports show are given in
*Florissant-RRS interface* (Resets at the ports).

Minimum length
--------------

Every reset must stay asserted for at least 200 ns, four cycles of
``ring_clk``, with all clocks running at their own frequencies, and the same
holds at power-up. Clocks must run because the crossing clears are
synchronous. The frame FIFO needs five ``rx_fclk`` cycles and two
``core_clk`` cycles (about 90 ns). The ring handshake sets no minimum, but
the end of the refusal after a core reset is given for resets of at least
200 ns. One length covers every reset and every combination of them.

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``core_rst_n``
     - ``acc_ready`` low and ``throttle`` high from the assertion until the
       core is released. Request lanes and ``tx_frame`` low. ``tx_fclk``
       ends a high phase under way and stays low until the release (see
       `Request launch`_).
       Every model, queue, counter and setting returns to its default, and
       the slot and issue counters to 0. The history SRAMs keep their
       contents, which are overwritten from entry 0 by the next issues. The
       frame FIFO is flushed and busy-return frames that arrive while either
       side sees the reset are dropped. The error counts, kept in the
       ``rx_fclk`` domain, survive, and their registers read 0 until the
       first FIFO word after the release. A ring request is refused with status
       0x01 while the ring side sees the core side's clear, and a pending
       access is abandoned the same way.
   * - ``rx_rst_n``
     - The deframer unlocks, the error counts return to 0 and the frame FIFO
       is flushed on both sides. No frame is dispatched until the deframer
       locks again, so a receive reset in traffic is a frame gap (see
       `Frame gaps`_). Six cycles after the last dispatch every bank disarms
       the done balance of each link, keeps its value and clears its
       persistence count, and the word without a frame that follows the
       release disarms them again. The link models keep running on their
       own times, and the rest of their reconciliation state stays as it
       is. A link whose pending count overflows meanwhile acts at its
       first dispatch after the release as after any long loss. After the
       release the receiver writes one word with the cleared counts and the
       deframer locks on the next frame marker. The busy check resumes with the first frame
       dispatched, and each balance is armed again as after any frame gap.
   * - ``ring_rst_n``
     - The byte port and the ring side of the handshake are cleared, and a
       partly received request is discarded. A pending access is abandoned.
       Its core part either completes entirely or has no effect, and its reply
       is dropped. No access is repeated, whatever the length of the reset.

After ``core_rst_n`` is released, ``acc_ready`` rises and ``throttle`` falls
no later than the fourth rising edge of ``core_clk``. An accept in the first
cycle with ``acc_ready`` high is taken and issued with the latency of the
pipeline table, once every enabled link is confirmed. After a core reset no
link is enabled.

Power and clock gating
======================

On the sustained workload of the locked testbench (every link enabled at
readout 6, one accept every six cycles) release 1.1 used 85.36 mW at the
typical corner (*Power on the workload*). Nearly half of it did no work:

- The SRAMs took 45.31 mW, of which 21.0 mW is the 3 mW per macro that the
  sign-off adds. The clock pins' internal power in the kit's Liberty is about
  9.6 pJ per edge on each clock pin of the 256x32 macro and 13.8 pJ on the
  512x32 macro, whether the port is selected or not, and every pin was
  clocked every cycle. Bank port 0 is selected in 67 % of cycles and bank
  port 1 never, history port 0 in 11 % and 6 % and history port 1 never, so
  about 18.6 mW went into edges of ports that were not selected.
- The registers took 18.31 mW. An idle register on the free-running tree
  takes 3.75 uW and an idle register behind a closed gate 0.08 uW. Of the
  3,680 registers clocked in every ``core_clk`` cycle, 2,972 change in fewer
  than 4 % of cycles and take 11.08 mW: the ring nodes, the bank links' state
  and reconciliation registers, the bank read pipelines and the queue
  entries.

Release 1.2 gates those clocks. Every gate is an ``rrs_clock_gate``
(``sdlclkp``, test enable on ``scan_en``), so in ``shift`` every gate is open
and the chains shift as before.

SRAM port clocks
----------------

Each SRAM wrapper drives the clock pin of each port through a gate of its own.
The gate is open in the cycles in which the port is selected (the inverse of
its ``csb`` pin) and while the core reset is asserted, and port 1's gate is
also open in the cycle after each read. The macro samples ``csb``, address
and data at the rising edge of the gated clock and reads or writes after its
falling edge, so a selected cycle is unchanged.

The kit's macros keep the word line of their last access open while the
clock stays low, and close it only at a rising edge that samples ``csb``
high. A read port left idle behind a closed gate would therefore keep its
last row open, and a later write into that row from port 0 must then
overpower port 1's access devices, which a transistor-level case at the slow
corner showed to fail (design review, G1). Port 1 only reads, so its gate
gives it the closing pulse in the cycle after each read. Port 0 is the only
writer, and its own open row is never written from the other port, so it
needs none. The pulses in reset close whatever row power-up left open.

The capture registers take the read data at the rising edge that ends the
access cycle, exactly as with a free-running clock, and the next pulse of
the port, the closing one included, changes the data only after that edge.
The kit's model marks the read data unknown 1 ns after every rising edge,
selected or not, and the testbench models keep it until the next read, so
nothing may use the read data after the capture edge, and nothing does.

The selects are ``port0_enable`` and ``port1_enable`` of the wrappers: in a
bank, a write of the push sequence or a refill read on port 0, and the
registered refill read on port 1; in the history, the registered log write on
port 0 and a ring read on port 1. The closing pulse of port 1 comes from the
next stage of each read pipeline (``read1_sampled`` in a bank, ``stage_read``
in the history). Each enable must meet the gate's own setup check at the
rising edge, which asks 0.25 to 0.43 ns at ss against 0.1 ns for ``csb`` at
the macro, and the gate's clock leads the macro pin by the gate's delay. The
sign-off times every gate's enable in both modes (*Power on the workload*). The gates are placed at their macro's clock pins after
placement, outside the macros' placement halo, so the gated net is a stub of
about 12 um. The tree builder balances the gate's clock input against the
registers, and a pin that leads or trails the registers' median by more than
0.1 ns is adjusted at the gate's clock input as the pins themselves were in
release 1.1. ``make check-clock-tree`` counts every SRAM clock pin behind its
gate.

Register groups
---------------

A group is gated where its registers change only when its own write, push,
drain, dispatch, refill or ring transfer says so. The enable is the OR of
those conditions, taken from signals that already exist, never a condition
that suits the workload. A gated group with an asynchronous reset also gets
its clock while the reset is asserted, so that a simulation that starts in
reset loads the reset value at an edge. The savings are estimates from the
activity of release 1.1, whose workload dispatches a busy-return frame to
every link every four cycles; the figures measured on release 1.2 are in
*Power on the workload*.

.. list-table::
   :header-rows: 1
   :widths: 30 12 40 8 10

   * - group
     - registers
     - enable
     - gates
     - saving (mW)
   * - SRAM port clocks (seven macros)
     - 14 pins
     - port selected, core reset, and for port 1 the cycle after a read
     - 14
     - 18.6
   * - bank link state (occupancy, head and next valid, in flight, fetch
       pointer, kill count), per link
     - 920
     - enable write, push, dispatch of the link, refill needed, refill load,
       head due, kill under way
     - 40
     - 1.9
   * - bank reconciliation (done balance, armed, persistence, blanking,
       settle, unconfirmed), per half bank
     - 800
     - dispatch of links 0 to 3 or 4 to 7, enable write, new round trip,
       frame gap (from release 1.4)
     - 10
     - 2.0
   * - ring node stage registers (banks, queue, admission, reconciliation),
       history ring stages, ring launch
     - 646
     - packet entering or leaving the stage
     - 12
     - 2.2
   * - bank read pipelines
     - 255
     - read started, or a valid bit or load bit set in a stage
     - 5
     - 0.9
   * - accept queue entries, per entry
     - 192
     - port word written into the entry
     - 8
     - 0.5
   * - history log word and bypass word
     - 65
     - push, read collision
     - 2
     - 0.2
   * - ring reply (acknowledge toggle, reply flag and data)
     - 34
     - reply arriving or handshake clear
     - 1
     - 0.1

The ring interface's ``request_taken`` and ``busy`` flags stay on the
free-running clock, since a ring-side clear changes them without a packet.

The link state changes only with an enable write (a disable clears the link,
an enable starts it), a push, a dispatch (phantom, stale kill, agreed idle,
kill step), a refill that is needed (issue, forwarding), a refill load, a due
head (time drain) and a kill under way (forced drain, skip). A dispatch and a
due head are in the enable as such, not their outcomes, to keep the
reconciliation lanes' long paths out of it. The enable is therefore open in a
dispatch cycle every four cycles and in the push cycle of the workload.

Groups left on the free-running tree, with their release 1.1 figures. A gate
costs about 3 uW with the leaf driver of its branch, so a group of fewer than
about ten registers, or one that changes in most cycles, saves little or
nothing:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - group
     - registers, mW
     - reason
   * - bank time base ``now``, push history, pending periods, drained bits
     - 280, 1.22
     - change every cycle or every frame period
   * - bank push mask, write sequencer, flag and mismatch pulses,
       reconciliation mismatch pulses
     - 140, 0.61
     - pulses whose enable would be an OR of all their inputs and outputs
   * - bank configuration copies (margin, round trip, persistence, round
       trip seen)
     - 90, 0.32
     - pipeline copies of registers of another unit, with no write strobe
       at the bank; a compare per bit would cost about what it saves
   * - bank push slot and slot count
     - 60, 0.24
     - six registers a bank
   * - request frame serializer
     - 30, 0.14
     - changes in every cycle of a frame
   * - admission push word
     - 24, 0.09
     - loads at every edge that may issue, so that the issue decision, which
       is on the flag path, stays out of its enable
   * - queue port data
     - 24, 0.08
     - loads every cycle so that nothing sits between the pins and the flops
   * - busy-return receiver
     - 165, 0.59
     - on ``rx_fclk``, and its history registers change with every frame

The 92 new gates add one gate level in front of each SRAM clock pin and
each gated group. With most registers behind gates, the builder's own trees
behind the gates (two levels, about 0.6 ns) made it hold every free register
back by as much, and insertion reached 4.1 ns on the first trial layout. Each
gate of registers therefore drives its registers itself, as the last stage of
the tree (`Clocking and the forwarded clock`_). A gate is then needed for every
eight registers, each clocked every cycle, so the clock network takes more
power than on release 1.1 (design review, G8). The SRAM gates take the place
of the leaf buffer that drove the pin.

Clocking and the forwarded clock
================================

``core_clk`` enters on the south edge at the x position of the logic's
centroid. A designed trunk takes it north to ``core_clk_tap_buf`` at the
centroid of the clock sinks, where the tree builder roots its tree, and the
builder builds the rest from the net ``core_clk_tap``. The trunk's head and
the tap are ``clkinv_16`` cells, which together keep the edge, so the tap
drives the builder's roots itself. With a buffer at the tap, the builder put
a root inverter of its own beside it, which the tap drove alone, a level that
cost 0.46 ns on release 1.5's layout of ``rrs``. An inverting tap alone
clocked every register on the falling edge at the pin. The builder's leaf
clusters may span 200 um, which keeps the tree a level shallower than its
default (*Sign-off of the request launch*). Every gate of registers drives
its registers itself, an ``sdlclkp_4`` at the centroid of a group of at most
eight registers within 40 um, and a gate whose registers do not fit one group
is copied, one copy for each. The branch behind a gate is then the gate's own
delay, and the pin slew stays under 150 ps at the typical corner. On the
release 1.2 layout this makes 1,875 gates (*Power on the workload*). The SRAM clock pins
sit behind their port gates (`SRAM port clocks`_), whose clock inputs stay on
the register tree. After the tree, a gate whose pin trails the registers'
median by 0.1 ns moves up its chain of buffers, and one whose pin leads it by
0.1 ns gets a delay buffer at its clock input. Hanging the pins on branches of their own after
the builder took a level out of its tree but cost 5.6 % of clock power
(*core_clk tree margins*). The launch flops of the request port sit on a
branch of their own (`Request launch`_). The targets at the slow corner with OCV are 0.6 ns skew and
3.5 ns insertion over every ``core_clk`` sink. On release 1.8's layout of
``rrs`` the tree meets both, with 3.283 ns of insertion and 0.524 ns of skew
(``make check-clock-tree``). Below the tap both levels build it from clock
inverters and clock buffers of sizes 8 and 16 alone, each loaded to at most
half of its capacitance limit (``CORE_CLK_BUF_LIST`` and
``CORE_CLK_CAP_DERATE`` in the flow's settings). At a quarter, the builder
put ``clkbuf_8`` repeaters of 0.57 ns on the long upper nets of release
1.8's netlist of ``rrs``. The launch leaf of the request port is kept off
the builder too, on a branch of its own from the tap buffer
(see `Request launch`_). Clock gates (``rrs_clock_gate``, test enable on
``scan_en``) cover the configuration registers, the counters, the bank link
registers, the held times, the capture registers, the FIFO entries, and
since release 1.2 the SRAM ports and the groups of `Register groups`_.

Request launch
--------------

The request lanes must switch within ±0.4 ns of half a period before
``tx_fclk`` rises. Sign-off checks them against the falling edge of
``tx_fclk`` at the pins, with the 0.35 ns setup and 0.05 ns hold uncertainty
of every clock, so a lane must switch between 0.35 ns before and 0.05 ns
after that edge. Both the lanes and that edge start at the rising edge of
``core_clk``, and OCV of 5 % on each side of about 1 ns below their common
clock point takes another 0.1 ns. The launch therefore has about 0.1 ns for
the spread of its own edges at the slow corner.

The falling edge of ``tx_fclk`` is not the one that the transceiver uses.
``tx_fclk`` rises on the falling edge of ``core_clk``, so any difference
between the delays that the two edges of ``core_clk`` take from the block's
pin to the ``tx_fclk`` pin moves the rising edge against the lanes one for
one. We call this difference the duty distortion. The sign-off does not see
it, and the launch is built to keep it near zero at every corner.

Launch cells
~~~~~~~~~~~~

Every lane and ``tx_frame`` leaves its rising-edge flop through a
``clkbuf_2`` port buffer. ``tx_fclk`` passes these cells, all on the leaf
buffer of the lane flops (``tx_launch_leaf``):

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - instance
     - cell
     - purpose
   * - ``fclk_invert``
     - ``clkinv_2``
     - inverts ``core_clk``
   * - ``fclk_gate``
     - ``dlclkp_2``
     - integrated clock gate, enable from the core reset synchronizer
   * - ``fclk_delay``
     - ``clkdlybuf4s18_1``
     - stands in for the lane flops' clock-to-Q
   * - ``fclk_stage``
     - ``clkbuf_1``
     - completes the delay
   * - ``fclk_port``
     - ``clkbuf_2``
     - port buffer, the same cell as each lane's

Each of these is a clock cell whose rise and fall delays lie within a few ps
of each other at the load it drives, so both edges of ``tx_fclk`` take the
same delay from the leaf. The port buffer is the lanes' own cell, so a load
on the chip's side slows a lane and ``tx_fclk`` alike. The delay common to
both edges (``fclk_delay``, ``fclk_stage`` and the size of the gate) sets
where the lanes sit against ``tx_fclk``.

Release 1.0.1 made ``tx_fclk`` with a ``nor2b_1`` gate, a
``clkdlybuf4s18_2`` and a ``dlygate4sd1_1`` trim, on a leaf that hung on the
builder's tree. The builder's cells up to the leaf and the NOR's series PMOS
slowed the falling ``core_clk`` edge, and the trim took back only part of
it. The block's distortion was +0.105, +0.103 and +0.104 ns at ss, tt and
ff, so the lanes sat -0.383 to -0.109 ns from the centre of the window at
ss, and the chip's ``core_clk`` could be high for at most 17 ps more than
half a period. The builder's share alone had moved from -0.197 to
+0.118 ns between releases 1.0 and 1.0.1 (*Duty cycle of the forwarded
clock*). An earlier launch made ``tx_fclk`` from a rising-edge and
a falling-edge toggle flop into an XOR, whose two arcs for the falling edge
differ by 0.14 ns at the slow corner, more than the whole budget (*Sign-off
of the request launch*).

The gate and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate's clock input takes ``core_clk`` inverted, and its enable is the
core reset synchronizer's own output, in shift as well as in functional
mode. The gate's latch is transparent while ``core_clk`` is high, when the
gate's output is low. It follows that:

- ``tx_fclk`` is held low in reset,
- the first edge after a release is a rising one, at the falling edge of
  ``core_clk`` that follows the edge at which the synchronizer releases the
  core, and its high phase is whole,
- a reset assertion that reaches the gate while ``core_clk`` is low lets the
  high phase under way run to its end at the next rising edge, after which
  ``tx_fclk`` stays low.

The enable is timed by the cell's own setup and hold checks against the
falling edge of ``core_clk`` at the gate, in both modes, and needs no
exception. A release that missed the setup check would delay the first pulse
by one cycle, not cut it (design review, M5). An assertion is asynchronous
and can reach the gate at any phase. One that meets the latch's setup and
hold window can leave the latch metastable and cut the last high phase
short (design review, M6). The generated clock ``tx_fclk`` is sourced at the
inverter's input on the leaf net, so that the timer takes its edges through
the gate's clock input and not through the reset synchronizer.

Launch branch
~~~~~~~~~~~~~

The launch leaf is kept off the tree builder. It hangs on a branch of fixed
cells that is built with the tx cluster and joined to the output of
``core_clk_tap_buf`` once the builder's tree stands:

- ``tx_branch_head``, a ``clkbuf_16`` beside the tap buffer,
- the wire to the notch corner, on the trunk's wide rule,
- ``tx_branch_delay_0`` to ``tx_branch_delay_2``, a ``clkdlybuf4s15_2`` and
  two ``clkbuf_2``, of which ``rrs`` takes the first out once the tree
  stands,
- ``tx_branch_trim_0`` to ``tx_branch_trim_3``, placed as ``buf_8`` and made
  ``buf_4`` once the tree stands, of which the routed ECO makes the last one
  a ``clkbuf_4`` on ``rrs`` and the last two on ``rrs48``,
- ``tx_launch_leaf``, a ``clkbuf_8`` driving the 13 lane flops and
  ``fclk_invert``.

The branch is the same on every build, where the former leaf hung on the
builder's tree and took a different path each time. The trunk and the
branch's own long wire slow the rising ``core_clk`` edge more than the
falling one, by how much depends on the tap buffer's load and the tree
below it. The trim cells, whose falling edge is the slower one (0.05 ns for
a ``buf_8`` or a ``buf_4`` at ss), take that back. The tree builder's result
moves with any change of the cells around it, the branch's included, so the
branch is placed in full before the tree, and its delay and its trim are set
once the tree stands. This balance rests on the trunk and the branch wire as
laid out, so it is measured on every build rather than assumed (design
review, M2). On release 1.6's layouts the rising edge leaves the last delay
stage 0.127 ns (``rrs``) and 0.093 ns (``rrs48``) behind the falling one at
ss. Each ``buf_4`` takes back 0.053 to 0.056 ns of it and each ``clkbuf_4``,
whose edges are nearly alike, 0.006 to 0.014 ns, so ``rrs`` keeps three
``buf_4`` and ``rrs48`` two. The ECO swaps the ``clkbuf_4`` in on the routed
database, because any change of cells before routing moved the routed tree
by up to 0.03 ns. The duty distortion at ss is then -0.012 ns on ``rrs`` and
-0.017 ns on ``rrs48`` (lane reports of release 1.6's layouts). The branch's
cells bring the launch flops to about the mean insertion of the other port
registers, to which the sign-off's port skew check holds them (design
review, M4). The branch joins at the tap buffer's output and not the trunk
wire, so that the trunk stays common to every ``core_clk`` sink and the clock
tree check keeps its common-path credit (design review, M1).

Lane placement
~~~~~~~~~~~~~~

With the distortion near zero the lanes sit against the rising edge of
``tx_fclk`` where the sign-off puts them against its falling edge. The
sign-off's band of 0.35 ns before to 0.05 ns after the falling edge is
centred 0.15 ns early because the setup uncertainty exceeds the hold
uncertainty by 0.3 ns. We therefore placed the lanes, by the delay common to
both edges of ``tx_fclk``, as late as the sign-off's setup slack allows with
a margin of at least 0.02 ns at every corner, which brings them nearest the
centre of the pin window.

The launch cells are written in ``rrs_tx_launch``. The layout places them in
one cluster at the request pins, one row per pin, and gives the lane flops
and the inverter the leaf buffer of their own, so that the timer credits the
whole path above it to both sides. ``make check-lanes`` measures each lane
against the rising edge of ``tx_fclk`` at the slow, typical and fast
corners and fails a lane more than 0.30 ns from half a period before it
rises, which keeps 0.1 ns of the window for the high phase of the chip's
``core_clk``. It also prints the duty distortion cell by cell, which
``make tx-duty`` gives alone. ``make sim-release``, a timed simulation of
the routed netlist at the slow and fast corners, checks that the first high
phases of ``tx_fclk`` after each release lie within 0.05 ns of half a
period, and that the last one before each assertion is as wide as the
steady one.

Busy-return capture
-------------------

The busy-return lanes are center-aligned DDR, valid from 1.6 ns before to
1.6 ns after each ``rx_fclk`` edge. The 26 capture flops (13 on the rising
edge and 13 on the falling edge) are the first flops after the pins, with
nothing else on those nets. They sit in a fence at the rx pins. ``rx_fclk``
reaches them through a hand-placed buffer pair and every data lane through a
matched input buffer. The targets are a spread of 0.3 ns over the 26 flops and
a pin-to-flop data delay within 0.3 ns of the clock insertion to the same
lane, at both corners.

A lane's data and clock share no cell, so the lane report judges each capture
flop both ways with OCV: the late data delay less the early insertion, and
the late insertion less the early data delay, each within 0.3 ns. The fence
stage (a ``clkbuf_1``) feeds a ``clkbuf_8`` for the rising flops and a
``clkinv_4`` for the falling ones. The inverter is one stage where the buffer
is two, and on release 1.4 it reached its flops 0.21 ns earlier at the slow
corner, which left the falling lanes up to 0.09 ns over the limit. The lane
stage of the ECO (``flow/eco_lanes.tcl``) therefore puts a ``buf_12``
(``rx_fclk_fall_delay``) ahead of the inverter on the routed database. Its
input capacitance is close to the inverter's, so the fence stage keeps nearly
its load and the rising flops move by 0.04 ns at most. Both edges then reach
their flops within about 0.02 ns of each other.

SRAM read timing
----------------

The macros register address and data on the rising edge and drive read data
after the following falling edge. In the typical-only Liberty the read data
follows the falling edge by 0.34 to 0.48 ns for the 256x32 macro and 0.38 to
0.53 ns for the 512x32 macro. These figures are estimates, since no slow or
fast model exists. The half cycle of 6.24 ns that remains goes straight into
capture flops at the macro pins, with no logic in front of them.

Scan
----

Mux-D scan flops are swapped in after the floorplan and stitched by location
after global placement. Chains stay within one clock: eight on ``core_clk``,
one on ``rx_fclk`` and one on ``ring_clk``, with falling-edge flops at the head
of their chain. Synchronizer and reset-synchronizer flops stay out of the
chains.

Floorplan
=========

The outline is an L: a die of 2,346.46 x 2,184.16 um with its northeast
corner removed. The core sits 10.12 um inside the die on the west and east
edges and 10.88 um on the south and north edges. The notch starts at
x = 1,407.60 um and y = 1,417.62 um, 938.86 x 766.54 um of the die (40.0 % of
its width and 35.1 % of its height, snapped to the site and row grid). It
holds the link transceiver and contains no cell, wire or strap. The floorplan
script sizes the outline from the synthesized netlist and places the macros
and pins by query. The figures below are those of the trial placement at 40
links with the reviewed bank (*Trial placement at 40 links*). Release 1.6's
layout of ``rrs``, sized by the same script from its own netlist with
0.590 mm2 of standard cells, has a die of 2,418.22 x 2,252.16 um
(5,446,218 um2) with the notch from x = 1,450.84 um and y = 1,463.86 um.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - object
     - place (lower-left origin, um)
     - orientation
   * - bank 0
     - east column of the south bar, x 1,816.56 to 2,296.34, y 976.40 to
       1,373.90, next to the rx pins
     - R0
   * - bank 1
     - same column, y 514.10 to 911.60
     - MX
   * - bank 2
     - same column, y 51.80 to 449.30
     - MX
   * - history 0
     - west edge from the southwest corner, x 50.12 to 733.22, y 53.46 to
       470.00
     - R180
   * - history 1
     - above history 0, y 536.46 to 953.00
     - R180
   * - bank 3
     - west edge above the history pair, x 50.12 to 529.90, y 1,017.80 to
       1,415.30
     - MY
   * - accept pins and queue
     - west edge between bank 3 and bank 4, pins at y 1,510 to 1,640
     -
   * - bank 4
     - north edge of the west arm, x 50.12 to 529.90, y 1,735.40 to
       2,132.90, with the slot of a sixth bank east of it left empty
     - MY
   * - admission and reconciliation
     - near the centroid of the free core area, about (1,117, 1,085),
       southwest of the inside corner
     -
   * - rx and tx clusters
     - at the notch's inside corner, on their edges
     -
   * - ring interface, ``core_clk``, resets, scan
     - south edge from x 773 (40 um east of the history pair) to
       ``core_clk`` at x 1,117.34
     -

The history pair first sat side by side on the south edge. Two 683 um macros
with their channel need 1,506 um, against 1,200 um for the west half of that
edge, and the second one covered the place of the ``core_clk`` pin (design
review, R10). Stacking them up the west edge leaves the south edge east of
them free for ``core_clk``, the ring, the resets and scan.

Each SRAM is turned so that the centroid of its signal pins faces the logic.
SRAMs stay in R0, MX, MY or R180. Every macro keeps 40 um to the core edge on
the sides that face it, and neighbouring macros keep at least 60 um between
them. The top edge of every macro is snapped to 0.8 um above a multiple of
6.9 um, as the flow places these macros, which makes the channels of the east
column and below bank 3 64.80 um and the channel between the history memories
66.46 um. Soft blockages keep logic out of the channels. Signals
route on met1 to met4. The grid uses met1 rails, met4 straps and met5 straps,
with met5 straps crossing each SRAM's met4 supply pins. Static IR drop stays
within 3 % per rail, counting 3 mW for each SRAM.

Derivation of the main sizes
============================

SRAMs
-----

A bank models eight links. Each link needs 64 completion times of 16 bits,
which is 8 x 64 x 16 = 8,192 bits per bank, exactly one 256x32 macro (64
slots of four pair words). The history keeps the last 1,024 issued events in
one 32-bit log word each, which is two 512x32 macros. Five banks for 40 links
and two history macros make the seven SRAMs.

Ring depth and times
--------------------

The ring depth of 64 is the modelled derandomizer depth. Times are 16 bits
because 64 events of at most 511 cycles span 32,704 cycles, below 2^15, so a
signed 16-bit difference orders them (see `Link model`_). A readout limit of
1,023 would need 17-bit times.

Margin range
------------

The threshold is 64 - margin. The margin runs from 0 to 60, so the threshold
is never below 4. In the window from a flag register to the push that its
decision allows, a link can gain at most one event from a phantom (and only
from empty) and one from the push, and its flag term can gain one from a fall
of the balance, which the term already counts ahead. A threshold of 2 would be
enough for the model's own steps, and the limit of 60 leaves two events to
spare. The front end can still run up to one event ahead of the full term (see
`Margin and corrections`_), which a margin of at least 1 absorbs.

Queue depth and throttle level
------------------------------

After a hold, issues come every four cycles while accepts arrive at most
every six. The queue therefore drains by one word per twelve cycles, and a
full queue of eight words empties in 96 cycles. Throttle rises at six words,
which leaves two words. At the trigger rule these last 12 cycles, which gives
the trigger source that long to react before ``acc_ready`` falls. An accept
that arrives after that waits at the port and is not lost.

Issue spacing
-------------

Four cycles between issues is set three ways at once. A push takes four pair
writes on port 0, the request frame lasts four cycles, and the flag of edge 5
is the first that includes a push decided at edge 2, so the decision at edge 6
is the first that can read it. A shorter spacing would break all three. Four
is also short enough to drain the queue after a hold.

Latency
-------

From the accepting edge to the first request frame there are four edges:
port register, queue, decision and push. The trigger budget is six, so two
cycles remain.

Cells and registers
-------------------

The block was planned at about 37,000 placed cells with 48 links: 26,500 for
six banks with their frame history (about 4,400 a bank), 4,000 for the
receiver and reconciliation, 3,000 for the queue, admission, transmitter,
history and ring, and 3,500 for scan, clock tree and repair. With the five
banks of 40 links and the other estimates unchanged, the planned size is
about 32,600 cells. The block holds seven SRAMs, five 256x32 banks and two
512x32 history memories, which are not counted as cells.

Release 1.6's routed layouts hold 77,401 cells at 40 links and 92,992 at
48, 137 % and 151 % above the plan. Synthesis counted 64,609 and 77,909
cells, with 10,104 and 11,768 registers. The counts in this section are those
of ``make report-cells`` on the placed and routed databases of a clean-clone
rebuild at commit 8c4d61f, whose final DEFs equal those of release 1.6's
sign-off runs. They leave out the taps and fill and count the antenna
diodes (38 and 76).

Synthesis is flat, so only registers, clock gates, tie cells and the cells
instantiated in the RTL keep the hierarchy in their names. We give every other
logic cell to the unit whose named cells it drives, following its fan-out
through unnamed logic and repair buffers. Only 57 routed cells drive more
than one unit (63 at 48 links), and they are shared evenly between them.
Cells of the clock tree (the tree builder's, the ``core_clk`` trunk, the
``rx_fclk`` fence and the ``tx_fclk`` launch) and the repair buffers and
inverters are counted on rows of their own.

Within a bank the cells are split by the register names of ``rrs_bank`` into
four parts:

- the link model, with the time base, push registers, occupancy, the head,
  next and tail times with their valid bits and clock gates, and the full
  flag,
- the SRAM side, with the held times, write sequencer, fetch pointers,
  in-flight bits, refill arbiter, read pipelines and capture registers,
- the reconciliation and frame history, with the busy and drained history
  lines, done balance, forced drains, blanking, persistence, pending periods,
  frame-gap count, unconfirmed links, push history, dispatch lanes,
  round-trip restart and mismatch pulses,
- the ring node and link configuration, with the bank's ring node, enable
  mask and readout times.

The parts of a bank share much more logic than the units do. In the routed
layout of ``rrs`` 14,685 logic cells drive registers of more than one part,
and they are shared evenly between those parts too. The split of a bank is
therefore rough, while the bank totals are not affected.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - unit
     - 40 links, placed
     - 40 links, routed
     - flops
     - 48 links, routed
     - flops
   * - banks, link model
     - 32,021
     - 32,757
     - 2,500
     - 39,833
     - 3,000
   * - banks, SRAM side
     - 7,838
     - 8,090
     - 1,350
     - 9,772
     - 1,620
   * - banks, reconciliation and frame history
     - 14,853
     - 15,326
     - 2,935
     - 18,714
     - 3,522
   * - banks, ring node and link configuration
     - 2,180
     - 2,332
     - 638
     - 2,801
     - 769
   * - reconciliation (``rrs_reconcile``)
     - 4,155
     - 4,322
     - 1,062
     - 5,114
     - 1,232
   * - busy-return receiver and frame FIFO
     - 749
     - 787
     - 633
     - 797
     - 633
   * - accept queue and throttle
     - 875
     - 946
     - 377
     - 966
     - 377
   * - admission
     - 387
     - 394
     - 98
     - 399
     - 98
   * - request transmitter
     - 122
     - 135
     - 44
     - 157
     - 50
   * - event history
     - 323
     - 380
     - 249
     - 389
     - 249
   * - ring interface and reset synchronizers
     - 510
     - 523
     - 218
     - 518
     - 218
   * - clock tree
     - 0
     - 370
     -
     - 336
     -
   * - repair buffers and inverters
     - 11,164
     - 11,001
     -
     - 13,120
     -
   * - antenna diodes
     - 0
     - 38
     -
     - 76
     -
   * - total
     - 75,177
     - 77,401
     - 10,104
     - 92,992
     - 11,768

The clock gates are counted with their units: 2,036 at 40 links and 2,477
at 48. A bank comes to about 11,700 cells and 1,485 flops at either level.
Against the plan, the routed layouts compare as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - plan, 48 links
     - plan, 40 links
     - routed, 40 links
     - routed, 48 links
   * - occupancy banks with frame history
     - 26,500
     - 22,100
     - 58,505
     - 71,120
   * - receiver and reconciliation
     - 4,000
     - 4,000
     - 5,109
     - 5,911
   * - queue, admission, transmitter, history, ring
     - 3,000
     - 3,000
     - 2,378
     - 2,429
   * - scan, clock tree, repair and antenna diodes
     - 3,500
     - 3,500
     - 11,409
     - 13,532
   * - total
     - 37,000
     - 32,600
     - 77,401
     - 92,992

The estimate went wrong in two places.

- The banks. The plan gave a bank 4,400 cells, and a bank now takes about
  11,700. Its link model and SRAM side take about 8,170: each link keeps
  three 16-bit times (384 flops a bank) with their valid bits, its own push
  and correction adders and its drain compares. The link model grew from
  15,488 routed cells at commit 212d16f to 32,757 with the clock gates of
  release 1.2 and the corrections of releases 1.4 to 1.6 (design review, L1,
  P1 to P4, T1 and T2). The reconciliation and frame
  history add about 3,070 cells and 587 flops a bank. The plan counted the
  history lines but not the done balance, forced drains, pending periods,
  blanking, frame-gap count, unconfirmed links and round-trip restart that
  the reviews added (design review, S1, S2, S6, F1, F2, L1, P3, P4, T1 and
  T2).
- Repair. The placer's timing-driven repair leaves 11,164 buffers and
  inverters after placement and 11,001 after routing (14.9 % and 14.2 % of
  the cells at 40 links), against 3,500 planned for scan, tree and
  repair together. Of the routed ones, 9,273 (84 %) lie in the fan-out of
  the banks. Scan adds no cells, since mux-D flops are swapped in for plain
  ones, and the clock tree takes 370.

The receiver and reconciliation came out about 1,100 cells above their
estimate, and the small units about 600 below theirs. Most of the 1,062
flops of ``rrs_reconcile`` are its 40 mismatch counters of 16 bits (640
flops, each counter behind its own clock gate) and its three ring nodes (153
flops).

The plan also gave about 7,700 flops, where the design holds 10,104, 7,423 of
them in the banks. The first synthesis at 40 links had counted 42,116 cells
and 9,607 registers, before the review of the reconciliation added logic to
every link. These counts are reported as they are, not padded or trimmed to
the plan.

Outline and utilization
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - size
     - area
   * - 256x32 macro (x5)
     - 479.78 x 397.5 um
     - 0.954 mm2
   * - 512x32 macro (x2)
     - 683.1 x 416.54 um
     - 0.569 mm2
   * - standard cells of the synthesized netlist
     -
     - 0.466 mm2
   * - total
     -
     - 1.989 mm2

At 46 % utilization the L needs 1.989 / 0.46 = 4.324 mm2, and with the notch
taking 14 % of the box, a box of 5.028 mm2 in the plan's aspect ratio of
2,230 / 2,400. Snapped to the site and row grid, the core box is 2,326.22 x
2,162.40 um, the L of the core 4.328 mm2, and the utilization at the start
45.9 % (*Trial placement at 40 links*). Below the notch the east column must
hold three banks with their channels and edge gaps, and the script grows the
box until they fit. The first placement at 40 links, with 0.444 mm2 of cells
before the bank's review, needed 0.5 % more in each direction for that
column and started at 45.5 %, on a die of 2,345.08 x 2,184.16 um and an L of
4.326 mm2. The outline thus follows the netlist by a few microns, and the
flow's floorplan check holds the start within 1 % of 46 %.

The 48-link configuration
=========================

The level ``rrs48`` is the configuration of the plan: the same RTL and
testbench with ``LINKS`` = 48, six occupancy banks and eight SRAMs. The
define ``RRS_LINKS`` sets ``LINKS`` (40 unless given), and ``rrs48``'s design
description gives 48, so no parameter is overridden and the 40-link netlist
of ``rrs`` stays as it was. Both levels build from one checkout, each in its
own folder (``make LEVEL=rrs48``), with the same stages and scripts. Where a
setting differs, the flow's settings give both values side by side.

First synthesis
---------------

Synthesis of the 48-link RTL counted 54,841 cells and 11,593 registers, with
0.558 mm2 of standard cells, against 45,901 cells and 9,958 registers at 40
links. By unit, on the floorplan database of each level (scan flops swapped
in, taps left out):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - unit
     - 40 links
     - 48 links
     - flops at 48
   * - banks, link model
     - 15,789
     - 19,138
     - 3,000
   * - banks, SRAM side
     - 6,931
     - 8,307
     - 1,620
   * - banks, reconciliation and frame history
     - 13,837
     - 16,911
     - 3,354
   * - banks, ring node and link configuration
     - 2,041
     - 2,463
     - 769
   * - reconciliation
     - 4,239
     - 4,887
     - 1,225
   * - busy-return receiver and frame FIFO
     - 749
     - 751
     - 633
   * - accept queue and throttle
     - 872
     - 874
     - 377
   * - admission
     - 403
     - 397
     - 98
   * - request transmitter
     - 139
     - 137
     - 50
   * - event history
     - 327
     - 325
     - 249
   * - ring interface and reset synchronizers
     - 510
     - 510
     - 218
   * - repair buffers and scan-out ties
     - 193
     - 235
     -
   * - total
     - 46,030
     - 54,935
     - 11,593

The banks grow by exactly one fifth, a bank coming to about 7,800 cells, and
the reconciliation by its eight more mismatch counters. The other units are
the same at both sizes. The totals include the 20 buffers that tie the scan
outputs before the chains are stitched, which no unit claims.

Outline and macros
------------------

With 0.558 mm2 of cells and 1.713 mm2 of macros (six 256x32 and two 512x32),
46 % utilization over the L needs 4.937 mm2, and a box of 5.741 mm2 in the
plan's aspect ratio. Snapped to the site and row grid the die is 2,506.08 x
2,333.76 um (5,848,590 um2) and the L starts at 45.9 %. The three banks of
the east column fit below the notch at this size, so the script did not grow
the box. The notch starts at x = 1,503.28 um and y = 1,515.54 um. The
specification's die-area goal for ``rrs48`` is 5,950,000 um2. Release 1.6's
layout of ``rrs48``, sized by the same script from its own netlist with
0.702 mm2 of standard cells for the same starting utilization, has a die of
2,583.82 x 2,404.48 um (6,212,744 um2, 4.4 % above the goal) with the notch
from x = 1,550.20 um and y = 1,561.78 um.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - object
     - place (lower-left origin, um)
     - orientation
   * - banks 0 to 2
     - east column of the south bar, x 1,976.18 to 2,455.96, y 1,052.30 to
       1,449.80 (bank 0, next to the rx pins), 569.30 to 966.80 and 86.30 to
       483.80
     - R0, MX, MX
   * - history 0 and 1
     - west edge from the southwest corner, x 50.12 to 733.22, y 53.46 to
       470.00 and 536.46 to 953.00
     - R180
   * - bank 3
     - west edge above the history pair, x 50.12 to 529.90, y 1,017.80 to
       1,415.30
     - MY
   * - accept pins and queue
     - west edge between bank 3 and bank 4, pins at y 1,583 to 1,713
     -
   * - banks 4 and 5
     - north edge of the west arm, y 1,880.30 to 2,277.80, bank 4 at x 50.12
       to 529.90 and bank 5 beside it at x 589.90 to 1,069.68
     - MY
   * - ``core_clk``
     - south edge at x 1,210.26, the x of the logic's centroid (1,210.5,
       1,053.1)
     -

Bank 5 takes the slot that ``rrs`` leaves empty, so the data flow is the
same: the banks of the west arm face the accept pins and the admission, the
east column faces the rx pins. Bank 5 ends 434 um west of the notch.

Admission over six banks
------------------------

The decision register in ``rrs_admit`` is still the far end of the flag
wires: six bank flag registers, their wires, a 6-input OR and the decision
within one cycle (design review, R7). The admission sits near the logic's
centroid, and the flag registers near their banks' links. Bank 5 lies about
1.0 mm from the centroid, but bank 4 (1.5 mm) and bank 2 in the east column
(1.3 mm) lie farther, so bank 5 is not the far end of the reduce. The 96 bits
of a busy-return frame are all in use at 48 links, links 40 to 47 on lanes 10
and 11. On the routed layout of the 48-link trial (slow corner, OCV, the
timer's extraction) the flag paths read:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - setup slack
     - note
   * - flag of bank 2 into the decision register
     - 6.599 ns
     - the worst bank
   * - flag of bank 4, bank 5
     - 7.147 ns, 7.102 ns
     -
   * - push broadcast, admission to the banks
     - 3.044 ns
     - registered at both ends
   * - dispatch, reconciliation to the banks
     - 2.376 ns
     -

SRAM read paths of the farthest bank
------------------------------------

Each bank's read data goes from ``dout1`` straight into capture flops at the
macro's pins, with half a cycle after the falling edge. Bank 5's capture
flops sit at its pins like every other bank's, so the farthest bank costs
the read path no more than the nearest. On the same layout the read data
reach their capture flops with 3.979 ns of slack in bank 5, 4.046 ns in bank
4 and 4.28 to 4.38 ns in banks 0 to 3, and 3.832 ns in the history. These
figures rest on the typical-only SRAM view and are estimates.

Register ring
-------------

The ring passes the launch, the history, bank 3, the queue, the admission,
bank 4, bank 5, the reconciliation and banks 2 to 0 before it returns, so
bank 5 sits between bank 4 and the reconciliation. It adds one node of one
register stage. Bank 5's window is 0x0240 to 0x027F, the mismatch counters
of links 40 to 47 are 0x0428 to 0x042F, and the identity reads 0x5252_0030
(*Florissant-RRS interface*, The 48-link block). A ring access takes one or
two core cycles longer inside the block, which moves the first reply byte by
one ``ring_clk`` cycle in some phases. It stays within the interface's 16
cycles.

Scan chains
-----------

The ten chains of ``rrs`` stay: eight on ``core_clk``, one on ``rx_fclk``
and one on ``ring_clk``. On release 1.6's layout the core chains hold 1,378
flops each and the last one 1,371, the ``rx_fclk`` chain 607 and the
``ring_clk`` chain 110, 11,734 in all (``make LEVEL=rrs48 sim-scan``).

The ``core_clk`` tree over the larger die
-----------------------------------------

The method is that of ``rrs``: the inverting trunk to the centroid of the
clock sinks, gates driving their registers, SRAM port gates at their pins,
and the launch branch set after the tree, with the same clock cells and
load share below the tap. On release 1.6's netlist the builder's own choice
of cells gave 2.58 to 2.83 ns from the tap by its estimate, against 2.06 to
2.28 ns with these. Clock cells of sizes 2 to 16 gave a ``clkinv_4`` driving
two leaf inverters of 49 registers each, a level of 0.42 ns, and a routed
insertion of 3.565 ns. On release 1.8's layout ``make LEVEL=rrs48
check-clock-tree`` reads 3.423 ns of insertion and 0.571 ns of skew.

The launch branch of ``rrs48`` keeps all three delay stages. With the first
taken out, as on ``rrs``, its launch flops were the earliest sinks on
release 1.8's netlist and the skew read 0.615 ns. The ECO makes the last two
of its trim cells ``clkbuf_4`` where ``rrs`` takes one (`Launch branch`_).

The register tree of ``rx_fclk`` on ``rrs48`` runs 600 um from the pins to
the frame FIFO's clock gates through three cells of the builder, and as
first built, in release 1.5, it reached the registers behind the capture
flops 0.74 ns after them at the slow corner. The sign-off holds the capture
flops within 0.5 ns of the mean arrival over all ``rx_fclk`` registers. The
lane stage of the ECO sized those cells up on the layouts of releases 1.5
to 1.7. On release 1.8's layout the tree as built passes the lane report,
and no cell is sized. The lane stage also puts a
``clkbuf_2`` ahead of the fence's delay cell (``rx_fclk_fence_lead``) and
ahead of each lane's (``rx_lane_lead_0`` to ``rx_lane_lead_12``). Each lead
drives a ``dlygate4sd3_1`` input, so clock and data move alike. A lead adds
its OCV to both sides of every lane, so it must stay short: a
``clkdlybuf4s25_1`` (0.47 ns at ss) alone met the port skew but left no
insertion within 0.3 ns of every lane. ``rrs`` meets the limit with its tree
as built and takes neither change.

Lane groups
-----------

Both lane groups keep their pin order and their clusters at the notch's
inside corner, at x = 1,550.20 um and y = 1,561.78 um on release 1.6's
layout. The rx fence, the launch cells and their placement are those of
``rrs``.

Expected power
--------------

From release 1.2's power by part, with the banks' share scaled by six fifths
and one more SRAM at 3 mW, we expected about 30.7 mW for the SRAMs, 11.5 mW
for registers, 19.1 mW for the clock network and 12.0 mW of combinational
logic, about 73 mW in all, against the aim of 74.5 mW (1.551 mW a link).
These are estimates, as the SRAM figures rest on typical-only models.

Reference model
===============

``model/rrs_model.py`` is a cycle model of the ``core_clk`` side, written from
this document. It is exact at ``acc_ready``, ``throttle``, ``tx_frame`` and
``tx_data`` in every cycle without busy-return frames, within the range of
exact time, once every enabled link is confirmed. It contains the queue, the
decisions, the slot, the request frames, the link models with their drains,
the full flags and the rules of reconciliation with the bank's dispatch
schedule and frame gap. Its refill check models the head and next registers, the SRAM ring,
the fetch order and the read pipelines. It reports any drain that these
would make late, under the bank's own order (held times, port 1 to the lowest
pair, port 0 to the highest pair) and under three other orders (round robin,
lowest link first, highest link first).

``model/gen_cases.py`` writes the golden vector files ``tests/cases/*.vec``
and refuses a case that leaves exact time under any refill order.
``python3 model/test_model.py`` runs the model's self-test.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - case
     - contents
   * - workload
     - every link at readout 6, one accept per six cycles, 3,000 cycles
   * - holds
     - links 0, 13, 26, 35 and 39 at readouts 100 to 300, margin 4, accepts
       every six cycles until the links fill, holds and throttle, then a full
       drain
   * - r7
     - margin 4, link 0 at readout 100 reaches 60, two accepts wait in the
       queue, link 0 drains to 59, the first is issued and the second held
       (design review, R7)
   * - r4
     - bank 0 at readout 30 in lockstep, bank 1 with pairs split between
       readouts 30 and 31, accepts offered in every cycle until a hold, a
       pause and a drain, with refills issued in the cycle between edges 3
       and 4 of a push (design review, R4)
   * - bursts
     - bank 0 whole at readout 5, bank 1 one link per pair at 5, bank 2 whole
       at 6, bank 3 one link per pair at 6, bank 4 with pairs 0 and 1 and link
       7 alone at 7, accepts offered in every cycle until the readout-7 links
       hold, a pause to empty, a second burst and a drain
   * - exact7
     - every link at readout 7, one accept per six cycles, 4,000 cycles,
       filling to the threshold and holding

A vector file is plain text with one record per line, after a first line
that names its generator:

- ``G margin rtt persist``, the global settings in decimal,
- ``E bank mask``, the enable mask of a bank in hexadecimal,
- ``R link readout``, the readout of a link in decimal,
- ``S``, the end of the settings,
- ``T acc_valid acc_data ready throttle tx_frame tx_data`` for each cycle,
  with ``acc_data`` and ``tx_data`` in hexadecimal.

The testbench writes the settings over the ring, readouts before enables. It
then runs busy-return frames that report every link idle until each enabled
link is confirmed, stops the frames, waits until the ring is idle and starts
the cycle records at a rising edge of ``core_clk``. The records assume that
no frame is dispatched while they run. The frame gap after the frames stop
disarms every balance, which changes nothing at the ports while no frame is
dispatched. Record *n* describes the cycle after
rising edge *n* of the records. The testbench drives ``acc_valid`` and
``acc_data`` 1 ns after edge *n* and compares the four outputs 1 ns before
edge *n* + 1. The source in the model holds a word on the port until it is
taken. A case starts from an idle core, and its port behaviour does not depend
on the values of ``now`` or the slot at the start
(``test_port_behaviour_does_not_depend_on_start_time``).

The bursts case offers accepts in every cycle, faster than the trigger rule.
The block does not check the trigger rule. It takes a word in any cycle with
``acc_ready`` high, and with static settings and no frames a queue backlog
can only build this way. A hold that ends by drains releases one issue per
drain of the binding link, never a burst.

``design.json`` gives the eleven testbench runs 180 s together, 2.5 times
the 72.8 s of processor time that the runs of ``rrs48`` took on a loaded
machine in release 1.3.1, as the ten runs of release 1.0.1 got 2.4 times
their 42.4 s (*Testbench run time*), so that machine load alone stays far
below it. A run that hangs in simulated time is stopped by the testbench's
own watchdog.

============================
Florissant-RRS specification
============================

Florissant-RRS is the readout request scheduler of the regional trigger
interface chip. It takes trigger accepts from the central trigger receiver and
keeps a model of the derandomizer of each of its 48 front-end links. An accept
that would overfill any enabled link is held and the trigger is throttled.
Every other accept is logged and sent as a readout request to every enabled
link. The links return busy and done flags, and a link whose flags disagree
with its model has its model corrected.

The block is one flat sky130hd level, ``rrs``. It runs at 80.16 MHz (twice the
bunch clock, a period of 12.475 ns) and holds eight SRAM macros and about
37,000 placed cells. The RTL parameter ``LINKS`` is 48 and ``BANKS`` is
``LINKS/8``. Only 40 and 48 are legal values of ``LINKS``, because the
busy-return frame carries exactly 48 links (design review, R9).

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
     - OR of the six bank flags, decision register, issue spacing, slot
       counter, push broadcast, global configuration
   * - occupancy bank (six)
     - ``rrs_bank``
     - eight link models, head and next registers, fetch pointers, refill
       arbiter, pair-write sequencer, forwarding of the last push, frame
       history, reconciliation rules, full flag, one 256x32 SRAM
   * - busy-return receiver
     - ``rrs_busy_rx``, ``rrs_frame_fifo``
     - DDR capture, deframer, four-entry asynchronous frame FIFO
   * - reconciliation
     - ``rrs_reconcile``
     - frame pop and dispatch to the banks, frame and error counters, 48
       mismatch counters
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
       core ring (about 7,000 flops and 16 SRAM clock pins)
   * - ``rx_fclk``
     - 80.16 MHz, unknown phase
     - forwarded with the busy-return lanes, notch pin
     - 26 capture flops, deframer, FIFO write side (about 550 flops)
   * - ``tx_fclk``
     - ``core_clk`` inverted
     - generated at the request lanes
     - nothing inside the block, forwarded only
   * - ``ring_clk``
     - 20 MHz
     - south pin, asynchronous
     - ring byte port and the ring side of its crossing (about 150 flops)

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
- the reset crossings described under `Resets`_.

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
     - decision registered in ``rrs_admit`` (issue); the issued word leaves
       the queue
   * - 3
     - push (slot, word, enabled links) registered at every bank, at the
       transmitter and at the history
   * - 4
     - request frame cycle 0 at the lanes (``tx_frame`` high); occupancy and
       completion time of every enabled link updated; pair 0 of the slot
       written; history log word written
   * - 5
     - bank full flags include the push; pair 1 written
   * - 6
     - earliest next decision, reading the flags of edge 5; pair 2 written
   * - 7
     - last cycle of the request frame; pair 3 written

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

The OR of the six flag registers goes straight into the decision register and
the queue's pop and throttle logic. There is no receive register on the flag
wires: with one, the second of two queued accepts would be admitted at edge 6
on the flag of edge 4 and pass a link that sits at its threshold (design
review, R7).

Full flags
----------

A bank's flag register is loaded at every edge with the OR, over the bank's
enabled links, of ``occupancy + excess >= 64 - margin`` in the cycle before
the edge. It is also loaded high at an edge that applies a phantom event or an
increase of a link's excess (see `Reconciliation`_). Together with the spacing
this gives the admission rule: a decision at edge *d* reads the flag of edge
*d* - 1, which describes the state after edge *d* - 2. The previous issue was
at *d* - 4 or earlier and its push was applied two edges later, so that state
already contains it.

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
N(*e*) = N(*e* - 1) + 1 modulo 2^16. Synthesis keeps the six copies apart, so
that each bank's compares stay local.

A link holds up to 64 events, each with a 16-bit completion time. A push that
is registered at edge *p* computes the new time in the cycle after *p*:

- base = N(*p*) when the link is empty in that cycle,
- otherwise base = ``tail`` when ``tail`` - N(*p*) is positive as a signed
  16-bit number, and N(*p*) when it is not,
- completion = base + readout, ``tail`` = completion, and the occupancy rises
  by one at edge *p* + 1.

Using ``now`` for an empty link avoids a compare against a stale ``tail``
that has wrapped during a long idle time (design review, R2). The head event
with time *t* drains at the first edge *e* at which N(*e* - 1) - *t* is zero
or positive as a signed 16-bit number, at most one event per link and edge. An
empty link with readout *R* that is pushed at edge 3 therefore drains at edge
4 + *R*. Drains and pushes of one link can fall on the same edge.

Readout times are 1 to 511 cycles per link. Every outstanding completion time
lies within 64 x 511 = 32,704 cycles of ``now``, which is below 2^15 = 32,768,
so a signed 16-bit difference orders any two of them.

Disabling a link clears its model: occupancy, registers, pending forced
drains, done balance, persistence, blanking and frame history. An enabled link
starts empty with its fetch pointer at the current slot.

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
enabled. The half of a disabled link is written with a value that no one
reads. The eight completion times of the last push are held, with its slot,
until the next push.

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

Refills
-------

A link requests a refill in a cycle when a register is free, no refill is in
flight and the occupancy is above the number of valid registers (design
review, R2). The refill reads word ``{fetch, pair}``.

- Port 1 serves one read per cycle. One read serves both links of a pair when
  their fetch pointers name the same slot.
- Port 0 may serve one more read in a cycle in which it does not write.
- A refill of the slot of the last push is served from the held completion
  times and never from the SRAM, because pair *q* of that slot is written as
  late as edge 7 and port 1 must never read the word that port 0 writes in
  the same cycle (design review, R3).
- The address is registered at edge *e* (the fetch pointer advances and the
  in-flight bit is set), the macro samples it at *e* + 1, the read data is
  captured at *e* + 2 in flops with no logic in front of them, and the
  register is loaded at *e* + 3.
- A link has at most one refill in flight.
- The order in which waiting links are served is free, provided that a waiting
  link is passed over by at most seven other reads. A round-robin order over
  the links or the pairs meets this.

An event stored at slot *s* could only be overwritten by the push at slot *s*
64 issues later, which would be that link's 65th event. The admission rule
keeps the occupancy at or below 64 - margin, so this never happens.

Exact timing
============

The model keeps exact time when every drain happens at the edge that its
completion time gives. A drain needs its event in the head register, so the
only source of error is a refill that is loaded after its event is due. We
derive where that cannot happen (design review, R5).

Demand and deadline
-------------------

A link needs a refill only while it holds three or more events. Take a link
with readout *R* whose head drains at edge *d* while a third event waits in
the SRAM. The request is seen in the cycle after *d*. After waiting *w* cycles
for a port, its address is registered at *d* + 1 + *w* and the register is
loaded at *d* + 4 + *w*. The waiting event drains no earlier than *d* + 2 *R*,
because consecutive completion times differ by at least the readout, and it
must be loaded one edge before that. Exact time needs 4 + *w* <= 2 *R* - 1,
that is *w* <= 2 *R* - 5.

A link has at most one refill in flight and cannot request again before its
last refill is loaded, three edges after issue. During the bursts that follow
a hold, port 0 writes in every cycle, so only port 1 serves refills.

Range of exact time
-------------------

The model keeps exact time in each of these cases.

- Readout at most 4 cycles. Issues are at least four cycles apart, so a link
  holds at most one event after any push and never reads the SRAM.
- Readout at most 6 cycles while issues are at least six cycles apart, which
  is the trigger rule without a hold backlog. This is the sustained workload.
- Readout of at least 5 cycles in a bank whose links pair up in lockstep
  (both links of a pair enabled together with the same readout) or that has
  at most one enabled link per pair. A bank then has at most four read
  sources, every waiting source is served within three cycles whatever the
  order, and *w* <= 3 <= 2 *R* - 5.
- Readout of at least 8 cycles with any mix of readouts and enables. Under
  the refill order rule of `Refills`_ each of eight sources waits for at most
  seven other reads, and *w* <= 7 <= 2 *R* - 5. At one refill per drain the
  eight links need at most 8 / *R* reads per cycle, which port 1 alone serves
  from *R* = 8.

Corrections act on single links and can break the lockstep of a pair, so with
busy-return frames only the first, second and last cases are assured.

Outside these cases a bank can fall behind. The model run
``test_independent_pair_links_fall_behind_and_only_late`` (links of a pair at
readouts 5 and 6, accepts back to back) shows late drains under all three
refill orders that the model tries. The run
``test_independent_pair_links_keep_exact_time_from_readout_eight`` shows none
at readouts 8 and 9.

Why a drain can only come late
------------------------------

A drain compares the head register with its own completion time, and that
time was computed exactly at the push. A refill that comes late therefore
delays the drain but can never make it early. A late drain also leaves every
later completion time unchanged. ``tail`` does not depend on drains, and when
the late event is the last one its time is at or before ``now``, so
``max(now, tail)`` for the next push gives ``now``, exactly as for an empty
link. The only effect is an occupancy that is too high for a few
cycles, which can set a full flag early and hold an accept that exact time
would have admitted. Admission becomes more cautious, never less.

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
     - 40 to 43
   * - 13
     - ``rx_data[11]``
     - ``tx_data[11]``
     - 44 to 47

The busy-return pins run along the notch's north-facing edge from the inside
corner eastwards. The request pins run along its east-facing edge from the
inside corner northwards. The pin placement script takes this order, and the
pitch is the flow's choice. With ``LINKS`` = 40, lanes 10 and 11 keep their
pins, the request lanes carry zeros and the busy-return bits are ignored.

Reconciliation
==============

A returned frame describes the front end as it was one round trip earlier.
The round trip is at least ten core cycles inside the block (request frame,
capture, deframing, the FIFO's synchronizers and the dispatch registers), plus
the link and the front end in both directions. Comparing a returned frame with
the live model would always see a recent push as a disagreement (design
review, R1). Each bank therefore keeps a short history of its own model and
compares every frame with the model as it was one round trip back.

Frame history
-------------

A bank closes a frame period at every edge *e* with N(*e* - 1)[1:0] = 3. At
that edge it shifts into its 16-entry histories, entry 0 being the newest:

- per link, a busy bit (the occupancy after edge *e* is not zero),
- per link, a drained bit (a time drain happened since the last close, edge
  *e* included; forced drains are not recorded),
- for the bank, enough to count the pushes applied since each of the last 16
  closes (a slot count per close, or the pushes of each period).

Dispatch
--------

``rrs_reconcile`` pops each received frame from the FIFO and sends every bank
its eight busy and eight done bits with a one-cycle dispatch pulse. The round
trip *r* (``rtt``, 1 to 15 frames) and the persistence *P* (1 to 15 frames)
are global settings. The window is the set of history entries *r* - 1, *r* and
*r* + 1 that lie within 0 to 15. A dispatch acts at the edge that ends the
cycle of its pulse, called this edge below. Each enabled link does the
following, and a disabled link does nothing.

1. If its blanking count is not zero, the count falls by one and nothing else
   happens.
2. Busy check. The model is *busy-any* when any window entry has its busy bit
   and *busy-all* when all of them do. The frame disagrees when it says busy
   and the model is not busy-any, or says not busy and the model is busy-all.
   The one-frame tolerance on each side absorbs the unknown phase of
   ``rx_fclk``.
3. On a disagreement the persistence count rises by one, and otherwise it
   returns to zero. When it reaches *P*, the link is corrected, the count
   returns to zero, the blanking count is set to *r* + 1 and a mismatch is
   counted.

   - Busy while the model is not busy (phantom): when the link is empty and no
     push is applied at this edge, a phantom head event with time ``now`` +
     readout is added (occupancy 1, ``tail`` = its time, no SRAM entry).
   - Not busy while the model is busy (stale kill): the front end held nothing
     at the observed frame, so only the events issued since then are real.
     With *n* the number of pushes applied after the close that made history
     entry *r* and before this edge, the link's pending forced drains are set to the events that
     it holds from before this edge, less any drain at this edge and less
     *n* (at least 0). Its done balance is cleared. Events issued during the round trip are
     kept (design review, S2).

4. Done balance, unless a stale kill was applied in this dispatch. The
   balance is a signed count limited to -127 to +127. It rises by one when the
   frame's done bit is set and falls by one when the drained bit of history
   entry *r* is set.

   - When the balance is *P* or more and the link holds an event that is not
     already marked for a forced drain, one more forced drain is added, the
     balance falls by one and a mismatch is counted. The front end is faster
     than its model (design review, S6).
   - The link's excess is max(0, -balance - 1). It is added to the occupancy in
     the full flag. When it grows, a mismatch is counted and the bank's flag is
     loaded high at that edge. The front end is slower than its model (design
     review, S1).

A single done that the model has not matched yet moves the balance by one,
which stays below the default persistence of 2. That is the one-frame
tolerance of the done check. With *P* = 1 there is no tolerance for done bits.

Forced drains
-------------

Pending forced drains take the head one per cycle, ahead of time drains. Each
forced drain subtracts the link's readout from ``tail``. This keeps ``tail`` -
``now`` within the occupancy times 511, which the signed compare needs (design
review, S3). Forced drains are not recorded in the drained history. Since a
head register must be loaded for any drain, a forced drain waits for a refill
like any other.

Margin and corrections
----------------------

A correction never raises an occupancy above one. A phantom only enters an
empty link, and stale kills and forced drains only lower it. With the margin
at most 60 the threshold 64 - margin is at least 4. So no correction can bring
a link to its threshold between the flag register that a decision reads and
the push that the decision issues. An excess increase can. That is why it sets
the flag at the edge where it is applied.

Note that an excess step that is applied after a decision edge and before its
push (three edges) is not seen by that decision. Occupancy plus excess can
then exceed the threshold by one for one push. With a margin of at least one
this stays within the front end's 64 events.

Resets
======

Each domain has its own reset pin and synchronizer (``rrs_reset_sync``). A
reset is asserted asynchronously and released on the second edge of its own
clock. A reset of another domain reaches a crossing only as a synchronous
signal, through a two-flop synchronizer into the local clock (design review,
R8 and S4).

- The receiving side of a crossing blocks its valid and handshake outputs in
  the cycle in which it sees the other side's reset, and clears its pointers
  and toggles with a synchronous clear.
- The sending side clears its crossing pointers, toggles and data with a
  synchronous clear taken from its own reset delayed by four of its own
  cycles, so that the receiving side has blocked before the sending side
  moves.
- No flop is cleared asynchronously by a foreign reset, and no flop is
  released by a foreign clock.

Minimum length
--------------

Every reset must stay asserted for at least 200 ns, with all clocks running,
and the same holds at power-up. ``core_rst_n`` and ``ring_rst_n`` reach
``ring_clk`` through the ring handshake, where four cycles take 200 ns.
``rx_rst_n`` reaches only ``core_clk``, where eight cycles (100 ns) would be
enough for its crossing. We give it the same 200 ns so that one length covers
every reset and every combination of them. Clocks must run because the
crossing clears are synchronous.

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``core_rst_n``
     - ``acc_ready`` low and ``throttle`` high from the assertion until the
       core is released. Request lanes and ``tx_frame`` low, ``tx_fclk``
       held low. Every model, queue, counter and setting returns to its
       default, and the slot and issue counters to 0. The history SRAM keeps
       its contents, which are overwritten from entry 0 by the next issues.
       The frame FIFO is flushed on both sides, and frames that arrive during
       the reset are dropped. A ring access is answered with status 0x01, and
       an access that was pending in the core is answered the same way.
   * - ``rx_rst_n``
     - The deframer unlocks and the frame FIFO is flushed on both sides.
       Reconciliation pauses because no frames arrive. The link models keep
       running on their own times, and the blanking and persistence counts
       stay as they are. After the release the deframer locks on the next
       frame marker.
   * - ``ring_rst_n``
     - The byte port and the ring side of the handshake are cleared, and a
       partly received request is discarded. A pending access is abandoned.
       Its core part either completes entirely or has no effect, and its reply
       is dropped. No spurious access is made.

After ``core_rst_n`` is released, ``acc_ready`` rises and ``throttle`` falls
no later than the fourth rising edge of ``core_clk``. An accept in the first
cycle with ``acc_ready`` high is taken and issued with the latency of the
pipeline table.

Clocking and the forwarded clock
================================

``core_clk`` enters on the south edge at the x position of the logic's
centroid. A designed trunk takes it to the banks' centroid and the tree
builder builds the rest, with the SRAM clock pins on the register tree. The
targets at the slow corner with OCV are 0.6 ns skew and 3.5 ns insertion over
every ``core_clk`` sink. Clock gates (``rrs_clock_gate``, test enable on
``scan_en``) cover the configuration registers, the counters and the bank
link registers.

Request launch
--------------

The request lanes must switch within ±0.4 ns of half a period before
``tx_fclk`` rises. With a plain inverter for ``tx_fclk`` the lanes lag it by a
flop's clock-to-Q, 0.5 to 0.8 ns at the slow corner, and miss the window
(design review, R6). ``tx_fclk`` is therefore launched like the data. A
rising-edge toggle flop and a falling-edge toggle flop of the lanes' cell type
feed an XOR2, and every lane and ``tx_frame`` leaves its rising-edge flop
through an XOR2 of the same type with the other input tied low. All these
flops hang on one leaf buffer. ``tx_fclk`` thus rises at the falling edge of
``core_clk`` through the same cells as the lanes. Its polarity must be right
after the first falling edge that follows a reset or a scan shift. We aim at
an offset of about -0.15 ns at both corners, and the per-lane report at the
slow and fast corners measures it.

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

The outline is an L: a bounding box of about 2,400 x 2,230 um with its
northeast corner removed. The notch is 40 % of the width by 35 % of the
height (960 x 780.5 um, from x = 1,440 um and y = 1,449.5 um) and holds the
link transceiver. It contains no cell, wire or strap. The exact size follows
the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - object
     - place (lower-left origin, um)
   * - banks 0 to 2
     - column on the east edge of the south bar, x 1,880 to 2,360; bank 0 at
       the top (y 1,012 to 1,409.5) next to the rx pins, bank 1 at y 554.5 to
       952, bank 2 at y 97 to 494.5
   * - history 0 and 1
     - stacked up the west edge from the southwest corner, x 40 to 723, y 40
       to 456.5 and 516.5 to 933
   * - bank 3
     - west edge above the history pair, x 40 to 520, y 993 to 1,390.5
   * - accept pins and queue
     - west edge between bank 3 and bank 4, y about 1,430 to 1,750
   * - banks 4 and 5
     - north edge of the west arm, y 1,792.5 to 2,190; bank 4 at x 40 to 520,
       bank 5 at x 580 to 1,060
   * - admission and reconciliation
     - at the banks' centroid, about (1,290, 1,240), southwest of the inside
       corner
   * - rx and tx clusters
     - at the inside corner of the notch, on their edges
   * - ring interface, ``core_clk``, resets, scan
     - south edge east of the history pair

The history pair first sat side by side on the south edge. Two 683 um macros
with their channel need 1,506 um, against 1,200 um for the west half of that
edge, and the second one covered the place of the ``core_clk`` pin (design
review, R10). Stacking them up the west edge leaves the south edge east of
them free for ``core_clk``, the ring, the resets and scan.

SRAMs stay in R0, MX, MY or R180, with 60 um between macros and at least 40 um
on every side that carries used pins. Soft blockages keep logic out of the
channels. Signals route on met1 to met4. The grid uses met1 rails, met4
straps and met5 straps, with met5 straps crossing each SRAM's met4 supply
pins. Static IR drop stays within 3 % per rail, counting 3 mW for each SRAM.

Derivation of the main sizes
============================

SRAMs
-----

A bank models eight links. Each link needs 64 completion times of 16 bits,
which is 8 x 64 x 16 = 8,192 bits per bank, exactly one 256x32 macro (64
slots of four pair words). The history keeps the last 1,024 issued events in
one 32-bit log word each, which is two 512x32 macros. Six banks and two
history macros make the eight SRAMs.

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
decision allows, a link can gain at most one event from a correction (a
phantom, and only from empty) and one from the push. A threshold of 2 would
be enough, and the limit of 60 leaves two events to spare (see `Margin and
corrections`_).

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

Outline and utilization
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - size
     - area
   * - 256x32 macro (x6)
     - 479.78 x 397.5 um
     - 1.144 mm2
   * - 512x32 macro (x2)
     - 683.1 x 416.54 um
     - 0.569 mm2
   * - standard cells (37,000, estimate)
     -
     - 0.40 mm2
   * - total
     -
     - 2.113 mm2

At 46 % utilization the L needs 2.113 / 0.46 = 4.59 mm2. The L is 86 % of
its bounding box, which needs 5.34 mm2. The height follows from the west edge,
which stacks the history pair, bank 3, the accept pins and banks 4 and 5 with
their channels. The width follows from the notch and the east column of banks
0 to 2. A box of 2,400 x 2,230 um gives an L of 4.603 mm2 and a utilization of
45.9 %. The cell area is the plan's estimate, and the first synthesis replaces
it.

Reference model
===============

``model/rrs_model.py`` is a cycle model of the ``core_clk`` side, written from
this document. It is exact at ``acc_ready``, ``throttle``, ``tx_frame`` and
``tx_data`` in every cycle without busy-return frames, within the range of
exact time. It contains the queue, the decisions, the slot, the request
frames, the link models with their drains, the full flags and the rules of
reconciliation. Its refill check models the head and next registers, the SRAM
ring, the fetch order and the read pipeline. It reports any drain that these
would make late, under three refill orders (round robin, lowest link first,
highest link first).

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
     - links 0, 13, 26, 39 and 47 at readouts 100 to 300, margin 4, accepts
       every six cycles until the links fill, holds and throttle, then a full
       drain
   * - r7
     - margin 4, link 0 at readout 100 reaches 60, two accepts wait in the
       queue, link 0 drains to 59, the first is issued and the second held
       (design review, R7)
   * - r4
     - bank 0 at readout 30 in lockstep, bank 1 with pairs split between
       readouts 30 and 31, accepts offered in every cycle until a hold, a
       pause and a drain; refills are issued in the cycle between edges 3
       and 4 of a push (design review, R4)
   * - bursts
     - banks at readouts 5, 5, 6, 6, 7 and 7 with whole banks, one link per
       pair and a single link in pair 3; accepts offered in every cycle until
       the readout-7 links hold, a pause to empty, a second burst and a drain
   * - exact7
     - every link at readout 7, one accept per six cycles, 4,000 cycles,
       filling to the threshold and holding

A vector file is plain text with one record per line, after a first line
that names its generator:

- ``G margin rtt persist``, the global settings in decimal,
- ``E bank mask``, the enable mask of a bank in hexadecimal,
- ``R link readout``, the readout of a link in decimal,
- ``S``, the end of the settings, which the testbench writes over the ring
  before it starts the cycle records at a rising edge of ``core_clk``,
- ``T acc_valid acc_data ready throttle tx_frame tx_data`` for each cycle,
  with ``acc_data`` and ``tx_data`` in hexadecimal.

Record *n* describes the cycle after rising edge *n* of the records. The
testbench drives ``acc_valid`` and ``acc_data`` 1 ns after edge *n* and
compares the four outputs 1 ns before edge *n* + 1. The source in the model
holds a word on the port until it is taken. A case starts from an idle core,
and its port behaviour does not depend on the values of ``now`` or the slot
at the start (``test_port_behaviour_does_not_depend_on_start_time``).

The bursts case offers accepts in every cycle, faster than the trigger rule.
The block does not check the trigger rule. It takes a word in any cycle with
``acc_ready`` high, and with static settings and no frames a queue backlog
can only build this way. A hold that ends by drains releases one issue per
drain of the binding link, never a burst.

========================
Florissant-RRS interface
========================

This is what the block shows at its ports and in its register map, in enough
detail to verify it from. The block is built in two configurations from the
same RTL: ``rrs`` with ``LINKS`` = 40 and five banks, and ``rrs48`` with
``LINKS`` = 48 and six banks. Where the two differ, this document gives the
40-link figure first and the 48-link one in `The 48-link block`_. The
architecture behind it, the link model and the derivation of the reset
lengths are in *Florissant-RRS specification*, which the sections below cite
by section name.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 17 15 37

   * - name
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     - (clock)
     - south
     - main clock, 80.16 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``rx_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - busy-return receiver reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - ring port reset, active low
   * - ``ring_clk``
     - in
     - 1
     - (clock)
     - south
     - ring port clock, 20 MHz
   * - ``acc_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - trigger accept offered
   * - ``acc_data``
     - in
     - 24
     - ``core_clk``
     - west
     - accept word (bunch ID, event ID, type)
   * - ``acc_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - the block takes an offered accept at the next edge
   * - ``throttle``
     - out
     - 1
     - ``core_clk``
     - west
     - the trigger must stop sending accepts
   * - ``rx_fclk``
     - in
     - 1
     - (clock)
     - notch, north-facing
     - clock forwarded with the busy-return lanes, 80.16 MHz, any phase
   * - ``rx_frame``
     - in
     - 1
     - ``rx_fclk``, both edges
     - notch, north-facing
     - busy-return frame marker
   * - ``rx_data``
     - in
     - 12
     - ``rx_fclk``, both edges
     - notch, north-facing
     - busy-return lanes (busy on rising, done on falling edges); at 40
       links lanes 10 and 11 carry links 40 to 47, which are ignored
   * - ``tx_fclk``
     - out
     - 1
     - ``core_clk`` inverted
     - notch, east-facing
     - clock forwarded with the request lanes
   * - ``tx_frame``
     - out
     - 1
     - ``tx_fclk``
     - notch, east-facing
     - request frame marker
   * - ``tx_data``
     - out
     - 12
     - ``tx_fclk``
     - notch, east-facing
     - request lanes; at 40 links lanes 10 and 11 (links 40 to 47) stay
       low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - request byte present
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - south
     - request byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - reply byte present
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - south
     - reply byte
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 10
     - shift clocks
     - south
     - chain inputs (0 to 7 on ``core_clk``, 8 on ``rx_fclk``, 9 on
       ``ring_clk``), unused in the RTL
   * - ``scan_out``
     - out
     - 10
     - shift clocks
     - south
     - chain outputs, low in the RTL, driven by the chains that the layout
       stitches

The pin order of the two lane groups is given in the specification (Frames
and lane order). It is the same at 40 and 48 links.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ports
     - budget
   * - ``acc_valid``, ``acc_data``
     - input delay 5.6 ns from the mean ``core_clk`` arrival
   * - ``acc_ready``, ``throttle``
     - output delay 6.2 ns from the mean ``core_clk`` arrival
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - 20 ns from the mean ``ring_clk`` arrival
   * - ``rx_frame``, ``rx_data``
     - valid at the pins from 1.6 ns before to 1.6 ns after each ``rx_fclk``
       edge
   * - ``tx_frame``, ``tx_data``
     - at the pins, within ±0.4 ns of half a period before ``tx_fclk`` rises

The lanes switch on the rising edge of ``core_clk`` and ``tx_fclk`` rises on
its falling edge. A high phase of ``core_clk`` at the block's pin that is
longer than half a period therefore moves every lane earlier against the
rising edge of ``tx_fclk`` by the same amount, and a shorter one moves them
later. The request window holds while the high phase is at most
0.168 ns longer and at most 0.370 ns shorter than half a
period (lane report of the release run of 9f33591). The lane
report fails a lane more than 0.30 ns from half a period before ``tx_fclk``
rises at any of the slow, typical and fast corners, so each bound is at
least 0.1 ns. The integration notes derive both bounds and the load mismatch
that the chip may add between a lane and ``tx_fclk``.

Accept port
===========

The accept word is:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - [23:12]
     - bunch ID
     - bunch crossing of the accept
   * - [11:4]
     - event ID
     - low eight bits of the event number
   * - [3:0]
     - type
     - trigger type

A word is taken at a rising edge of ``core_clk`` when ``acc_valid`` and
``acc_ready`` are both high in the cycle before it. The source may change or
withdraw an offered word in any cycle. The trigger rule allows one accept per
six cycles, and the block sustains that rate. It does not check the rule. It
takes a word in any cycle in which ``acc_ready`` is high.

Below, Q(*e*) is the number of words in the queue after edge *e*, not
counting the port register, and P(*e*) is 1 when the port register holds a
word after edge *e*. A word taken at edge *e* is in the port register after
*e* and in the queue after *e* + 1. A word issued at edge *d* leaves the queue
at *d*. H(*e*) is 1 when the head is held at edge *e*, that is when the queue
has a head and a bank flag is set in the cycle before *e*. Decisions, the
admission rule and the full flags are defined in the specification
(Admission and issue pipeline).

- ``acc_ready`` in the cycle after edge *e* is high when the core is out of
  reset and Q(*e*) + P(*e*) is below 8.
- ``throttle`` in the cycle after edge *e* is high when the core is in reset,
  when H(*e*) is 1, or when Q(*e*) + P(*e*) is 6 or more.
- An issued accept starts its request frame two edges after its decision
  edge, which is four edges after the edge that took it when it waits for
  nothing.

A link that is enabled holds every accept until a dispatched busy-return
frame reports it not busy (specification, A newly enabled link). The
integration and the testbench must therefore run busy-return frames after
they enable links. Without frames, ``throttle`` stays high and no accept is
issued.

Request frames
==============

Every issued accept sends one request frame of four ``core_clk`` cycles. For
a push registered at edge *p* (edge 3 of the pipeline table) the frame is
driven in the four cycles after edges *p* + 1 to *p* + 4. In cycle *c* (0 to
3) of the frame:

- ``tx_frame`` is 1 in cycle 0 and 0 in cycles 1 to 3,
- ``tx_data[k]`` is the request bit of link 4 *k* + *c*, which is 1 when that
  link was enabled for the push. ``tx_data[10]`` and ``tx_data[11]`` are
  always 0.

Outside frames ``tx_frame`` and ``tx_data`` are 0. Frames of accepts issued
four cycles apart follow each other without a gap. The lanes are launched on
the rising edge of ``core_clk``. ``tx_fclk`` is ``core_clk`` inverted, so the
receiver samples each lane on the rising edge of ``tx_fclk`` in the middle of
its bit.

During a core reset ``tx_frame`` and ``tx_data`` are held low, and so is
``tx_fclk``. The clock gate of ``tx_fclk`` takes the synchronized
core reset only while ``core_clk`` is high, so ``tx_fclk`` starts and stops
with whole high phases:

- At an assertion, a high phase of ``tx_fclk`` that has begun runs to its
  end, and ``tx_fclk`` is low from the first rising edge of ``core_clk``
  after the reset has reached the gate. The last high phase can begin after
  the pin falls. The lanes are cleared asynchronously, so the bits sampled
  at that last rising edge of ``tx_fclk`` are not defined (*Florissant-RRS
  design review*, M7).
- After the release, the first edge of ``tx_fclk`` is a rising one, at the
  falling edge of ``core_clk`` between the edge at which the core is
  released and the edge at which ``acc_ready`` rises. Its high phase is
  whole.

An assertion that reaches the gate within the setup and hold window of its
latch, just before a falling edge of ``core_clk``, can leave the latch
metastable, and the last high phase can then be cut short (*Florissant-RRS
design review*, M6). A receiver takes a core reset as the end of the request
stream. In scan shift ``tx_fclk`` runs at the shift clock and the lanes carry
chain data, so the transceiver must ignore the request port while
``scan_en`` is high. The gate of ``tx_fclk`` takes the synchronized core
reset in shift too, so ``tx_fclk`` starts and stops around a core reset in
the same way in both modes.

Busy-return frames
==================

A busy-return frame lasts four ``rx_fclk`` cycles and is sent continuously.
``rx_frame`` and every ``rx_data`` lane are sampled on both edges of
``rx_fclk``. In cycle *c* (0 to 3) of a frame:

- the rising-edge sample of ``rx_data[k]`` is the busy flag of link
  4 *k* + *c*, which is 1 when the front-end derandomizer holds at least one
  event,
- the following falling-edge sample of ``rx_data[k]`` is the done flag of
  link 4 *k* + *c*, which is 1 when the front end finished at least one event
  during the frame,
- ``rx_frame`` is 1 at both edges of cycle 0 and 0 at both edges of cycles 1
  to 3.

At 40 links lanes 10 and 11 are captured like the others, and the bits of
links 40 to 47 are ignored. The deframer starts unlocked after ``rx_rst_n``. It locks on the
first cycle with ``rx_frame`` high at both edges, which is cycle 0 of a frame.

- Frame error. A cycle whose two ``rx_frame`` samples differ is counted as a
  frame error, locked or not, and a frame that contains it is discarded.
- Alignment error. While locked, a frame marker in cycle 1, 2 or 3, or none
  in cycle 0, is counted as an alignment error and the partial frame is
  discarded. A marker in cycle 1, 2 or 3 starts a new frame at once.
  Otherwise the deframer unlocks and waits for the next marker. Stopping the
  frames therefore costs one alignment error. A cycle 0 whose two
  ``rx_frame`` samples differ counts only as a frame error. The deframer
  stays locked and discards that frame.
- Every complete frame passes through the four-entry frame FIFO to
  ``core_clk`` and is dispatched to the banks, which compare it with their
  models (specification, Reconciliation). Frames are dropped while the
  receiver or the core is in reset, as given under `Resets at the ports`_.

While the balance runs, a frame's step that leaves the ``balance`` at
``persist`` or more and at 2 or more calls for a done kill (specification,
Reconciliation). The kill is taken at the link's dispatch edge only when the
frame says busy for the link, the head register is loaded and not due at that
edge, no push is applied to the link at that edge, no forced drain of a stale
kill is pending, and the next register is loaded or the link holds one event.
The head is removed and the next event moves up with the killed head's
completion time, so every later event of the link is scheduled one readout
earlier. The link's ``occupancy`` falls by one, its ``balance`` falls by one
more than the frame's step, and its ``mismatch`` counter counts the dispatch.
Otherwise nothing is removed, no mismatch is counted for the kill, and the
link's next dispatch tries again.

A frame that is missed, discarded or dropped in traffic is followed by a
FIFO word without a frame, which the receiver writes after every counted
frame or alignment error, every refused word and every receive reset. Each
bank takes that word, and also six core cycles without a dispatch, as a
frame gap (specification, Frame gaps). This covers a frame cut short by a
frame marker one to three ``rx_fclk`` cycles early, which leaves no such
pause. A marker one cycle late also counts an alignment error and is taken
as a gap, though no frame is lost. At a gap every link's persistence count
is cleared, so a busy-check correction needs ``persist`` disagreeing frames
after the gap. A link whose ``balance`` is -2 or below after that edge keeps
its balance running. The dones of the lost frames are missing from it, and
its next dispatch takes the drained periods of the gap. Every other link's
``balance`` stops with its value kept. It is armed again at the link's first
dispatch whose frame carries no done bit for the link, with no drained
period pending and no stale kill, provided that an earlier frame has
reported the link not busy since its enable or a long loss (see below). That
dispatch takes no balance step. It sets a ``balance`` of -1, 0 or +1 to 0,
and any other ``balance`` to its sum with the steps counted apart below, or
to 0 when that sum is negative. The steps that a stopped balance misses while its
frames say busy are counted apart, and a negative sum with the balance at
that dispatch goes into the link's count of cleared lag, which returns to 0
at every frame that reports the link not busy. The full flags count both the
steps counted apart and the cleared lag, besides the kept balance. A busy
dispatch that brings the cleared lag to eight, or the steps counted apart
below -8, acts as the first dispatch after a long loss (see below). An agreed
idle frame clears and arms the balance in any case. While the balance is
stopped the ``mismatch`` counters count no done kill and no fall of the
balance. Busy-check corrections are counted as before. A link whose
front end agrees with the model reads a ``balance`` of -1 to +1 across the
gap and 0 from the dispatch that arms it.

A stop of ``rx_fclk`` in traffic can make an agreeing link count corrections
and falls of its balance until the balance is next cleared.

A loss that leaves a link more than three drained periods to take overflows
its pending count (specification, Frame gaps). Nothing is held for it during
the loss, and the link runs on time alone as when no frames come. Its first
dispatch after the loss sets its ``balance`` to 0 and stops it, and counts
no done kill and no fall of the balance. Busy-check corrections are counted
as at any dispatch. When that frame says busy for the link, the bank's flag
is set from that dispatch's edge, and accepts stay held until a dispatched
frame reports the link not busy, as after an enable. An accept decided at
the dispatch's edge can still issue, so at most one accept follows the busy
frame before the hold. A write of ``rtt`` or a disable during the loss
clears the overflow.

The two error counts saturate at 255 and are kept in the ``rx_fclk`` domain.
They reach their registers with the next FIFO word, a few core cycles after
the error, and a word is written after every counted error whether a frame
follows or not. Only ``rx_rst_n`` clears them. After a core reset alone the
registers read 0 until the first FIFO word after the release, which follows
within a few cycles.

Register ring
=============

Byte protocol
-------------

A request is seven bytes on ``ring_in_data``, each taken at a rising edge of
``ring_clk`` with ``ring_in_valid`` high. The bytes need not be in consecutive
cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - byte
     - field
     - meaning
   * - 0
     - command
     - 0x01 read, 0x02 write
   * - 1
     - address [15:8]
     - word address
   * - 2
     - address [7:0]
     -
   * - 3 to 6
     - data [31:24] to [7:0]
     - write data; any value for a read

The reply is five bytes on ``ring_out_data`` with ``ring_out_valid`` high in
consecutive ``ring_clk`` cycles. The first reply byte follows the seventh
request byte within 16 ``ring_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - byte
     - field
     - meaning
   * - 0
     - status
     - 0x00 done, 0x01 refused (core in reset, or an unknown command),
       0x02 no such address
   * - 1 to 4
     - data [31:24] to [7:0]
     - the register for a read, the value written for a write, 0 with a
       status other than 0x00

An access is pending from the edge that takes its seventh byte to the edge
that sends its fifth reply byte. Bytes offered in that interval, up to and
including the edge that sends the fifth reply byte, are dropped, and the next
request starts with the first byte taken after it. Only one access is
pending at a time. An unknown command is refused without an access
in the core. The core part of an access takes effect at one ``core_clk`` edge,
and the rules under `Same address or resource`_ refer to that edge.

Address map
-----------

Addresses are word addresses. ``b`` is the bank (0 to 4), ``i`` the link within
the bank (0 to 7) and ``l`` = 8 ``b`` + ``i`` the link (0 to 39). The 48-link
block adds bank 5 and links 40 to 47 (`The 48-link block`_).

.. list-table::
   :header-rows: 1
   :widths: 17 17 8 13 7 38

   * - address
     - name
     - width
     - reset value
     - access
     - meaning
   * - 0x0000
     - ``id``
     - 32
     - 0x5252_0028
     - RO
     - block identity, 0x5252_0000 OR ``LINKS``
   * - 0x0001
     - ``margin``
     - 6
     - 4
     - RW
     - full threshold is 64 - margin. At 0 a front end can hold a 65th
       event (specification, Margin and corrections), so the margin must be
       1 or more. A written value above 60 (all 32 bits compared) is stored
       as 60
   * - 0x0002
     - ``rtt``
     - 4
     - 4
     - RW
     - round trip in frames; 0 is stored as 1, above 15 as 15
   * - 0x0003
     - ``persist``
     - 4
     - 2
     - RW
     - frames a disagreement must last, and the balance that a done kill
       needs (2 when ``persist`` is 1); 0 is stored as 1, above 15 as 15
   * - 0x0010
     - ``accepts``
     - 32
     - 0
     - RW
     - accepts taken; saturates
   * - 0x0011
     - ``holds``
     - 32
     - 0
     - RW
     - edges that held the head; saturates
   * - 0x0012
     - ``throttle_cycles``
     - 32
     - 0
     - RW
     - cycles with ``throttle`` high, not counting reset and the first cycle
       after it; saturates
   * - 0x0020
     - ``frames``
     - 32
     - 0
     - RO
     - busy-return frames dispatched; wraps
   * - 0x0021
     - ``frame_errors``
     - 8
     - 0
     - RO
     - frame errors; saturates
   * - 0x0022
     - ``alignment_errors``
     - 8
     - 0
     - RO
     - alignment errors; saturates
   * - 0x0024
     - ``unmodeled``
     - 8
     - 0x00
     - RW
     - bit ``k`` is set when a frame carries a busy or done bit for link
       ``LINKS`` + ``k``, which the block does not model; any write clears
       it. Always 0 with 48 links
   * - 0x0100 + 0x40 ``b``
     - ``enable``
     - 8
     - 0x00
     - RW
     - bit ``i`` enables link ``i`` of the bank
   * - 0x0108 + 0x40 ``b`` + ``i``
     - ``readout``
     - 9
     - 6
     - RW
     - readout time of the link in core cycles; stored only while the link
       is disabled, as the low nine bits with 0 stored as 1
   * - 0x0110 + 0x40 ``b`` + ``i``
     - ``occupancy``
     - 7
     - 0
     - RO
     - events in the link's model, phantoms included
   * - 0x0118 + 0x40 ``b`` + ``i``
     - ``balance``
     - 8
     - 0
     - RO
     - done balance, signed, sign-extended to 32 bits; a value of -2 or
       below runs through a frame gap, any other takes no step from the gap
       until it is armed again, and the first dispatch after a long loss
       sets it to 0 (`Busy-return frames`_)
   * - 0x0400 + ``l``
     - ``mismatch``
     - 16
     - 0
     - RW
     - dispatches of link ``l`` that made a correction, took a done kill or
       lowered the balance to -2 or below (one count a dispatch), the latter
       two only while the balance runs (`Busy-return frames`_); saturates
   * - 0x1000 + ``n``
     - ``history``
     - 32
     - not defined
     - RO
     - log word of the issued event with issue number ``n`` modulo 1,024

A register narrower than 32 bits reads with zeros above its width, except
``balance``. A write to a read-only register has no effect and is answered
with status 0x00. A write of ``readout`` to an enabled link has no effect
either and is answered with status 0x00 and the value written. The other
addresses in a bank's window (offsets 0x01 to 0x07 and 0x20 to 0x3F) read as
0, ignore writes and answer with status 0x00. Every address outside the
windows 0x0000 to 0x0003, 0x0010 to 0x0012, 0x0020 to 0x0022, 0x0024, 0x0100 to
0x023F (the five bank windows), 0x0400 to 0x0427 and 0x1000 to 0x13FF is
answered with status 0x02 and data 0. That includes the window of a sixth
bank at 0x0240 to 0x027F and the mismatch addresses 0x0428 to 0x042F of links
40 to 47. A write is answered with the value written, which differs from the
stored value when a limit applies.

History word
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:20]
     - bunch ID of the accept
   * - [19:12]
     - event ID
   * - [11:8]
     - type
   * - [7:0]
     - low eight bits of the issue number

The issue number is a 10-bit count of issued events, starting at 0 after core
reset. Entries 0 to 511 are kept in history SRAM 0 and entries 512 to 1,023
in history SRAM 1. An entry that has not been written since power-up reads an
undefined value, and a core reset does not clear the entries.

Resets at the ports
===================

Every reset must stay low for at least 200 ns with all three clocks running
at their own frequencies, also at power-up. Each reset is asserted
asynchronously and released inside the block at the second rising edge of its
own clock after the pin rises (the third when the synchronizer resolves
late). The derivation is in the specification (Resets). These edges are
counted at the synchronizer, which the clock reaches later than the reset.
Counted at the pins, an edge up to about 2.0 ns (slow corner) or 0.7 ns
(fast corner) before the pin rises can act as the first of them, so the
release can come one edge earlier than the count above (timed reset
simulation of the routed netlist).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - what the ports show
   * - ``core_rst_n``
     - ``acc_ready`` low, ``throttle`` high, ``tx_data`` and ``tx_frame``
       low, from the falling edge of the pin. ``tx_fclk`` ends a high phase
       under way and then stays low until the falling edge of ``core_clk``
       before the edge at which ``acc_ready`` rises (`Request frames`_).
       ``acc_ready`` rises
       and ``throttle`` falls at the third rising edge of ``core_clk`` after
       the pin rises, or the fourth. Every register returns to its reset
       value. The error counts themselves survive, and their registers read
       0 until the first FIFO word after the release. The history entries
       keep their contents. A ring request
       whose last byte is taken while the ring side sees the core side's
       clear is refused with status 0x01, and an access pending when the ring
       side first sees it is answered with 0x01, unless its normal reply came
       first. The ring side sees the clear from the second, third or fourth
       ``ring_clk`` edge after the pin falls (later when the pin falls less
       than about 300 ns after it last rose) until two or three ``ring_clk``
       edges after the clear ends. The clear ends at the fourth or fifth
       ``core_clk`` edge after the pin rises, once the ring side has
       answered, which it does within 340 ns of the pin falling. After a
       reset of at least 200 ns, a request whose last byte is taken from the
       seventh ``ring_clk`` edge after the pin rises is served. Frames in the FIFO at the
       assertion are dropped, and so are busy-return frames that complete
       while the receiver sees the reset, from two or three ``rx_fclk`` edges
       after each edge of the pin.
   * - ``rx_rst_n``
     - No frame received after the falling edge of the pin is dispatched, and
       frames still in the FIFO are dropped from two or three ``core_clk``
       edges after it. Dispatching resumes with the first complete frame
       after the release. In traffic the reset is a frame gap (`Busy-return
       frames`_), both by the pause and by the word without a frame that the
       receiver writes after the release, so each link's persistence count
       is cleared, and its ``balance`` stops with its value kept until it is
       armed again, unless it is -2 or below and runs on. A reset that
       leaves a link more than three drained periods to take acts as any
       long loss, from the first frame after the release. The error counts
       return to 0 and their registers read 0 a few cycles after the
       release. ``frames`` keeps its value. Requests and the ring are not
       affected.
   * - ``ring_rst_n``
     - ``ring_out_valid`` low and the byte port cleared from the falling edge
       of the pin. A partly received request is discarded, and a pending
       access gets no reply. Its core part either completes entirely or has
       no effect, and it is never repeated, whatever the length of the reset.
       The first byte of a new request is taken from the third ``ring_clk``
       edge after the pin rises, or the fourth, and that request is served.

Same address or resource
========================

Where two requests can meet on one address or resource, the outcome is as
follows. Edges are those of ``core_clk``. *w* is the edge at which a ring
write lands (its core part), *p* the edge that registers a push (edge 3 of the
pipeline table), and a dispatch acts at the edges given in the specification
(Dispatch).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - ring write to a counter (``accepts``, ``holds``, ``throttle_cycles``,
       ``mismatch``) at the edge where traffic increments it
     - the write wins and that increment is lost
   * - ring read of any register at the edge where traffic updates it
       (counters, ``occupancy``, ``balance``, error counts)
     - the read returns the value before that edge's update
   * - history read of the entry that is being written
     - the read returns the new word
   * - ``enable`` write and a push
     - a push registered at *p* >= *w* takes the new mask, for its request
       frame and its model update. A push registered before *w* keeps the old
       mask. A disable that lands at *p* + 1, where the push is applied,
       leaves the link empty, and the request bit already sent stays sent.
       An enable that lands at *p* + 1 starts the link after that push.
   * - ``enable`` write and a refill
     - a disable cancels a refill in flight and its load
   * - ``enable`` write and a dispatch acting on that link at *w*
     - the enable or disable wins and the dispatch is ignored for that link
   * - ``readout`` write
     - stored at *w* only when the link is disabled in the cycle before *w*,
       and ignored for an enabled link
   * - ``margin`` write during traffic
     - the flags use the new threshold from edge *w* + 2 and a decision from
       edge *w* + 3
   * - ``persist`` write during traffic
     - dispatches acting from edge *w* + 2 use the new value
   * - ``rtt`` write of a new value during traffic
     - every link restarts at edge *w* + 2. It clears its done balance,
       persistence, blanking and pending drained periods with their
       overflow, disarms the balance and skips its next 17 dispatches. A
       dispatch acting at *w* + 2 is ignored but for the unconfirmed state.
       A not-busy frame confirms the link, and a busy frame after an
       overflow leaves it unconfirmed, with the flag set from *w* + 3. The
       balance is then armed again as after a frame gap (`Busy-return
       frames`_)
   * - push and drain of one link at the same edge
     - both take place. A push that enters the head register takes the time
       ``now`` + readout of the cycle before that edge, which is its own time
       unless a stale kill has left ``tail`` later
   * - push and phantom at the same edge
     - a phantom is added only to a link that is empty and gets no push at
       that edge
   * - push and forced drain
     - a forced drain, which only a stale kill sets, waits while a push is
       applied to the link
   * - push and stale kill at the same edge
     - the pushed event is never marked, since the kill counts events held
       before that edge, less a drain at that edge
   * - push and done kill at the same edge
     - the push is applied and no done kill is taken at that edge. The
       link's next dispatch tries again.
   * - time drain and done kill at the same edge
     - the head drains by its time and no done kill is taken at that edge.
       The link's next dispatch tries again.
   * - forced drain and done kill
     - no done kill is taken while forced drains are pending
   * - correction and a refill in flight
     - forced drains take the head one per cycle and wait while the head
       register is empty and a refill is in flight. An empty head with no
       refill in flight skips the oldest stored event. A done kill waits
       for a later dispatch while the head register, or with two or more
       events held the next register, is empty.
   * - drain of the head, or a forced drain's skip, while the next register
       is empty and later events wait in the SRAM
     - a refill loaded at that edge takes the earlier of its time and the
       bound ``now`` + readout of the cycle before the edge. Otherwise the
       head register keeps that bound for the next event, and the refill
       that loads it later takes the earlier of its time and the bound
       (specification, Head and next registers).
   * - period close and dispatch at the same edge
     - the dispatch uses the history before that close. A drained period
       that reaches entry *r* at that edge is taken by the next dispatch. It
       never overflows the pending count, since the dispatch at that edge
       takes the periods pending before it. The busy bit recorded at that
       close counts a phantom added there.
   * - two dispatch pulses in consecutive cycles
     - cannot occur while ``rx_fclk`` runs at the ``core_clk`` frequency,
       since pulses come at least three cycles apart (*Dispatch* in the
       specification). The bank would act on the second one edge later than
       usual, which no test can reach, so mutant 91 of the sign-off's draw
       survives (*Surviving mutants and their tests*)
   * - frame gap and an ``enable`` write or a new ``rtt`` landing at the
       same edge
     - the write acts as without the gap, so a link started at that edge is
       armed and a new round trip restarts every link
   * - frame gap from a word without a frame at the edge where a link takes
       a frame
     - the link takes the frame's busy check, balance step and any done
       kill. Its persistence count is then cleared, and its balance is
       disarmed unless the new balance is -2 or below. An agreed idle frame,
       or a dispatch that would arm the balance, still clears or keeps the
       balance as given under `Busy-return frames`_ and leaves it disarmed.
   * - two links of a pair that need a refill in the same cycle
     - one read when they need the same slot, otherwise the even link first
   * - refills of several pairs in one cycle
     - port 1 serves the lowest pair, port 0 the highest pair in a cycle
       without a write
   * - refill of the slot of the last registered push
     - links of pairs 1 to 3 load the held time at the next edge, and links 0
       and 1 read the SRAM. Port 1 never reads the word that port 0 writes.
   * - accept in the first cycle with ``acc_ready`` high after core reset
     - taken and issued like any other accept once every enabled link is
       confirmed
   * - accept offered while core reset is asserted
     - not taken (``acc_ready`` is low); a word taken before the reset was
       asserted and not yet issued is discarded by the reset
   * - ring access while the core is in reset
     - refused with status 0x01 and data 0, with no effect, as given under
       `Resets at the ports`_
   * - ring reset while an access is pending
     - its core part either completes entirely or has no effect, and no reply
       is sent
   * - request bytes while an access is pending or its reply is being sent
     - dropped
   * - busy-return frames during an rx or core reset
     - dropped
   * - error counts and a core reset
     - kept, and the registers read 0 until the next FIFO word
   * - two ring accesses
     - never overlap, so they act in the order of their requests

The order is free in every other case, and no port shows it.

The 48-link block
=================

``rrs48`` has the ports, pin order, frames, timing and rules of ``rrs``. Only
the items below change with the link count.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``rrs`` (40 links)
     - ``rrs48`` (48 links)
   * - ``id`` (0x0000)
     - 0x5252_0028
     - 0x5252_0030
   * - busy-return lanes 10 and 11
     - captured, links 40 to 47 ignored
     - links 40 to 47, all 96 bits of a frame in use
   * - request lanes 10 and 11
     - low
     - links 40 to 47
   * - bank windows
     - 0x0100 to 0x023F (banks 0 to 4)
     - 0x0100 to 0x027F (banks 0 to 5)
   * - mismatch counters
     - 0x0400 to 0x0427
     - 0x0400 to 0x042F
   * - addresses answered with status 0x02
     - every other address, among them 0x0240 to 0x027F and 0x0428 to
       0x042F
     - every address outside 0x0000 to 0x0003, 0x0010 to 0x0012, 0x0020 to
       0x0022, 0x0024, 0x0100 to 0x027F, 0x0400 to 0x042F and 0x1000 to
       0x13FF

Bank 5 holds links 40 to 47 with the offsets of every other bank, so link
``l`` has its ``readout`` at 0x0108 + 0x40 ``b`` + ``i`` and its
``occupancy`` at 0x0110 + 0x40 ``b`` + ``i``, with ``b`` from 0 to 5. The
register ring passes one more bank node, so an access takes one or two
``core_clk`` cycles longer inside the core. The first reply byte still follows
the seventh request byte within 16 ``ring_clk`` cycles.

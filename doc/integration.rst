==================================
Florissant-RRS integration notes
==================================

Florissant-RRS (``rrs``) is handed to the chip as one flat sky130hd hard
block with an L-shaped outline. The link transceiver sits in the notch at its
northeast corner, with the busy-return lanes on the notch's north-facing edge
and the request lanes on its east-facing edge.

Every figure in these notes comes from the routed database and the hand-off
views of release 1.1, commit 9f33591, as built by its release run
(``make signoff SIGNOFF_FLAGS=--release``, run record *Release 1.1*), unless
it names release 1.0.1. We measured them with the project's own scripts,
the ones behind ``make check-lanes``, ``make port-clocks``, ``make pin-table`` and
``make check-handoff``, so the same targets give the figures of a later
database. The hand-off views are extracted as the sign-off extracts, and
their slacks equal the sign-off's (see `Hand-off views`_). The sign-off
verdict is stated in the README.

Outline and pins
================

The die is a box of 2,349.22 x 2,186.88 um less the
notch, a box of 939.78 x 766.54 um at the northeast corner (40.0 % of the
width and 35.1 % of the height). The L, counterclockwise from the origin, in um:

.. list-table::
   :header-rows: 1

   * - corner
     - x
     - y
   * - 0
     - 0.00
     - 0.00
   * - 1
     - 2,349.22
     - 0.00
   * - 2
     - 2,349.22
     - 1,420.34
   * - 3
     - 1,409.44
     - 1,420.34
   * - 4
     - 1,409.44
     - 2,186.88
   * - 5
     - 0.00
     - 2,186.88

The notch is kept for the transceiver. The block places no cell, wire or
strap there, and its abstract obstructs only the L. The fill step's metal
fill is taken out of the notch again, so the GDS holds no shape there.

Signal pins sit on four edges. Each pin is a 2 um stub of 0.28 um (met2) or
0.30 um (met3) at the die edge. Every pin with its layer, position and place
in the pin order is listed in *Block pins*, which ``make pin-table`` generates
from the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 24 22 10 44

   * - edge
     - pins
     - layer
     - place (um)
   * - west
     - accept port
     - met3
     - y 1,510.35 to 1,640.35 at a 5 um pitch
   * - south
     - ``ring_clk``, ring port, resets, scan
     - met2
     - x 773.22 to 983.22 at a 5 um pitch
   * - south
     - ``core_clk``
     - met2
     - x 1,114.58, the x of the logic's centroid
   * - notch, north-facing
     - ``rx_data``, ``rx_fclk``, ``rx_frame``
     - met2
     - x 1,429.44 to 1,533.44 at an 8 um pitch
   * - notch, east-facing
     - ``tx_data``, ``tx_fclk``, ``tx_frame``
     - met3
     - y 1,440.34 to 1,544.34 at an 8 um pitch

Both lane groups follow the transceiver's lane order (*Florissant-RRS
specification*, Frames and lane order). Lane 0 is nearest the inside corner
of the notch, 20 um from it, and the forwarded clock and the frame lane sit
between lanes 5 and 6.

Layers
------

Signals route on met1 to met4 inside the block. The grid uses met1 rails,
met4 straps (1.6 um wide, 27.14 um pitch) and met5 straps (1.6 um wide,
27.2 um pitch). The abstract obstructs the whole L on nwell, pwell, li1 and
met1 to met5, so the chip routes around the block and reaches it only at its
pins. The notch has no obstruction on any layer.

Supplies
========

The block has two supply pins, ``VDD`` and ``VSS``. Each is a set of
horizontal met5 straps across the L, 1.6 um wide at a pitch of 27.2 um:

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - y of the strap centres (um)
   * - ``VDD``
     - 79
     - 38.08 to 2,159.68
   * - ``VSS``
     - 80
     - 24.48 to 2,173.28

The straps of the north arm end at the notch. The chip's met5 grid connects
to these straps.

The SRAM macros have their own supply pins, ``vccd1`` and ``vssd1``. Inside
the block they are joined to ``VDD`` and ``VSS``, and the met5 straps cross
each SRAM's met4 supply pins, so the chip sees no separate SRAM supply.

The specification allows 3 % of static IR drop per rail, shared between the
block and the chip above it, because the drops add. The sign-off measures
the block's own drop: 0.033 % on ``VDD`` and 0.037 % on ``VSS`` in the
release run, an estimate since it counts 3 mW for each SRAM.

The sign-off's power check in the release run read 62.04 mW for the block on
the sustained workload at tt: 26.57 mW in the SRAMs, 9.55 mW in registers,
15.93 mW in the clock network and 9.99 mW in logic, against 85.36, 45.31,
18.31, 12.83 and 8.91 mW on release 1.1. Since release 1.2 an SRAM port
draws clock power only in the cycles in which it is selected, and most
registers only when they load, so the block's power follows its traffic: a
block with no accepts and no frames draws less, one at the sustained rate
with every link busy about this much. These are estimates, because the SRAM
views are typical only.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 36 38

   * - clock
     - frequency
     - source
     - inside the block
   * - ``core_clk``
     - 80.16 MHz
     - chip clock cleaner, south pin
     - queue, admission, banks, SRAMs, reconciliation, transmitter,
       history, core ring
   * - ``rx_fclk``
     - 80.16 MHz, any phase
     - forwarded by the transceiver with the busy-return lanes
     - 26 capture flops, deframer, error counters, FIFO write side
   * - ``tx_fclk``
     - ``core_clk`` inverted
     - generated inside and forwarded with the request lanes
     - nothing, it is an output
   * - ``ring_clk``
     - 20 MHz
     - chip, south pin, asynchronous
     - ring byte port and the ring side of its handshake

``rx_fclk`` and ``ring_clk`` are asynchronous to ``core_clk``. The
transceiver samples the request lanes on the rising edge of ``tx_fclk``.

Insertion delay
---------------

The chip's tree must balance its own ``core_clk`` sinks against the block's
insertion delay. ``make port-clocks`` measures it from the clock pin to every
sink, SRAM clock pins included, with 5 % OCV. Early is the earliest arrival
under early derates, late the latest under late derates, and mean the mean of
the late arrivals.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - slow, early to late
     - slow, mean
     - fast, early to late
     - fast, mean
   * - ``core_clk``
     - 9,237
     - 2.587 to 3.175 ns
     - 3.063 ns
     - 0.970 to 1.185 ns
     - 1.137 ns
   * - ``rx_fclk``
     - 617
     - 1.800 to 2.326 ns
     - 2.247 ns
     - 0.607 to 0.838 ns
     - 0.794 ns
   * - ``ring_clk``
     - 118
     - 0.805 to 0.896 ns
     - 0.894 ns
     - 0.327 to 0.366 ns
     - 0.365 ns

Release 1.2 gates most of the block's registers and every SRAM clock pin.
The tap still sits at the centroid of the clock sinks. Every gate of
registers drives at most eight registers itself as the last stage of the
tree, and each SRAM clock pin is driven by its port's gate at the pin
(*Florissant-RRS specification*, Power and clock gating). Over every
``core_clk`` sink, SRAM clock pins behind their gates and request launch
flops included, ``make check-clock-tree`` read an insertion of 3.175 ns
against the specification's 3.5 ns and a skew of 0.480 ns against its
0.6 ns, at the slow corner with OCV, in the release run. Release 1.1 read
3.280 and 0.458 ns.

The 26 ``rx_fclk`` capture flops take 1.800 to 2.202 ns at the slow corner
and 0.607 to 0.782 ns at the fast one (*Lane report*).
``rx_fclk`` is balanced against its own lanes inside the block, not against
the chip's tree, so the chip routes it from the transceiver like a lane.

Request launch
--------------

Every request lane and ``tx_frame`` leaves a rising-edge ``core_clk`` flop
through a ``clkbuf_2`` port buffer. ``tx_fclk`` leaves the same leaf buffer
(``tx_launch_leaf``) through an inverter (``clkinv_2``), an integrated clock
gate (``dlclkp_2``), a delay stage (``clkdlybuf4s18_1`` and ``clkbuf_1``),
which stands in for the flops' clock-to-Q, and a ``clkbuf_2`` port buffer of
the same cell as the lanes. Each cell on that path has rise and fall delays
within a few ps of each other, so ``tx_fclk`` keeps the duty cycle that
``core_clk`` has at the leaf. The cells sit in one cluster at the request
pins, one row per pin (*Florissant-RRS specification*, Request launch).

The leaf hangs on a branch of fixed cells from the output of
``core_clk_tap_buf``: a ``clkbuf_16`` beside the tap, the wire to the notch
corner, a ``clkbuf_2`` and four ``buf_4``. The trunk, the tap buffer and
the branch head give the rising ``core_clk`` edge more delay than the falling
one, and the four ``buf_4``, set once the tree stands, take that back. The branch is the same on every build, and
the whole path from the ``core_clk`` pin to the leaf is common to the lanes
and ``tx_fclk``.

The gate's enable is the core reset synchronizer's output, in both modes.
Its latch takes the enable only while ``core_clk`` is high, so ``tx_fclk``
is low in reset, starts with a whole high phase after the release and ends
the high phase under way at an assertion (*Florissant-RRS interface*,
Request frames). The cell's own setup and hold checks time the enable in
both modes.

The duty distortion is the delay from the falling edge of ``core_clk`` at
its pin to the rising edge of ``tx_fclk`` at its pin, less the delay from
the rising edge to the falling edge. A positive figure shortens the high
phase of ``tx_fclk`` against that of ``core_clk``. ``make tx-duty`` and the
lane report give it cell by cell from late arrivals. ``make sim-release``
runs the routed netlist without derates through 33 releases and assertions
of the core reset and reads the steady high phase of ``tx_fclk`` against
half a period, 6.2375 ns. In the release run:

.. list-table::
   :header-rows: 1

   * - corner
     - duty distortion
     - steady high phase of ``tx_fclk``, timed simulation
   * - slow
     - -0.027 ns
     - 6.263 ns
   * - typical
     - +0.002 ns
     - not simulated
   * - fast
     - +0.015 ns
     - 6.222 ns

Release 1.1 read -0.024, +0.001 and +0.016 ns, and release 1.0.1, with its
former gate and a leaf on the tree builder's own branch, +0.105, +0.103 and
+0.104 ns (*Duty cycle of the forwarded clock*).

Resets
======

The block has one active-low reset for each clock: ``core_rst_n``,
``rx_rst_n`` and ``ring_rst_n``. Each is asserted asynchronously and released
inside the block at the second rising edge of its own clock after the pin
rises (the third when the synchronizer resolves late).

Every reset must stay low for at least 200 ns, with all three clocks running
at their own frequencies, and the same holds at power-up. The clocks must run
because the crossings are cleared synchronously. The frame FIFO needs about
90 ns of it. The ring handshake sets no minimum, because its two sides clear
each other through a four-phase handshake of their own, and no access is
repeated whatever the length of a reset. One length covers every reset and
every combination of them (*Florissant-RRS specification*, Resets).

A reset of one domain alone shows the following at the ports
(*Florissant-RRS interface*, Resets at the ports):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``core_rst_n``
     - ``acc_ready`` low, ``throttle`` high, and ``tx_data`` and
       ``tx_frame`` low from the falling edge of the pin. ``tx_fclk`` ends
       the high phase under way and stays low until the falling edge of
       ``core_clk`` before ``acc_ready`` rises. ``acc_ready`` rises and
       ``throttle`` falls at the third or fourth rising edge of
       ``core_clk`` after the pin rises. Every register returns to its reset
       value, and no link is enabled afterwards. The history entries keep
       their contents, and the error counts survive, reading 0 until the
       first FIFO word after the release. Frames in the FIFO are dropped. A
       ring request whose last byte is taken while the ring side sees the
       core side's clear is refused with status 0x01, and so is an access
       pending when the ring side first sees it, unless its normal reply came
       first. After a reset of at least 200 ns, a request whose last byte is
       taken from the seventh ``ring_clk`` edge after the pin rises is
       served.
   * - ``rx_rst_n``
     - No busy-return frame received after the falling edge is dispatched,
       and frames still in the FIFO are dropped. The deframer unlocks, the
       error counts return to 0, and dispatching resumes with the first
       complete frame after the release. Accepts, requests and the ring are
       not affected.
   * - ``ring_rst_n``
     - ``ring_out_valid`` low and the byte port cleared from the falling
       edge of the pin. A partly received request is discarded and a pending
       access gets no reply. Its core part either completes entirely or has
       no effect, and it is never repeated. The first byte of a new request
       is taken from the third or fourth ``ring_clk`` edge after the pin
       rises, and that request is served.

A link that is enabled after a core reset holds every accept until a
busy-return frame reports it idle, so the chip must run busy-return frames
once it enables links.

Constraints
===========

The block has two modes, and the chip should time it with the hand-off SDC of
each, ``rrs_func.sdc`` and ``rrs_shift.sdc`` in the views that ``make
handoff`` writes. They are the project's mode constraints written out flat,
with propagated clocks.

- Functional mode runs every clock at its own frequency with ``scan_en`` held
  low by case analysis.
- Shift mode runs every clock at 20 MHz with ``scan_en`` high, and each
  synchronized reset is then taken straight from its pin. The gate of
  ``tx_fclk`` alone keeps the synchronizer's output in shift.

Both modes carry 0.35 ns of setup and 50 ps of hold uncertainty, 5 % OCV on
cells and nets, and a further 10 % on the SRAMs, which have a typical view
only. Port budgets count from the mean arrival of the port's clock at its
registers:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ports
     - budget
   * - ``acc_valid``, ``acc_data``
     - input delay 5.6 ns
   * - ``acc_ready``, ``throttle``
     - output delay 6.2 ns
   * - ring port
     - 20 ns in and out
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 20 % of the period of the chain's clock
   * - resets
     - one ``core_clk`` period, no hold relation

Every input is driven by a ``sky130_fd_sc_hd__buf_4`` in the constraints and
every port is loaded with 10 fF.

The block's Liberty views are timing models of the functional constraints,
without the driving cells, one for each corner. They leave out the exceptions
with ``-through`` or ``-to``, which can make them too tight. The lane windows
rest on the generated clock and on arrivals at the pins, so we judge the lanes
with the netlist and SPEF, as the lane report does.

Lane windows
============

Busy-return lanes
-----------------

The busy-return lanes are constrained against ``rx_fclk`` on both edges. An
input delay of 4.6375 ns (late) and 1.6 ns (early) from each edge places the
data valid from 1.6 ns before to 1.6 ns after every edge at the pins, the
window of the specification. The lane report compares each lane's
pin-to-flop data delay with the ``rx_fclk`` insertion to the same flop:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - slow
     - fast
   * - data delay less clock insertion, 26 capture flops
     - within 0.3 ns
     - -0.058 to +0.207 ns
     - -0.052 to +0.143 ns
   * - ``rx_fclk`` spread over the 26 capture flops
     - 0.3 ns
     - 0.242 ns
     - 0.134 ns

Request lanes
-------------

``tx_fclk`` is a generated clock on its own output port, ``core_clk``
inverted, sourced at the input of the launch inverter on the lanes' leaf
net. The request lanes have an output delay of -0.4 ns (late) and 0.4 ns
(early) against the falling edge of ``tx_fclk``, and a multicycle of 0 for
setup and -1 for hold, so that both checks fall on the edge that the lanes
leave with. This states the specification's window at the pins for a
``tx_fclk`` whose high phase is exactly half a period: every lane switches
within 0.4 ns of half a period before ``tx_fclk`` rises. The testbench
asserts that the lanes change only at falling edges of ``tx_fclk``.

With the 0.35 ns setup and 0.05 ns hold uncertainty of every clock, a lane
must switch between 0.35 ns before and 0.05 ns after the falling edge of
``tx_fclk``. That band is centred 0.15 ns early because the setup
uncertainty exceeds the hold uncertainty by 0.3 ns, so we placed the lanes
against its late end, with at least 0.02 ns of setup slack at every corner,
where they come nearest the centre of the pin window. The lane report
measures each lane's offset from half a period before ``tx_fclk`` rises,
without uncertainty, and fails one beyond 0.30 ns at any corner. The
sign-off gives the slack against the constrained window. In the release
run:

.. list-table::
   :header-rows: 1

   * - corner
     - offset from half a period before ``tx_fclk`` rises, limit ±0.30 ns
     - setup slack
     - hold slack
   * - slow
     - -0.232 to +0.030 ns
     - +0.042 ns
     - +0.094 ns
   * - typical
     - -0.153 to -0.024 ns
     - +0.073 ns
     - +0.197 ns
   * - fast
     - -0.119 to -0.035 ns
     - +0.071 ns
     - +0.246 ns

The timer credits the clock path above the launch leaf, which the lanes and
``tx_fclk`` share. A timer that gives no reconvergence credit between
``core_clk`` and the generated ``tx_fclk`` reads the lanes that much worse.

The lane report takes ``core_clk`` at half its period high. A high phase of
``core_clk`` at the block's pin that is longer than half a period moves
every lane earlier against the rising edge of ``tx_fclk`` by the same
amount, and a shorter one moves them later. The room between the earliest
lane and -0.4 ns is therefore the most that the high phase may be longer,
and the room between the latest lane and +0.4 ns the most that it may be
shorter. Taken over the three corners, the chip must keep the high phase of
``core_clk`` at the block's pin at most 0.171 ns longer and at most
0.367 ns shorter than half a period. The lane limit of 0.30 ns
keeps each of these at 0.1 ns or more on every build.

Scan
====

Scan uses mux-D flops in ten chains, each within one clock, with the
falling-edge flops at the head of their chain. Synchronizer flops stay out of
the chains. ``scan_in[k]`` and ``scan_out[k]`` are chain *k*. The lengths
below are traced from the hand-off netlist by ``sim/scan_chains.py``. In the
same run, ``make sim-scan`` shifted through all ten chains of that netlist
with no wrong and no unknown bit.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 6
     - ``core_clk``
     - 1,151
   * - 7
     - ``core_clk``
     - 1,150
   * - 8
     - ``rx_fclk``
     - 607
   * - 9
     - ``ring_clk``
     - 110

That makes 9,924 scan flops. ``scan_en`` must be held low in functional
mode. It also drives the test enable of every clock gate, so a high
``scan_en`` opens all of them.

Lane routing to the transceiver
===============================

The lanes of each group leave the block at an 8 um pitch with their clock
in the middle of the group. We route each lane and its clock from the
transceiver on the same layers, with matched lengths and equal loads, so that
the chip adds no skew between a lane and its clock at either end.

The busy-return window of the specification must hold at the block's pins.
Behind it the block keeps some slack, which the chip may spend on
lane-to-clock mismatch without relying on it (``make port-clocks``):

.. list-table::
   :header-rows: 1

   * - corner
     - lane later than ``rx_fclk`` (setup slack)
     - lane earlier than ``rx_fclk`` (hold slack)
   * - slow
     - 0.420 ns
     - 1.467 ns
   * - fast
     - 0.979 ns
     - 1.516 ns

The request lanes leave the chip's routing a small budget, set by the
lanes' least setup and hold slack over the three corners (`Request
lanes`_). A lane may arrive at the transceiver up to 41 ps (8 fF) later
than ``tx_fclk``, or up to 95 ps (18 fF) earlier. The load in
parentheses is the same budget as extra load at the block's pin, on the lane
for the first figure and on ``tx_fclk`` for the second. The lanes and
``tx_fclk`` are timed with 10 fF each, and the port buffer (``clkbuf_2``)
slows by 5.2 ps per fF at the slow corner and 2.0 ps per fF at the fast
corner (10 fF more on ``tx_data[11]`` took 52 and 20 ps of its setup slack on
the build of 87b256f). ``tx_fclk`` leaves through the same cell, so an equal
load on a lane and on ``tx_fclk`` costs nothing.

The mismatch and the ``core_clk`` duty error add at the transceiver. A lane
that arrives later than ``tx_fclk`` takes the same room in the pin window as
a shorter high phase of ``core_clk``, and one that arrives earlier the same
room as a longer one. The chip must therefore keep the sum of both within
0.367 ns with the lane late and 0.171 ns with it early.

Hand-off views
==============

``make handoff`` writes the views into ``build/views``. The SPEF of each
corner is OpenROAD's extraction of the final DEF with the max, nominal and
min rules and the kit's nominal cut resistances, the extraction that the
sign-off times. The Liberty of each corner is a timing model written from
that SPEF, and the SDC of each mode is the project's constraints written out
flat with the slow corner's wires. ``make check-handoff`` reads each one back
and fails on any mismatch, warning or error of the tool that reads it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - read back with
   * - LEF
     - openroad with the kit's technology LEF: class BLOCK, size equal to the
       DEF's die area, every pin with a shape on met1 to met4 (supplies on
       met5), obstructions over the L alone, none over the notch
   * - Liberty, ss, tt, ff
     - openroad: cell ``rrs`` with exactly the LEF's signal pins
   * - netlist
     - sta, linked against the kit's Liberty of each corner and the SRAM
       views with no black box. Fill and tap cells, which have no Liberty
       view, are left out of it.
   * - SPEF, each corner
     - sta, onto that netlist: every net with a load annotated
   * - SDC, each mode
     - sta, onto that netlist with each corner's SPEF: no unknown object,
       the four clocks present, the setup and hold checks of the
       ``tx_fclk`` gate's enable present, no negative slack, and every path
       group within 1.5 ps of the project's own constraints on the same
       netlist and SPEF, or up to 50 ps worse
   * - GDS
     - KLayout: top cell ``rrs`` alone, no empty cell, bounding box equal to
       the DEF's die area, a label for every pin, nothing inside the notch

The views time as the sign-off does. Worst slack over all path groups, in
ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views
     - setup, sign-off
     - hold, views
     - hold, sign-off
   * - functional, ss
     - +0.041
     - +0.041
     - +0.095
     - +0.095
   * - functional, tt
     - +0.073
     - +0.073
     - +0.198
     - +0.198
   * - functional, ff
     - +0.071
     - +0.071
     - +0.134
     - +0.139
   * - shift, ss
     - +12.597
     - +12.597
     - +0.579
     - +0.579
   * - shift, tt
     - +13.513
     - +13.511
     - +0.249
     - +0.256
   * - shift, ff
     - +13.928
     - +13.924
     - +0.134
     - +0.139

The views' figures are ``make check-handoff``'s timing of the hand-off
netlist, SPEF and SDC in OpenSTA, and the sign-off's are from its own
session on the routed layout. At ff, and in shift at tt, the hold of the
accept input into the queue's port register (``u_queue.port_data``) reads 5
and 7 ps less in the views. Port budgets count from the mean clock arrival at the registers,
which the hand-off SDC fixes at the slow corner's reference register, while
the sign-off picks the reference at each corner. Release 1.0 had written its views with the router's own extraction,
9.5 % heavier in capacitance, and they read a bank path 0.055 ns short that
the sign-off met (*Hand-off views and sign-off extraction*).

The worst functional slacks are the request lanes (`Request lanes`_).

Open items
==========

- The chip must keep the high phase of ``core_clk`` at the block's pin at
  most 0.168 ns longer and 0.370 ns shorter than half a
  period, less any mismatch between a lane and ``tx_fclk`` (`Lane routing to
  the transceiver`_). No run models a duty error at the pin.
- The block's duty distortion rests on the trim cells of the launch
  branch taking back what the trunk, the tap buffer and the branch wire add
  to the rising edge. A change of either moves it, and only the lane report of each build
  shows by how much.
- A core reset assertion that reaches the ``tx_fclk`` gate within its
  latch's setup and hold window can leave the latch metastable and cut the
  last high phase short. The timed release simulation does not model
  metastability.
- The SRAM views are typical only. Every timing figure that includes an SRAM
  path rests on them with a 10 % derate and is an estimate.

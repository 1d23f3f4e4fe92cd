==================================
Florissant-RRS integration notes
==================================

Florissant-RRS (``rrs``) is handed to the chip as one flat sky130hd hard
block with an L-shaped outline. The link transceiver sits in the notch at its
northeast corner, with the busy-return lanes on the notch's north-facing edge
and the request lanes on its east-facing edge.

Unless a figure names another run, it comes from the routed database of
commit af04d25 (built 2026-12-25 22:24 UTC), which is not signed off. The
make target that measured it is given with it, so that the same command
gives the figure of a later database. Figures of the final sign-off run are
those of commit 212d16f.

Outline and pins
================

The die is a box of 2,349.22 x 2,186.88 um less the notch, a box of
939.78 x 766.54 um at the northeast corner (40.0 % of the width and 35.1 % of
the height). The L, counterclockwise from the origin, in um:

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

The notch is kept free for the transceiver. The block places no cell there,
and its abstract obstructs only the L. The metal fill of the af04d25 GDS does
enter the notch, as noted under `Open items`_.

Signal pins sit on four edges. Each pin is a 2 um stub of 0.28 um (met2) or
0.30 um (met3) at the die edge. Every pin with its layer, position and place
in the pin order is listed in *Block pins*, generated from the final DEF by
``make pin-table``.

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
     - ``rx_data``, ``rx_frame``, ``rx_fclk``
     - met2
     - x 1,429.44 to 1,533.44 at an 8 um pitch
   * - notch, east-facing
     - ``tx_data``, ``tx_frame``, ``tx_fclk``
     - met3
     - y 1,440.34 to 1,544.34 at an 8 um pitch

Both lane groups follow the transceiver's lane order of the specification
(*Florissant-RRS specification*, Frames and lane order). Lane 0 is nearest
the inside corner of the notch, 20 um from it, and the forwarded clock and
the frame lane sit between lanes 5 and 6.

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
block and the chip above it, because the drops add. The block took 0.037 %
at the final sign-off (commit 212d16f). That figure is an estimate, since it
counts 3 mW for each SRAM. The chip is left 2.96 % of the supply. The same
run gave 84.4 mW on the sustained workload.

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
insertion delay, which is measured from the clock pin to every sink (SRAM
clock pins included) with 5 % OCV, by ``make port-clocks`` on the af04d25
database. Early is the earliest arrival under early derates, late the latest
under late derates, and mean the mean of the late arrivals.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - slow, early to late
     - slow, mean
     - fast, early to late
     - fast, mean
   * - ``core_clk``
     - 9,242
     - 2.814 to 3.369 ns
     - 3.281 ns
     - 1.011 to 1.227 ns
     - 1.186 ns
   * - ``rx_fclk``
     - 617
     - 2.154 to 2.611 ns
     - 2.548 ns
     - 0.706 to 0.925 ns
     - 0.908 ns
   * - ``ring_clk``
     - 115
     - 0.799 to 0.892 ns
     - 0.887 ns
     - 0.308 to 0.344 ns
     - 0.342 ns

The 26 ``rx_fclk`` capture flops take 2.154 to 2.451 ns at the slow corner
and 0.706 to 0.878 ns at the fast one. ``rx_fclk`` is balanced against its
own lanes inside the block, not against the chip's tree, so the chip routes
it from the transceiver like a lane.

``tx_fclk`` rises at its pin 4.192 to 4.648 ns after the falling edge of
``core_clk`` at the ``core_clk`` pin at the slow corner, 2.255 to 2.500 ns at
the typical corner and 1.497 to 1.662 ns at the fast corner, from early to
late (*Lane report*, ``make check-lanes``). It is launched by two toggle
flops into an XOR on the same leaf buffer as the lane flops, so the lanes
track it over corners.

Resets
======

The block has one active-low reset for each clock: ``core_rst_n``,
``rx_rst_n`` and ``ring_rst_n``. Each is asserted asynchronously and released
inside the block at the second rising edge of its own clock after the pin
rises (the third when the synchronizer resolves late).

Every reset must stay low for at least 200 ns, with all three clocks running
at their own frequencies, and the same holds at power-up. The clocks must run
because the crossings are cleared synchronously. The frame FIFO needs about
90 ns of it. The ring handshake needs no minimum, because its two sides clear
each other through a handshake of their own. One length covers every reset
and every combination of them (*Florissant-RRS specification*, Resets).

A reset of one domain alone does the following (*Florissant-RRS interface*,
Resets at the ports):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``core_rst_n``
     - ``acc_ready`` low, ``throttle`` high, and ``tx_data``, ``tx_frame``
       and ``tx_fclk`` low from the falling edge of the pin. ``acc_ready``
       rises and ``throttle`` falls at the third or fourth rising edge of
       ``core_clk`` after the pin rises. Every model, queue, counter and
       setting returns to its default, and no link is enabled afterwards.
       The frame FIFO is flushed. The history SRAMs and the error counts keep
       their contents. A ring request taken while the ring side sees the
       reset is refused with status 0x01. After a reset of the minimum
       length, a request whose last byte is taken from the seventh
       ``ring_clk`` edge after the pin rises is served.
   * - ``rx_rst_n``
     - No busy-return frame received after the falling edge is dispatched,
       and frames still in the FIFO are dropped. The deframer unlocks, the
       error counts return to 0, and dispatching resumes with the first
       complete frame after the release. Accepts, requests and the ring are
       not affected.
   * - ``ring_rst_n``
     - ``ring_out_valid`` low and the byte port cleared. A partly received
       request is discarded and a pending access gets no reply. Its core part
       either completes entirely or has no effect. No access is repeated,
       whatever the length of the reset.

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
  synchronized reset is then taken straight from its pin.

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

Lane windows
------------

The busy-return lanes are constrained against ``rx_fclk`` on both edges. An
input delay of 4.6375 ns (late) and 1.6 ns (early) from each edge places the
data valid from 1.6 ns before to 1.6 ns after every edge at the pins.

``tx_fclk`` is a generated clock on its own output port, ``core_clk`` divided
by one and inverted. The request lanes have an output delay of -0.4 ns (late)
and 0.4 ns (early) against the falling edge of ``tx_fclk``, and a multicycle
of 0 for setup and -1 for hold, so that both checks fall on the edge that the
lanes leave with. This states that every lane switches within 0.4 ns of half
a period before ``tx_fclk`` rises. ``tx_fclk`` itself only has to leave
within its core cycle.

The block's Liberty views are timing models of the functional constraints,
without the driving cells, one for each corner. They leave out the exceptions
with ``-through`` or ``-to``, which can make them too tight. The lane windows
rest on the generated clock and on arrivals at the pins, so we judge the lanes
with the netlist and SPEF, as the lane report does.

Scan
====

Scan uses mux-D flops in ten chains, each within one clock, with the
falling-edge flops at the head of their chain. Synchronizer flops stay out of
the chains. ``scan_in[k]`` and ``scan_out[k]`` are chain *k*. The lengths
below are traced from the hand-off netlist of the af04d25 database by
``sim/scan_chains.py``, and ``make sim-scan`` shifts through every chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 6
     - ``core_clk``
     - 1,152
   * - 7
     - ``core_clk``
     - 1,150
   * - 8
     - ``rx_fclk``
     - 607
   * - 9
     - ``ring_clk``
     - 109

That makes 9,930 scan flops. ``scan_en`` must be held low in functional
mode. It also drives the test enable of every clock gate, so a high
``scan_en`` opens all of them.

Lane routing to the transceiver
===============================

The lanes of each group leave the block at an 8 um pitch with their clock
in the middle of the group. We route each lane and its clock from the
transceiver on the same layers, with matched lengths and equal loads, so that
the chip adds no skew between a lane and its clock at either end.

The busy-return window of the specification must hold at the block's pins.
Behind it the block keeps some slack, which the chip may spend on lane-to-clock
mismatch without relying on it (``make port-clocks``, af04d25 database):

.. list-table::
   :header-rows: 1

   * - corner
     - lane later than ``rx_fclk`` (setup slack)
     - lane earlier than ``rx_fclk`` (hold slack)
   * - slow
     - 0.380 ns
     - 1.475 ns
   * - fast
     - 0.965 ns
     - 1.522 ns

The request lanes meet the window at the block's pins with little to spare at
the slow corner. Any mismatch between a lane's route and the route of
``tx_fclk`` adds to the offset that the transceiver sees. The least margin in
the lane report of the af04d25 database is 0.046 ns at the slow corner
(``tx_data[4]``, falling) and 0.305 ns at the fast corner. The lanes and
``tx_fclk`` are timed with 10 fF each, and a heavier load slows them alike
only when it is equal on every route.

.. list-table::
   :header-rows: 1

   * - figure (af04d25 database)
     - slow
     - fast
   * - busy-return data delay less clock insertion, limit 0.3 ns
     - +0.084 to +0.192 ns
     - -0.025 to +0.128 ns
   * - ``rx_fclk`` spread over the 26 capture flops, limit 0.3 ns
     - 0.104 ns
     - 0.106 ns
   * - request lanes, offset from half a period before ``tx_fclk`` rises,
       limit 0.4 ns either way
     - -0.208 to +0.354 ns
     - -0.081 to +0.095 ns

The full tables, lane by lane and with both transitions of every request
lane, are in the *Lane report*.

Hand-off views
==============

``make handoff`` writes the views into ``build/views``. ``make
check-handoff`` reads each one back and fails on any mismatch, warning or
error of the tool that reads it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - read back with
   * - LEF
     - openroad with the kit's technology LEF: class BLOCK, size equal to the
       DEF's die area, every pin with a shape on met1 to met4 (supplies on
       met5), obstructions on met1 to met4, none over the notch
   * - Liberty, ss, tt, ff
     - openroad: cell ``rrs`` with exactly the LEF's signal pins
   * - netlist
     - sta, linked against the kit's Liberty of each corner and the SRAM
       views with no black box. Fill and tap cells, which have no Liberty
       view, are left out of it.
   * - SPEF, each corner
     - sta, onto that netlist: every net with a load annotated
   * - SDC, each mode
     - sta, onto that netlist (functional with each corner's SPEF, shift
       with the slow one): no unknown object, the four clocks present
   * - GDS
     - KLayout: top cell ``rrs`` alone, no empty cell, bounding box equal to
       the DEF's die area, a label for every pin, nothing inside the notch

On the af04d25 database every view reads back clean but the GDS, which fails
on the notch (see `Open items`_). ``make doc-lanes`` and ``make doc-pins``
copy the lane report and the pin table of a database into doc/ once they
pass.

Open items
==========

- The SRAM views are typical only. Every timing figure that includes an SRAM
  path rests on them with a 10 % derate and is an estimate.
- The metal fill of the af04d25 GDS covers the notch. ``make check-handoff``
  finds 572,128 fill shapes there on the fill layers of met1 to met5. The
  transceiver cannot be placed over them, so the fill step must leave the
  notch empty before the GDS is handed over.
- The request lanes meet the specification's window at the pins, but the
  final sign-off (commit 212d16f) also applies the 0.35 ns setup uncertainty
  between ``tx_fclk`` and the lanes. Against that, they miss by 0.500 ns
  (setup) and 0.327 ns (hold) at the slow corner, and the design is not
  signed off.
- Timed with the parasitics of its hand-off views, the af04d25 database
  shows a ``core_clk`` setup slack of -0.030 ns at the slow corner, from
  ``g_bank[1].u_bank.serve_high`` to ``g_bank[1].u_bank.flag``. It is not a
  sign-off figure, and the final run decides it.

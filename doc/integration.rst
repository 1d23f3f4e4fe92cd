==================================
Florissant-RRS integration notes
==================================

Florissant-RRS (``rrs``) is handed to the chip as one flat sky130hd hard
block with an L-shaped outline. The link transceiver sits in the notch at its
northeast corner, with the busy-return lanes on the notch's north-facing edge
and the request lanes on its east-facing edge.

These notes describe the 40-link block ``rrs``. The 48-link block ``rrs48``
is built from the same checkout with the same pins, clocks and rules, and
what differs for it is given in its own section (`The 48-link block`_).

Release 1.6 lays both levels out again from synthesis, with the flow of
commit ad0e164 (``make LEVEL=... final``). The clock tree stage takes the
first delay stage out of the request launch branch on both levels, and on
``rrs48`` builds the ``core_clk`` tree from clock cells of sizes 8 and 16
alone. An ECO stage on the routed database then makes the last trim cell of
that branch a ``clkbuf_4`` on ``rrs`` and the last two on ``rrs48``, and on
``rrs48`` puts lead cells ahead of the rx fence's clock and lanes and resizes
the first cells of the ``rx_fclk`` register tree. "Release 1.6's layouts"
below means these final layouts.

Every layout figure of ``rrs`` in these notes comes from release 1.6's
layout: the final DEF, the hand-off views and the reports of ``make
check-clock-tree``, ``check-rx-spread``, ``check-lanes``,
``check-utilization``, ``check-clock-slew``, ``sim-reset``, ``sim-scan``,
``sim-release`` and ``check-handoff`` on it. The pin positions and the clock
insertion at the pins come from the scripts of ``make pin-table`` and ``make
port-clocks`` (``scripts/pin_table.py`` and ``scripts/port_clocks.tcl``) on
the same database and views. Power, static drop and slack are those of the
sign-off's run of ``rrs`` on this layout (``signoff run signoff/rrs.toml
--record`` at commit 5d44efb, "the release 1.6 run"), which ended in SIGNOFF
OPEN with 28 checks passed and the goals open on the die area alone. Its SRAM
figures are estimates, because the SRAM views are typical only. The run
caught 93.3 % of the drawn mutants (28 of 30) and 95 % of the control mutants
(19 of 20). Mutant 33 survived it and is caught by the short-event patterns
added to the testbench afterwards. With them the sign-off's mutant check of
``rrs`` alone (``signoff run signoff/rrs.toml --only mutants`` at commit
6397eaa) read 96.7 % and 95 % (*Release 1.6*, Mutant 33). The sign-off's
run on a clean-clone rebuild of the same layout (commit 9d220bd, with its
bench, coverage and mutant checks again at cf9643c) read every layout figure
of the release 1.6 run again, and 96.7 % and 95 % over the whole draw
(*Release 1.6 at one commit*). Mutants 30 and 91 survive every run.
The testbench's seed sweep (``make check-seeds``, bench seeds 1 to 20)
passed 240 of 240 runs on release 1.6's RTL (commit ac94030), and
``reconcile``, ``frames`` and ``frames_resets`` again at 1 to 20 with the
later testbench cases (*Release 1.6*, Sign-off).
The hand-off views are extracted as the sign-off extracts (see `Hand-off
views`_). The sign-off verdict is stated in the README.

Outline and pins
================

The die is a box of 2,418.22 x 2,252.16 um (5,446,218 um2, against the
specification's goal of 5,190,000 um2) less the notch, a box of 967.38 x
788.30 um at the northeast corner (40.0 % of the width and 35.0 % of the
height). The L, counterclockwise from the origin, in um:

.. list-table::
   :header-rows: 1

   * - corner
     - x
     - y
   * - 0
     - 0.00
     - 0.00
   * - 1
     - 2,418.22
     - 0.00
   * - 2
     - 2,418.22
     - 1,463.86
   * - 3
     - 1,450.84
     - 1,463.86
   * - 4
     - 1,450.84
     - 2,252.16
   * - 5
     - 0.00
     - 2,252.16

The floorplan keeps the specification's starting utilization of 46 %, so the
die grew with the bank logic of releases 1.5 and 1.6 and misses the area goal
by 4.9 %. The miss stands in the sign-off's pending list. The L covers
4,683,633 um2, of which cells and SRAMs fill 46.5 % at the start
(653,803 um2 of cells and 1,522,640 um2 of SRAMs) and 48.7 % once routed
(756,163 um2 of cells). The core rows
span (10.12, 10.88) to (2,408.10, 2,241.28), and the rows from
y = 1,463.36 um upward end at the west edge of the notch.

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
     - y 1,541.40 to 1,671.40 at a 5 um pitch
   * - south
     - ``ring_clk``, ring port, resets, scan
     - met2
     - x 773.22 to 983.22 at a 5 um pitch
   * - south
     - ``core_clk``
     - met2
     - x 1,138.96, the x of the logic's centroid
   * - notch, north-facing
     - ``rx_data``, ``rx_fclk``, ``rx_frame``
     - met2
     - x 1,470.84 to 1,574.84 at an 8 um pitch, ``rx_fclk`` at 1,518.84
   * - notch, east-facing
     - ``tx_data``, ``tx_fclk``, ``tx_frame``
     - met3
     - y 1,483.86 to 1,587.86 at an 8 um pitch, ``tx_fclk`` at 1,531.86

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
     - 82
     - 38.08 to 2,241.28
   * - ``VSS``
     - 82
     - 24.48 to 2,227.68

The straps of the north arm end at the notch. The chip's met5 grid connects
to these straps.

The SRAM macros have their own supply pins, ``vccd1`` and ``vssd1``. Inside
the block they are joined to ``VDD`` and ``VSS``, and the met5 straps cross
each SRAM's met4 supply pins, so the chip sees no separate SRAM supply.

The specification allows 3 % of static IR drop per rail, shared between the
block and the chip above it, because the drops add. The sign-off measures
the block's own drop at the workload's power. The release 1.6 run of
``rrs`` read 0.020 % on ``VDD`` (0.359 mV, at bank 2's SRAM) and 0.020 % on
``VSS`` (0.362 mV, at bank 4's SRAM). These rest on the typical SRAM views
and are estimates. ``rrs48``'s figures are given in `Power and static
drop`_.

The sign-off's power check runs the sustained workload at tt. The release
1.6 run of ``rrs`` read 65.59 mW: 26.57 mW in the SRAMs, 10.02 mW in
registers, 16.99 mW in the clock network and 12.01 mW in logic. The
figures of ``rrs48`` are given in `Power and static drop`_. An SRAM port draws clock power only in
the cycles in which it is selected, and most registers only when they load,
so the block's power follows its traffic: a block with no accepts and no
frames draws less, one at the sustained rate with every link busy about the
workload's figure. Power figures are estimates, because the SRAM views are
typical only.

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
the late arrivals. The table is from release 1.6's layout.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - slow, early to late
     - slow, mean
     - fast, early to late
     - fast, mean
   * - ``core_clk``
     - 9,383
     - 2.533 to 3.152 ns
     - 3.017 ns
     - 0.950 to 1.222 ns
     - 1.159 ns
   * - ``rx_fclk``
     - 617
     - 1.817 to 2.194 ns
     - 2.097 ns
     - 0.676 to 0.789 ns
     - 0.768 ns
   * - ``ring_clk``
     - 118
     - 0.698 to 0.791 ns
     - 0.785 ns
     - 0.269 to 0.311 ns
     - 0.309 ns

Most of the block's registers and every SRAM clock pin are gated. The tap
sits at the centroid of the clock sinks. Every gate of registers drives at
most eight registers itself as the last stage of the tree, and each SRAM
clock pin is driven by its port's gate at the pin (*Florissant-RRS
specification*, Power and clock gating). Over every
``core_clk`` sink, SRAM clock pins behind their gates and request launch
flops included, ``make check-clock-tree`` read an insertion of 3.152 ns
against the specification's 3.5 ns and a skew of 0.540 ns against its
0.6 ns, at the slow corner with OCV. Both are met. The late insertion of the
9,383 sinks runs from 2.799 to 3.152 ns. The latest is a bank 1 register
behind its link's state clock gate, seven stages from the pin, and the
earliest early arrival, 2.533 ns, is at a register of the reconciliation's
status node behind its stage gate. The 14 SRAM clock pins take 2.887 to
3.062 ns.

The 26 ``rx_fclk`` capture flops take 1.974 to 2.194 ns at the slow corner
and 0.676 to 0.789 ns at the fast one (*Lane report*). ``rx_fclk`` reaches
them through the rx fence, where a ``buf_12``
ahead of the falling flops' inverter brings them level with the rising flops
(*Florissant-RRS specification*, Busy-return capture). ``rx_fclk`` is
balanced against its own lanes inside the block, not against the chip's
tree, so the chip routes it from the transceiver like a lane.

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
corner, delay stages and four trim cells (``tx_branch_trim_0`` to
``tx_branch_trim_3``). The flow can take delay stages out once the tree
stands, to bring the launch flops near the mean insertion of the port
registers. Both levels take out the first of three (a ``clkdlybuf4s15_2``)
and keep two ``clkbuf_2``. The trim cells are three ``buf_4`` followed by a
``clkbuf_4`` on ``rrs``, and two ``buf_4`` followed by two ``clkbuf_4`` on
``rrs48``. The ECO stage swaps the ``clkbuf_4`` in on the routed database.
The whole path from the ``core_clk`` pin to the leaf is common to the lanes
and ``tx_fclk``.

The trunk and the tap give the rising ``core_clk`` edge more delay than the
falling one. At the slow corner the rising edge leaves the last delay stage
0.127 ns (``rrs``) and 0.093 ns (``rrs48``) behind the falling one. The trim
cells take that back, since their falling edge is the slower one, each
``buf_4`` by 0.053 to 0.056 ns and each ``clkbuf_4`` by 0.006 to 0.014 ns
(lane reports of release 1.6's layouts).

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
half a period, 6.2375 ns, with a tolerance of 0.05 ns. The duty
distortion below is from the lane report of release 1.6's layout of
``rrs``, and the high phase from ``make sim-release`` on the same layout.
Those of ``rrs48`` are given with its request lanes (`Request lanes and the
core_clk duty budget`_).

.. list-table::
   :header-rows: 1

   * - corner
     - duty distortion
     - steady high phase of ``tx_fclk``, timed simulation
   * - slow
     - -0.012 ns
     - 6.248 ns
   * - typical
     - +0.005 ns
     - not simulated
   * - fast
     - +0.010 ns
     - 6.227 ns

The timed simulation passes at both corners, with no failure over the 33
releases and assertions. Every timing violation that it reports falls in an
excused class, since the SDF carries the flops' set and clear arcs and the
clocks start after the power-up resets have settled (*Release 1.5*,
Violations of the timed release simulation). At the slow corner 334 lie
within two periods of an assertion and 14 at synchronizer flops, at the fast
corner 191 and 4, and none comes before the first release.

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
       complete frame after the release. In traffic this is a frame gap
       (`Lost busy-return frames`_), and after a long one a busy link holds
       accepts until its front end reports itself idle. Requests and the
       ring are not affected.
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

Margin and the link counters
============================

The block holds accepts while the full term of any enabled link is at
64 - ``margin`` or above. The full term is the link model's occupancy plus
its counted lag, with one more when that lag is two or more
(*Florissant-RRS specification*, Full flags). The counted lag is
max(0, -balance) while no frame is lost, and after a frame gap also holds
the lag that the link has measured past the gap (`Lost busy-return
frames`_). The front end can still hold
one event more than the full term counts, for at most a frame:

- while a done is counted ahead of its drained period, the balance reads one
  above the truth,
- a front end one event behind its model reads a balance of 0 for part of
  the time,
- a done kill taken after the front end idled for less than a frame, where no
  frame sampled the idle, moves the next event earlier than the front end
  finishes it.

At a margin of 0 that can be the derandomizer's 65th event, so the chip must
set ``margin`` to 1 or more (*Florissant-RRS specification*, Margin and
corrections). The reset value, 4, meets this. A front end that falls one
event or more further behind its model within one round trip (at a round trip
of four frames, one that is two or more times slower than its model) can pass
the threshold by that excess, which only the margin covers.

Each link's ``balance`` and ``mismatch`` registers show how its front end
runs against the model (*Florissant-RRS interface*, Address map):

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - front end
     - ``balance``
     - ``mismatch`` and the model
   * - agrees with its model
     - -1 to +1
     - no count, also at readouts of 1 to 3 cycles, where events and idles
       are shorter than a frame, but a stop of ``rx_fclk`` in traffic can
       make it count corrections and falls of its balance until the balance
       is next cleared
   * - slower than its model
     - minus its lag in events, within one either way
     - one count for each dispatch that lowers the balance to -2 or below.
       The done check does not correct the model, because a drained time
       cannot be restored, and only the full term counts the lag.
   * - faster than its model
     - its lead in events, within one either way, less one for each done
       kill
     - one count for each done kill. A kill is taken where a frame's step
       leaves the balance at ``persist`` or more and at 2 or more, the frame
       says busy and the model's head can go. It removes the model's oldest
       event and schedules the rest one readout earlier. A front end that
       reports itself idle while the model still holds events is corrected
       by the busy check instead, which counts a correction and clears the
       balance.

The table holds only when ``rtt`` is the true round trip rounded to the
nearest frame (*Florissant-RRS specification*, Reconciliation). A setting
one frame short is not a fault of the rules, but it can make agreeing links
count. In the bank's unit testbench, a front end that agrees with its model
and is sampled 19 cycles after the push, with accepts every four cycles,
counts falls of its balance to -2 at ``rtt`` 4 and none at ``rtt`` 5. The
chip must therefore round the measured round trip, not truncate it.

Lost busy-return frames
=======================

Busy-return frames can be lost in traffic, through a link error that the
receiver counts as a frame or alignment error, a pause of the transceiver or
a receive reset. The receiver follows each of these with a FIFO word without
a frame, and each bank takes that word, or six core cycles without a
dispatch, as a frame gap. It then clears every link's persistence count. A
done balance of -2 or below keeps running, and every other link's balance
stops at its value until it is armed again at the link's first dispatch
whose frame has no done bit for it, with no drained period pending, no
stale kill and the link confirmed (*Florissant-RRS specification*, Frame
gaps, and design review, L1 and P3). A frame cut short by an early frame marker is covered by the word,
since it leaves no pause. A frame marker one cycle late also counts an
alignment error and is taken as a gap, though no frame is lost. After a gap
the chip sees the following:

- A stopped ``balance`` keeps the value that it had when the frames
  stopped, which is -1 to +1 for a front end that agrees with the model.
  The dispatch that arms it again sets -1 to +1 to 0, and any other value
  to its sum with the steps gathered below, or to 0 when that sum is
  negative.
  An agreed idle frame clears it in any case.
- The steps that a stopped balance misses while the link is busy are
  gathered apart, and at the dispatch that arms it again a negative sum
  goes into the link's count of cleared lag, since the link cannot tell lag
  from the dones of lost frames. The full term counts both, so the lag that
  the link measures after a gap holds accepts as it grows. The count of
  cleared lag returns to 0 at every frame that reports the link not busy.
  When a busy frame brings it to eight events, or the gathered steps below
  -8, the link is held as after a long loss (below) until its front end
  reports itself idle. An agreeing front end that never idles has each done
  of a lost frame counted as lag, so it is held up to seven events early,
  and for a while after each eight lost frames that carried its dones.
- A balance of -2 or below, that of a front end two or more events slower
  than its model, runs through the gap, and the full term goes on counting
  it. Each done that the lost frames carried is missing from it, which holds
  accepts earlier. The ``mismatch`` counter counts each dispatch that lowers
  the balance, and an agreed idle frame or a stale kill clears it.
- A front end faster than its model takes no done kill while its balance is
  stopped, so the model falls behind it and holds accepts early until it
  drains by time or the busy check clears it once the front end reports
  itself idle. A kept balance of +2 or more takes its sum with the gathered
  steps when the balance is armed again.
- The ``mismatch`` counters count no done kill and no fall of the balance
  while a link's balance is stopped. Phantoms and stale kills are counted as
  before, since the busy bits of every frame after the gap are compared, but
  a disagreement must last ``persist`` frames after the gap to be corrected.
- The full flags count the kept balances as before the gap, and the
  gathered steps and cleared lag besides. For a front end that agrees with
  the model, accepts are held early by at most one event and one for each
  lost frame that carried its done, until a frame reports it not busy, and
  never late.
- A busy link that takes a done or a drained period at every dispatch after
  the gap stays stopped for as long as that lasts, with no done check
  meanwhile. Only phantoms and stale kills correct its model then, and under
  sustained traffic this can last long. Its lag is gathered and counted in
  the full term meanwhile, and past eight events the link is held as after a
  long loss.

A long loss, such as a long pause of the transceiver or a receive reset in
traffic, can leave a busy link more than three drained periods to take.
The link's count of pending drained periods then overflows
(*Florissant-RRS specification*, Frame gaps). During the loss the block
holds nothing for it, and the link model runs on time alone, as when no
frames come. The link's first frame after the loss clears its balance to 0.
When that frame says busy, the bank's flag is set at its dispatch and
accepts stay held until a later frame reports the link not busy, as after an
enable, also for a front end that agrees with its model. An accept decided
at the edge of that dispatch still issues, so the front end can take one
more accept after the busy frame. The bank's unit case ``lossoverflow``
issued one in 3 of its 16 runs at commit 1548ab9. Once the front end has
reported itself idle, it holds no event that its model does not count. A
front end that keeps pace with its model idles soon after the hold starts,
and a slower one first drains its whole backlog, during which no accept is
issued.

Nothing covers the lag that a slower front end gains during the loss
itself. A front end of seven cycles against a readout of six, at one accept
every six cycles, gains one event every 42 cycles, so from a nearly empty
derandomizer it passes 60 events in a loss of about 2,500 cycles. The chip
must therefore keep busy-return frames running while it sends accepts.

Constraints
===========

The block has two modes, and the chip should time each corner of each mode
with the hand-off SDC written for that corner, ``rrs_func_slow.sdc`` to
``rrs_shift_fast.sdc`` in the views that ``make handoff`` writes
(`Hand-off views`_). They are the project's mode constraints written out
flat, with propagated clocks.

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
window of the specification. A lane's data and clock share no cell, so the
lane report pairs them as the timer's OCV does: the late data delay less the
early ``rx_fclk`` insertion to the same flop, and the late insertion less the
early data delay, must each be within 0.3 ns (*Florissant-RRS
specification*, Busy-return capture). It read:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - slow
     - fast
   * - late data delay less early ``rx_fclk`` insertion, 26 capture flops
     - 0.3 ns
     - +0.181 to +0.212 ns
     - +0.090 to +0.135 ns
   * - late ``rx_fclk`` insertion less early data delay, 26 capture flops
     - 0.3 ns
     - +0.219 to +0.253 ns
     - +0.068 to +0.116 ns
   * - ``rx_fclk`` spread over the 26 capture flops
     - 0.3 ns
     - 0.052 ns
     - 0.057 ns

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
uncertainty exceeds the hold uncertainty by 0.3 ns, so we place the lanes
against its late end, where they come nearest the centre of the pin window.
The lane report measures each lane's offset from half a period before
``tx_fclk`` rises, without uncertainty, and fails one beyond 0.30 ns at any
corner. The sign-off gives the slack against the constrained window. Its
release 1.6 run of ``rrs`` read a least setup slack of +0.039 ns at ss,
+0.072 ns at tt and +0.070 ns at ff (``tx_data[1]``), and a least hold
slack of +0.094 ns at ss and +0.197 ns at tt (``tx_data[6]``), with no lane
below +0.246 ns at ff. The lane report of release 1.6's layout read:

.. list-table::
   :header-rows: 1

   * - corner
     - offset from half a period before ``tx_fclk`` rises, limit ±0.30 ns
   * - slow
     - -0.244 to +0.022 ns
   * - typical
     - -0.158 to -0.027 ns
   * - fast
     - -0.114 to -0.029 ns

Every lane is within the lane report's limit at every corner. The earliest
is the rising edge of ``tx_data[6]`` at the slow corner, 0.244 ns early, and
the latest the falling edge of ``tx_data[1]`` at the same corner, 0.022 ns
late.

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
``core_clk`` at the block's pin at most 0.156 ns longer and at most
0.378 ns shorter than half a period, both set at the slow corner. The lane
limit of 0.30 ns keeps each of these at 0.1 ns or more on a build that
meets it, as release 1.6's layout does.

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
     - 1,170
   * - 7
     - ``core_clk``
     - 1,163
   * - 8
     - ``rx_fclk``
     - 607
   * - 9
     - ``ring_clk``
     - 110

That makes 10,070 scan flops. ``scan_en`` must be held low in functional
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
lane-to-clock mismatch without relying on it (the script of ``make
port-clocks`` on release 1.6's layout):

.. list-table::
   :header-rows: 1

   * - corner
     - lane later than ``rx_fclk`` (setup slack)
     - lane earlier than ``rx_fclk`` (hold slack)
   * - slow
     - 0.601 ns
     - 1.479 ns
   * - fast
     - 1.050 ns
     - 1.520 ns

The request lanes leave the chip's routing a small budget, set by the
lanes' least setup and hold slack over the three corners (`Request
lanes`_). From the release 1.6 run of ``rrs``, rounded down to the
picosecond, a lane may arrive at the transceiver up to 38 ps (7 fF) later
than ``tx_fclk``, or up to 94 ps (18 fF) earlier. The budget is given both
as time at the transceiver and as extra load at the block's pin, on the lane
for a late lane and on ``tx_fclk`` for an early one. The lanes and
``tx_fclk`` are timed with 10 fF each, and the port buffer (``clkbuf_2``)
slows by 5.2 ps per fF at the slow corner and 2.0 ps per fF at the fast
corner (10 fF more on ``tx_data[11]`` took 52 and 20 ps of its setup slack on
the build of 87b256f). ``tx_fclk`` leaves through the same cell, so an equal
load on a lane and on ``tx_fclk`` costs nothing.

The mismatch and the ``core_clk`` duty error add at the transceiver. A lane
that arrives later than ``tx_fclk`` takes the same room in the pin window as
a shorter high phase of ``core_clk``, and one that arrives earlier the same
room as a longer one. The chip must therefore keep the sum of both within
the duty budget of `Request lanes`_, 0.378 ns with the lane late and
0.156 ns with it early.

Hand-off views
==============

``make handoff`` writes the views of ``rrs`` into ``build/rrs/views``, and
``make LEVEL=rrs48 handoff`` those of ``rrs48`` into ``build/rrs48/views``,
with the same file names. The SPEF of each corner is OpenROAD's extraction
of the final DEF with the max, nominal and min rules and the kit's nominal
cut resistances, the extraction that the sign-off times. The Liberty of each
corner is a timing model written from that SPEF.

Each mode's SDC is the project's constraints written out flat, once for every
corner, with that corner's Liberty and wires:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - functional
     - ``rrs_func_slow.sdc``
     - ``rrs_func_typical.sdc``
     - ``rrs_func_fast.sdc``
   * - shift
     - ``rrs_shift_slow.sdc``
     - ``rrs_shift_typical.sdc``
     - ``rrs_shift_fast.sdc``

A port budget counts from the register whose clock arrival is nearest the
mean at that corner, and that register is not the same at every corner, so
the chip must time each corner with its own file. ``rrs_func.sdc`` and
``rrs_shift.sdc`` remain as copies of the slow corner's file.

``make check-handoff`` reads each view back and fails on any mismatch,
warning or error of the tool that reads it.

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
   * - SDC, each mode and corner
     - sta, onto that netlist with the same corner's SPEF: no unknown
       object, the four clocks present, the setup and hold checks of the
       ``tx_fclk`` gate's enable present, no negative slack, and every path
       group within 1.5 ps of the project's own constraints on the same
       netlist and SPEF, either way
   * - GDS
     - KLayout: top cell ``rrs`` alone, no empty cell, bounding box equal to
       the DEF's die area, a label for every pin, nothing inside the notch

A single file for each mode fixes the accept port's reference register at
the slow corner, while the sign-off picks it at each corner. Release 1.2's
views, written that way, read the hold of the accept input into the queue's
port register (``u_queue.port_data``) up to 7.4 ps below the sign-off's at
ff, so ``make check-handoff`` fails any path group that differs from the
project's constraints by more than 1.5 ps. The router's own extraction is
9.5 % heavier in capacitance than the sign-off's, which is why the views
use the latter (*Hand-off views and sign-off extraction*).

``make check-handoff`` read back every view of release 1.6's layout of
``rrs`` and passed. In every mode, corner and check the worst slack on the
views equals that of the project's constraints on the same netlist and
SPEF to the picosecond, for example setup +0.039 ns (``tx_data[1]``) and
hold +0.094 ns (``tx_data[6]``) at ss in ``func``. Each of these twelve
figures also lies within 0.6 ps of the release 1.6 run of ``rrs``, at the
same endpoint (the views are read to the picosecond).

The 48-link block
=================

``rrs48`` is the same RTL built with ``LINKS`` = 48, with six occupancy banks,
eight SRAMs and all 96 bits of a busy-return frame in use (*Florissant-RRS
specification*, The 48-link configuration). Its ports, pin order, frames,
lane windows, resets, modes and constraints are those of ``rrs``, and the
changes at the ports and in the register map are given in *Florissant-RRS
interface*, The 48-link block. The sections above hold for ``rrs48`` except
where this section gives a figure of its own.

Every layout figure in this section is from release 1.6's layout of
``rrs48``. We read its final DEF, its hand-off views, the reports of ``make
LEVEL=rrs48`` with ``check-clock-tree``, ``check-rx-spread``,
``check-lanes``, ``check-utilization``, ``check-clock-slew``,
``sim-reset``, ``sim-scan``, ``sim-release`` and ``check-handoff`` on it,
and the pin table and clock insertion of ``scripts/pin_table.py`` and
``scripts/port_clocks.tcl`` on the same database and views. Power, static
drop, slack and the sign-off state are from the sign-off's run on the same
layout (``signoff run signoff/rrs48.toml --record`` at commit 6a45390, the
release 1.6 run of ``rrs48``).

Outline and pins
----------------

The die is a box of 2,583.82 x 2,404.48 um (6,212,744 um2, against the
specification's goal of 5,950,000 um2) less the notch, a box of 1,033.62 x
842.70 um at the northeast corner (40.0 % of the width and 35.0 % of the
height). The inside corner of the notch is at (1,550.20, 1,561.78). The L,
counterclockwise from the origin, in um:

.. list-table::
   :header-rows: 1

   * - corner
     - x
     - y
   * - 0
     - 0.00
     - 0.00
   * - 1
     - 2,583.82
     - 0.00
   * - 2
     - 2,583.82
     - 1,561.78
   * - 3
     - 1,550.20
     - 1,561.78
   * - 4
     - 1,550.20
     - 2,404.48
   * - 5
     - 0.00
     - 2,404.48

The floorplan keeps the specification's starting utilization of 46 %, so the
die grew with the bank logic of releases 1.5 and 1.6 and misses the area goal
by 4.4 %. The miss stands in the sign-off's pending list. The L covers
5,341,712 um2, of which cells and SRAMs fill 46.6 % at the start
(777,543 um2 of cells and 1,713,352 um2 of SRAMs) and 49.0 % once routed
(903,627 um2 of cells). The core rows
span (10.12, 10.88) to (2,573.70, 2,393.60), and the rows from
y = 1,561.28 um upward end at the west edge of the notch (x = 1,550.20 um).
The abstract obstructs the L alone on nwell, pwell, li1 and met1 to met5, as
for ``rrs``.

The pins keep the order, edges, layers, stub sizes and pitches of ``rrs``.
Only their positions move with the larger die:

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
     - y 1,617.30 to 1,747.30 at a 5 um pitch
   * - south
     - ``ring_clk``, ring port, resets, scan
     - met2
     - x 773.22 to 983.22 at a 5 um pitch
   * - south
     - ``core_clk``
     - met2
     - x 1,242.00, the x of the logic's centroid
   * - notch, north-facing
     - ``rx_data``, ``rx_fclk``, ``rx_frame``
     - met2
     - x 1,570.20 to 1,674.20 at an 8 um pitch, ``rx_fclk`` at 1,618.20
   * - notch, east-facing
     - ``tx_data``, ``tx_fclk``, ``tx_frame``
     - met3
     - y 1,581.78 to 1,685.78 at an 8 um pitch, ``tx_fclk`` at 1,629.78

Lane 0 of each group is again 20 um from the inside corner of the notch, and
the forwarded clock and the frame lane sit between lanes 5 and 6. Every pin with
its position is listed by ``make LEVEL=rrs48 pin-table``.

The supply pins are met5 straps, 1.6 um wide at a pitch of 27.2 um as on
``rrs``:

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - y of the strap centres (um)
   * - ``VDD``
     - 87
     - 38.08 to 2,377.28
   * - ``VSS``
     - 88
     - 24.48 to 2,390.88

The straps run from x = 10.12 um, and those of the north arm end at
x = 1,548.60 um, short of the notch.

Power and static drop
---------------------

The sign-off's power check in the release 1.6 run of ``rrs48`` read
77.60 mW on the sustained workload (every link at readout 6, one accept per
six cycles) at tt. By part, in mW:

.. list-table::
   :header-rows: 1

   * - part
     - ``rrs48``, release 1.6
   * - SRAMs (estimate)
     - 30.60
   * - registers
     - 11.77
   * - clock network
     - 20.55
   * - logic
     - 14.68
   * - total (estimate)
     - 77.60

The SRAM power is what the typical-only SRAM views give, so it and the
total are estimates. The activity comes from a run without cell delays, so
glitch power is left out.

The sign-off's static drop check of the same run, at the workload's power
(the SRAMs at the 30.60 mW above, more than the 3 mW each that the
specification counts) and with the supplies at every met5 strap, read 0.020 %
on ``VDD`` (0.359 mV, at bank 4's SRAM) and 0.020 % on ``VSS`` (0.353 mV,
at bank 0's SRAM). These rest on the typical SRAM views and are estimates.
The chip keeps the rest of the 3 % per rail for its own grid.

Clocks
------

The four clocks and their sources are those of ``rrs``. As on ``rrs``, the
head of the ``core_clk`` trunk and the tap are both inverters, which together
keep the edge, so every register still takes the rising edge at the pin
(*Florissant-RRS specification*, The ``core_clk`` tree over the larger die).
Below the tap the tree of ``rrs48`` is built from clock inverters and clock
buffers of sizes 8 and 16 alone. Over every ``core_clk`` sink, ``make
LEVEL=rrs48 check-clock-tree`` read at the slow corner with OCV:

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - ``rrs48``
   * - sinks
     -
     - 11,049, among them 16 SRAM clock pins behind their gates
   * - insertion delay
     - 3.5 ns
     - 3.215 ns
   * - skew
     - 0.6 ns
     - 0.544 ns
   * - earliest and latest sink
     -
     - 2.580 to 3.215 ns
   * - SRAM clock pins
     -
     - 3.028 to 3.136 ns

Both are met, the insertion with 0.285 ns and the skew with 0.056 ns to
spare. The latest sink is a bank 0 register behind its link's head clock
gate, six stages from the pin.

The insertion of each clock from its pin, measured as for ``rrs``
(`Insertion delay`_) on release 1.6's layout of ``rrs48``:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - slow, early to late
     - slow, mean
     - fast, early to late
     - fast, mean
   * - ``core_clk``
     - 11,049
     - 2.580 to 3.215 ns
     - 3.089 ns
     - 0.982 to 1.216 ns
     - 1.169 ns
   * - ``rx_fclk``
     - 617
     - 1.951 to 2.374 ns
     - 2.221 ns
     - 0.713 to 0.855 ns
     - 0.813 ns
   * - ``ring_clk``
     - 118
     - 0.880 to 0.985 ns
     - 0.978 ns
     - 0.349 to 0.395 ns
     - 0.390 ns

The sign-off's clock check of the release 1.6 run of ``rrs48`` read the mean
arrival of each clock at its registers as 2.943 ns (``core_clk``), 2.116 ns
(``rx_fclk``) and 0.931 ns (``ring_clk``) at ss, and 1.113, 0.775 and
0.371 ns at ff. The 26 ``rx_fclk`` capture flops take 2.146 to 2.374 ns at
the slow corner and 0.734 to 0.855 ns at the fast one (lane report of
``rrs48``).

Busy-return lanes of ``rrs48``
------------------------------

The busy-return lanes keep the constraints of ``rrs`` (`Busy-return
lanes`_), and the rx fence carries the same balance buffer ahead of its
inverter. The register tree of ``rx_fclk`` on ``rrs48`` runs 600 um from
the pins to the frame FIFO's clock gates, and as first built in release 1.5
it reached the registers behind the capture flops 0.74 ns after them at ss.
The ECO stage therefore makes the first three cells of that tree a
``clkbuf_16``, a ``clkinv_16`` and a ``clkinv_8`` (``clkbuf_0_rx_fclk_tree``,
``clkbuf_1_0__f_rx_fclk_tree`` and ``clkbuf_leaf_0_rx_fclk_tree``). It also
puts a ``clkbuf_2`` lead ahead of the fence's delay cell
(``rx_fclk_fence_lead``) and ahead of every lane's (``rx_lane_lead_0`` to
``rx_lane_lead_12``), so that clock and data move alike and the capture
flops come later (*Florissant-RRS specification*, The ``core_clk`` tree
over the larger die). The capture flops then lie within the sign-off's
0.5 ns of the mean arrival over the ``rx_fclk`` registers, 0.145 ns from it
at most in the release 1.6 run (`Sign-off state`_). The lane report of
release 1.6's layout read:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - slow
     - fast
   * - late data delay less early ``rx_fclk`` insertion, 26 capture flops
     - 0.3 ns
     - +0.177 to +0.222 ns
     - +0.089 to +0.142 ns
   * - late ``rx_fclk`` insertion less early data delay, 26 capture flops
     - 0.3 ns
     - +0.248 to +0.285 ns
     - +0.074 to +0.128 ns
   * - ``rx_fclk`` spread over the 26 capture flops
     - 0.3 ns
     - 0.043 ns
     - 0.058 ns

The least margin to the limit is 0.015 ns at the slow corner (the late
clock of the falling ``rx_data[0]`` flop) and 0.158 ns at the fast one.

The lanes' setup and hold slack at the pins is the room that the chip may
spend on lane-to-clock mismatch (`Lane routing to the transceiver`_). On
release 1.6's layout of ``rrs48`` it read:

.. list-table::
   :header-rows: 1

   * - corner
     - lane later than ``rx_fclk`` (setup slack)
     - lane earlier than ``rx_fclk`` (hold slack)
   * - slow
     - 0.596 ns
     - 1.445 ns
   * - fast
     - 1.043 ns
     - 1.512 ns

Request lanes and the ``core_clk`` duty budget
----------------------------------------------

The window, the launch cells and the constraints of the request lanes are
those of ``rrs``. The launch branch of ``rrs48`` loses its first delay
stage as on ``rrs``, and the last two of its four trim cells are
``clkbuf_4``, where ``rrs`` has one (`Request launch`_).
The offsets and the duty distortion below are from the lane report of
release 1.6's layout, and the steady high phase of ``tx_fclk`` from ``make
LEVEL=rrs48 sim-release`` on the same layout:

.. list-table::
   :header-rows: 1

   * - corner
     - offset from half a period before ``tx_fclk`` rises, limit ±0.30 ns
     - duty distortion
     - steady high phase of ``tx_fclk``, timed simulation
   * - slow
     - -0.238 to +0.026 ns
     - -0.017 ns
     - 6.254 ns
   * - typical
     - -0.156 to -0.026 ns
     - +0.004 ns
     - not simulated
   * - fast
     - -0.119 to -0.034 ns
     - +0.015 ns
     - 6.222 ns

The timed simulation passes at both corners, with no failure over the 33
releases and assertions. Every timing violation that it reports falls in an
excused class: 522 within two periods of an assertion and 16 at
synchronizer flops at the slow corner, 237 and 4 at the fast one. One setup
check at the slow corner comes before the first release, at the gate of
``tx_fclk``, and is excused as at every ``core_clk`` gate.

Every lane is within the lane report's limit at every corner. The earliest
is the rising edge of ``tx_data[7]`` at the slow corner, 0.238 ns early,
and the latest the falling edge of ``tx_data[0]`` at the same corner,
0.026 ns late.

We derive the duty budget as for ``rrs`` (`Request lanes`_). The room
between the earliest lane and -0.4 ns is the most that the high phase of
``core_clk`` may be longer than half a period, and the room between the
latest lane and +0.4 ns the most that it may be shorter:

.. list-table::
   :header-rows: 1

   * - corner
     - high phase longer by at most
     - high phase shorter by at most
   * - slow
     - 0.162 ns
     - 0.374 ns
   * - typical
     - 0.244 ns
     - 0.426 ns
   * - fast
     - 0.281 ns
     - 0.434 ns

Taken over the three corners, the chip must keep the high phase of
``core_clk`` at the pin of ``rrs48`` at most 0.162 ns longer and at most
0.374 ns shorter than half a period, both set at the slow corner.

The lane-to-clock mismatch budget follows from the least setup and hold
slack of the request lanes over the three corners. The sign-off's release
1.6 run of ``rrs48`` read them in ``func`` as follows:

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack
     - hold slack
   * - slow
     - +0.040 ns (``tx_data[0]``)
     - +0.095 ns (``tx_data[7]``)
   * - typical
     - +0.072 ns (``tx_data[0]``)
     - +0.198 ns (``tx_frame``)
   * - fast
     - +0.070 ns (``tx_data[0]``)
     - +0.246 ns (``tx_frame``)

Rounded down to the picosecond, a lane of ``rrs48`` may therefore arrive at
the transceiver up to 39 ps (7 fF) later than ``tx_fclk``, or up to 94 ps
(18 fF) earlier, with the load figures counted at the slow corner's 5.2 ps
per fF as for ``rrs`` (`Lane routing to the transceiver`_). As on ``rrs``, the mismatch and the
``core_clk`` duty error add at the transceiver, so the chip must keep their
sum within 0.374 ns with the lane late and 0.162 ns with it early.

Scan chains
-----------

``rrs48`` keeps the ten chains of ``rrs``, with longer core chains. We traced
them from the hand-off netlist with ``sim/scan_chains.py``:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 6
     - ``core_clk``
     - 1,378
   * - 7
     - ``core_clk``
     - 1,371
   * - 8
     - ``rx_fclk``
     - 607
   * - 9
     - ``ring_clk``
     - 110

That makes 11,734 scan flops. The shift simulation (``make LEVEL=rrs48
sim-scan``) shifted every chain of this netlist with no wrong or unknown
bit.

Hand-off views of ``rrs48``
---------------------------

``make LEVEL=rrs48 handoff`` writes the same files as for ``rrs`` into
``build/rrs48/views``, with an SDC for each mode and corner (`Hand-off
views`_). The cell keeps the name ``rrs`` in the LEF, the Liberty views and
the netlist, so a chip that takes both levels must rename one of them. The
LEF gives a block of 2,583.82 x 2,404.48 um.

``make LEVEL=rrs48 check-handoff`` read back every view of release 1.6's
layout and passed. In every mode, corner and check the worst slack on the
views equals the project's constraints' to the picosecond (for example setup
+0.040 ns and hold +0.095 ns at ss in ``func``, and hold +0.094 ns at ff in
both modes). Each of the twelve figures also lies within 0.5 ps of the
release 1.6 run of ``rrs48``, at the same endpoint.

Sign-off state
--------------

``rrs48`` is not signed off in release 1.6. The sign-off's release 1.6 run
of ``rrs48`` ended in SIGNOFF OPEN, with 28 checks passed and the goals
open on the die area alone, which misses the specification's goal by 4.4 %
and stands in the pending list. Throughput and latency meet theirs, with
one accept per 6.0 cycles and 4 cycles from accept to request.

The clock check passes. The port skew of ``rx_fclk`` in functional mode
reads 0.145 ns at ss, 0.040 ns at tt and 0.039 ns at ff against 0.5 ns,
where the first release 1.5 layout, without the fence's lead cells and the
stronger tree cells, read 0.741 ns at ss and failed. Slack in both modes at
the three corners, equivalence, crossings, the grid, antennas, static drop,
DRC, LVS, the testbench with its coverage and mutants, and the gate-level
runs passed as well. The run read:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``rrs48``
   * - worst setup slack
     - 0 ns
     - +0.040 ns (``tx_data[0]``, ss), +0.463 ns off the request lanes
       (bank 1, ss)
   * - worst hold slack
     - 0 ns
     - +0.094 ns off the request lanes (scan input of
       ``u_busy_rx.rise_data[0]``, ff, both modes), +0.095 ns on them
       (``tx_data[7]``, ss)
   * - ``rx_fclk`` port skew, ss
     - 0.5 ns
     - 0.145 ns (falling ``rx_data[1]`` capture flop)
   * - clock slew, tt
     - 150 ps
     - 122.4 ps
   * - DRC violations (SRAMs as black boxes, density not checked)
     - 0
     - 0
   * - mutants caught
     - 85 %
     - 93.3 % (28 of 30), control logic 95 % (19 of 20, limit 70 %)
   * - line and branch coverage
     - 90 %
     - 99.1 % and 98.4 %

Mutants 29, 32 and 91 survived. Mutant 32 is the change that survived as
mutant 33 on ``rrs``. The sign-off's run on a clean-clone rebuild of the
same layout (commit cf9643c, with the short-event patterns of commit
6397eaa) read every layout figure above again, 96.7 % of all mutants and
95 % of control mutants with 32 caught, and 99.3 % and 98.7 % of lines and
branches (*Release 1.6 at one commit*).

The project's own checks on release 1.6's layout gave the following:

- clock tree: passes, insertion 3.215 ns and skew 0.544 ns,
- lane report: passes at every corner,
- timed release simulation: passes at the slow and the fast corner,
- ``rx_fclk`` spread, utilization, clock slew at every corner and mode, the
  reset simulation, the shift simulation and the read-back of the views:
  pass.

The seed sweep of the testbench on the RTL of ``rrs48`` (``make
LEVEL=rrs48 check-seeds``, bench seeds 1 to 20) passed 240 of 240 runs on
release 1.6's RTL (commit 18342fe), and ``reconcile`` again at 1 to 20 with
the patterns for mutant 33.

Open items
==========

- The chip must keep the high phase of ``core_clk`` at the block's pin at
  most 0.156 ns longer and 0.378 ns shorter than half a period on ``rrs``
  (0.162 and 0.374 ns on ``rrs48``), less any mismatch between a lane and
  ``tx_fclk`` (`Lane routing to the transceiver`_). No run models a duty
  error at the pin.
- Both levels miss the specification's die area goal on release 1.6's
  layouts, ``rrs`` by 4.9 % and ``rrs48`` by 4.4 %. The release 1.6 run of
  each ended in SIGNOFF OPEN on this goal alone.
- No check times the paths from a reset pin through the flops' asynchronous
  set and clear arcs to their data pins against the clock. The timed release
  simulation meets them only at its own assertion phases.
- The block's duty distortion rests on the trim cells of the launch
  branch taking back what the trunk, the tap buffer and the branch wire add
  to the rising edge. The last trim cell of ``rrs`` and the last two of
  ``rrs48`` are swapped on the routed database, and a change of the trunk, the tree or the branch moves the
  balance. Only the lane report of each build shows by how much.
- A core reset assertion that reaches the ``tx_fclk`` gate within its
  latch's setup and hold window can leave the latch metastable and cut the
  last high phase short. The timed release simulation does not model
  metastability.
- The SRAM views are typical only. Every timing figure that includes an SRAM
  path rests on them with a 10 % derate and is an estimate.
- No testbench run covers the cases at a margin of 0 in which a front end
  holds one event more than the full term counts, an idle shorter than a
  frame that no frame samples, or a persistence of 1 with done kills
  (*Florissant-RRS design review*, Q1, Q3 and Q4). They rest on the
  specification's argument, and a margin of 1 or more covers the first two.
- An agreeing front end that never idles counts the dones of its lost
  frames as lag, so it is held up to seven events early, and for a while
  after eight lost frames that carried its dones (*Florissant-RRS
  specification*, Frame gaps).
- Nothing is held during a loss of busy-return frames, so a front end slower
  than its model gains its lag unseen while the frames are lost. The hold
  comes at the first busy frame after the loss, and a loss long enough for
  that lag to pass the margin is covered by nothing (`Lost busy-return
  frames`_).
- An accept decided at the edge of the first dispatch after a long loss
  still issues, since its decision cannot see the loss, so a front end can
  take one accept after the busy frame that starts the hold.
- A frame can still be lost without a frame gap for links 4 to 7 of a bank
  in one case (*Florissant-RRS specification*, Frame gaps): two lane faults
  within one frame (a missing or split marker right after a frame and an
  early marker while the deframer is unlocked) together with a synchronizer
  that delays the frame's pointer by one cycle. A link that was idle at the
  frame before can then be left with its balance one away from the truth
  until it next idles or its balance is armed again after a later gap. Both
  alignment and frame error counts show the faults.

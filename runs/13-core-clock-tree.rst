core_clk tree margins
=====================

Release 1.0.1 met the core_clk targets with almost nothing to spare: 3.500 ns
of insertion against 3.5 ns and 0.586 ns of skew against 0.6 ns, at the slow
corner with OCV, over all 9,237 sinks with the SRAM clock pins. Release 1.0
had 3.230 and 0.478 ns. This record gives the cause, the changes to the
clock tree stage that were tried, and the tree that the release keeps.

Every figure below is from ``make check-clock-tree`` (``scripts/clock_tree.tcl``)
on a routed database with the slow SPEF of its hand-off views, unless a row
says that it is a placement or global-route estimate.

Cause
-----

The check now prints the path of the latest and the earliest sink. On the
release databases it reads as follows (late arrival at each driver output,
ns).

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0, latest ``g_bank[3].u_bank.now[10]``
     - release 1.0.1, latest ``g_bank[4].u_bank.link[0].next_time[3]``
   * - trunk buffer at the pin
     - ``clkbuf_16`` 0.537 (1114.6, 10.9)
     - ``clkbuf_16`` 0.519 (1114.6, 10.9)
   * - ``core_clk_tap_buf``
     - ``clkbuf_16`` 1.136 (1351.5, 1060.8), fanout 2
     - ``clkbuf_16`` 1.000 (1351.0, 1052.6), fanout 1
   * - root of the builder's tree
     - none
     - ``inv_16`` 1.193 (1113.2, 1001.0)
   * - hubs
     - ``inv_2`` 1.489, ``clkinv_16`` 1.842 (706.1, 1422.6)
     - ``clkinv_16`` 1.550 (1026.3, 1164.2), fanout 11
   * - distribution
     - ``buf_12`` 2.342, ``buf_8`` 2.808
     - ``clkbuf_2`` 2.070 (fanout 1), ``buf_12`` 2.493, ``buf_4`` 2.839
   * - gate and branch
     - none
     - ``sdlclkp_4`` 3.180, ``inv_4`` 3.336, ``clkinv_8`` 3.497 (390.5, 1678.2)
   * - leaf
     - ``buf_2`` 3.229 (560.3, 1137.0)
     - (the branch inverter above)
   * - sink arrival
     - 3.230
     - 3.500

The earliest sinks were ``u_admit.margin[2]`` on release 1.0 (2.644 ns early,
behind ``u_admit.config_gate`` and two branch inverters) and the clock pin
``clk0`` of ``u_history.memory[0]`` on release 1.0.1 (2.796 ns early,
3.090 ns late), reached through ``buf_16``, ``buf_12``, ``buf_6``,
``clkbuf_8`` and ``buf_6`` with fanout 1 on three of them.

Both releases hand the tree builder the same sinks and options. The netlist
and placement changed with release 1.0.1, and the builder chose a deeper
tree:

.. list-table::
   :header-rows: 1

   * - tree below ``core_clk_tap`` (builder's report)
     - release 1.0
     - release 1.0.1
   * - buffers, leaf buffers
     - 528, 460
     - 452, 332
   * - path depth
     - 5 to 7
     - 7 to 9
   * - latency from the tap, builder's estimate
     - 1.965 to 2.139 ns
     - 2.191 to 2.356 ns

On release 1.0.1 the tap feeds a single root inverter 240 um west of it,
which feeds two hubs. Their spokes of 0.7 to 1 mm each end in a buffer of
fanout 1 (19 cells, sizes from ``buf_2`` to ``buf_16``), and the clock gates
sit at depth 6 below the tap instead of 4. Each level costs 0.3 to 0.45 ns at
the slow corner. The change of extraction in release 1.0.1 (OpenROAD's in
place of the router's) adds only 0.027 ns: the database of release 1.0 reads
3.257 and 0.485 ns with the new extraction.

Two kinds of sink pull the builder's target down:

- The 14 SRAM clock pins lie across their macros from the logic, at the
  die's bottom corners and west edge. The builder reaches them through chains
  of single buffers and balances the rest of the tree against them. On the
  same placement, with the same options, keeping these pins off the builder
  took its depth from 7 to 8 down to 5 to 7 levels, and its latency from 2.276
  to 2.467 ns down to 1.901 to 2.047 ns.
- Two clock gates of ``u_reconcile`` (capture and dispatch) each drive 80 to
  96 registers spread over about 400 x 880 um. Their branches needed three
  levels and 0.88 and 0.98 ns, against about 0.37 ns for most branches.

The skew rose because the early SRAM pin led the registers' median by 0.28 ns
once routed, where the placement estimate had shown less than the 0.15 ns at
which the post-tree step delays a pin.

Changes
-------

- The tap is placed at the centroid of the core_clk sinks, where the builder
  roots its tree, not at the banks' centroid. The trunk runs straight north
  from the pin to (1160.9, 1028.0), and ``core_clk_tap_buf`` still drives
  ``core_clk_tap`` from the trunk net ``core_clk_trunk_1``.
- A clock gate whose registers spread wider than a leaf cluster (200 um, 50
  sinks) is copied, with one copy at each group of its registers. Nine gates
  got 28 copies, and the longest core_clk branch fell to 0.61 ns.
- Tried and withdrawn (see `The tree of the release`_): the SRAM clock pins
  are taken off the clock before the trees are built.
  After them, each pin gets a ``clkbuf_16`` placed at the driver of a
  register tree net and wired out to the pin, with a repeater every 1,000 um.
  The net is the one whose arrival, with the buffers and their wire, comes
  nearest the registers' median, two levels below the tap or deeper and
  behind an even number of inverters. A pin that trails by more than 0.1 ns
  takes its first buffer up the tree, and one that leads by more than
  0.15 ns gets a ``clkbuf_2`` in front of it.

No SRAM pin is clocked early or late on purpose. The read paths from
``dout1`` had 3.67 ns of setup slack on release 1.0.1, so they need no early
clock.

Runs
----

The tree stage ran from the placed database of release 1.0.1 each time.
Placement and global-route rows are estimates from the same check on the
stage's database.

.. list-table::
   :header-rows: 1

   * - run
     - insertion
     - skew
     - note
   * - release 1.0.1, tree stage, placement estimate
     - 3.429
     - 0.409
     - routed: 3.500 and 0.586
   * - tap at the sinks' centroid, placement estimate
     - 3.226
     - 0.378
     - same tree shape, shorter trunk
   * - and gate copies, placement estimate
     - 3.480
     - 0.462
     - builder went deeper; latest and earliest sinks were SRAM pins
   * - and SRAM pins off the builder, one ``clkbuf_8`` each, placement estimate
     - 3.109
     - 0.421
     - registers 2.868 to 3.063 ns late
   * - same, routed and extracted (commit 2a28c4b)
     - 3.182
     - 0.531
     - sign-off: 0.889 ns slew at ``u_history.memory[0]/clk1``, limit 0.75 ns
   * - ``clkbuf_16`` and repeaters for the SRAM pins, placement estimate
     - 3.130
     - 0.469
     -
   * - same, global route estimate
     - 3.042
     - 0.502
     - both extremes SRAM pins
   * - same, routed and extracted (commit 6974de9)
     - 3.161
     - 0.560
     - trial

Two attempts at the SRAM buffers failed at the tree stage. Repeaters every
450 um made the chain to ``u_history.memory[0]/clk1`` 0.3 ns too slow, and
moving its first buffer up the tree until it met the median took it first
onto an inverted net (the pin then ran on the falling edge) and then onto
``core_clk_tap`` itself, which slowed the tap by 0.11 ns for every sink. The
buffers are now fed only from nets two levels below the tap or deeper with
an even number of inverters above them.

Routing spreads the registers by about 0.1 ns either way from their
placement estimates (2.868 to 3.063 ns estimated, 2.824 to 3.182 ns routed in
the run of 2a28c4b). The spread comes in whole subtrees: 136 registers under
four neighbouring leaves sit below 2.84 ns and 62 under another group above
3.16 ns. The ``clk1`` pins, wired across their macros, route up to 0.29 ns
earlier than their estimates, and one of them is again the earliest sink:

.. code-block:: text

   latest arrival       3.161 ns  g_bank\[3\].u_bank.occupancy\[53\]$_DFF_PP0_/CLK
   earliest arrival     2.495 ns  g_bank\[0\].u_bank.sram.memory/clk1
   SRAM clock pins      2.757 to 3.131 ns (late)
   common path credit   0.106 ns  at core_clk_tap_buf/X
   skew                 0.560 ns  (limit 0.600)
   insertion delay      3.161 ns  (limit 3.500)

We also tried a trim of the leaf drivers in the ECO step on the routed
database, one size up for a leaf more than 0.12 ns after the median and one
down for one more than 0.12 ns before it. It resized 58 drivers and made the
ECO's own worst slacks worse (setup -0.059 to -0.194 ns, hold -0.116 to
-0.200 ns with the flow constraints), and it read the arrivals of the fast
corner, so it was dropped.

Before and after
----------------

The table sets the trial of 6974de9 beside release 1.0.1. The release's own
figures are in its run record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - trial of 6974de9
     - run
   * - core_clk insertion, ss with OCV
     - 3.500 ns
     - 3.161 ns
     - ``make check-clock-tree``
   * - core_clk skew, ss with OCV
     - 0.586 ns
     - 0.560 ns
     - ``make check-clock-tree``
   * - rx_fclk spread, ss and ff
     - 0.239, 0.132 ns
     - 0.241, 0.133 ns
     - ``make check-lanes``
   * - worst hold, ff
     - +0.128 ns
     - +0.125 ns
     - sign-off, ``--only slack,electrical,clocks``
   * - worst setup, ss (request lanes)
     - +0.063 ns
     - +0.063 ns
     - sign-off, ``--only slack,electrical,clocks``
   * - port registers from the mean arrival, core_clk and rx_fclk, ss
     - 0.159, 0.325 ns
     - 0.085, 0.498 ns
     - sign-off, ``--only slack,electrical,clocks``
   * - clock power
     - 12.59 mW
     - 13.30 mW (+5.6 %)
     - sign-off, ``--only power``
   * - total power
     - 85.20 mW
     - 85.82 mW (+0.7 %)
     - sign-off, ``--only power``

The sign-off's slack, electrical and clocks groups passed on this trial
(45, 19 and 22 items). Its own figures put the core_clk latency at 2.841 ns
(3.204 ns on release 1.0.1).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 258 s
   PASS  slack        45 of 45 items passed, 259 s
   PASS  clocks       22 of 22 items passed, 452 s
   port_skew/func/ss_100C_1v60/rx_fclk: 0.49827 ns (at most 0.5),
     u_busy_rx.fall_frame$_DFF_N_/CLK at 1.889, mean 2.388

The rx_fclk tree came out deeper in this run (6 to 7 levels and 2.056 to
2.079 ns from its root, against 5 to 6 levels and 1.446 to 1.516 ns on
release 1.0.1), although no step for rx_fclk was changed. The mean arrival of
its registers rose from 1.773 to 2.388 ns while the fenced capture flops stayed
near 1.9 ns, so the rx_fclk port check passes by 2 ps.

Check seen to fail
------------------

The path report was run on a copy of that trial's database in which the
latest sink's clock pin was moved behind an ``and2_1`` whose other input is
left floating. The check stopped with exit 2 and wrote no verdict:

.. code-block:: text

   ERROR: clock path of g_bank\[3\].u_bank.occupancy\[53\]$_DFF_PP0_/CLK does not reach the core_clk port

The tree of the release
-----------------------

The SRAM branches of 6974de9 cost 0.71 mW of clock power, and with the new
request-launch branch the skew came out at 0.545 ns, so the release takes
the tap at the sinks' centroid and the copied gates, and leaves the SRAM
clock pins on the register tree as before. After the tree, a pin that leads
the registers' median by 0.1 ns (0.15 ns before) gets its delay buffer,
since routing moved the earliest pin of release 1.0.1 from under 0.15 to
0.28 ns ahead. Five pins took one on the trial layout. The launch branch
(*Duty cycle of the forwarded clock*) places the launch flops between the
earliest and the latest register.

.. list-table::
   :header-rows: 1

   * - trial layout, routed and extracted
     - insertion
     - skew
     - rx_fclk spread, ss and ff
     - clock power, total power
   * - SRAM branches of 6974de9 with the new launch branch
     - 3.194 ns
     - 0.545 ns
     - not read
     - not run
   * - SRAM pins on the builder, pins 0.15 ns early delayed
     - 3.287 ns (a launch flop)
     - 0.516 ns
     - not read
     - not run
   * - SRAM pins on the builder, 0.1 ns early delayed (29a9242)
     - 3.262 ns
     - 0.437 ns
     - 0.242, 0.133 ns
     - 12.72 mW (+1.0 %), 85.28 mW (+0.1 %)

On the last trial the sign-off's slack, electrical and clocks groups passed:
the core_clk and rx_fclk port registers sat 0.096 and 0.352 ns from their
means (limit 0.5 ns), the clock-pin slew at tt read 137.5 ps (limit 150 ps)
and the worst hold at ff +0.142 ns. The release run gives the final figures.

Open
----

- The skew and insertion margins follow the tree builder's choice on each
  build, which routing then scatters by about 0.1 ns a subtree; the release
  run's figures are those of one build.
- The rx_fclk frame FIFO entry gates (four gates of 113 registers over about
  400 x 870 um, branches of 0.82 to 0.90 ns) are the rx_fclk counterpart of
  the split core_clk gates; splitting them was not tried.
- The sign-off's equivalence check of a netlist with copied clock gates runs
  only in the whole sign-off.
- The clock-tree check counts the sinks that it reaches from the port, so a
  register whose leaf driver has lost its input drops out of the count
  instead of failing the check. On a copy of the release 1.0.1 database with
  one leaf input cut, the check passed with 9,221 sinks. It also takes the
  half period off a sink behind an odd number of inverters, so an SRAM pin
  clocked on the wrong edge would read as on time.

core_clk insertion on release 1.5's placement
=============================================

Release 1.5's layouts miss the specification's 3.5 ns of core_clk insertion
(3.600 ns on ``rrs``, 3.523 ns on ``rrs48``). This record gives the cause, the
change to the clock tree stage and its figures on the same placed databases.

Every tree figure is from ``scripts/clock_tree.tcl`` (the script of ``make
check-clock-tree``) at ss with OCV, on a slow SPEF extracted as the hand-off's
is but from the routed DEF ahead of fill. The final databases with fill,
built by the flow's own steps from the same routed databases, read the same
insertion and skew to the picosecond. Each trial ran the stage from
release 1.5's placed database (commit c89b584) through global and detailed
routing, the routed ECO and the lane stage, at four threads. The pipeline
gave release 1.5's figures again from its own placement (3.600 and 0.630 ns
on ``rrs`` before the ECO, 3.523 and 0.596 ns on ``rrs48``) and the same lane
reports, so the rows below compare like with like.

Cause
-----

The flow's stages did not change between releases 1.4 and 1.5. The netlist
grew, and the die with it (core of ``rrs`` 5.34 mm2, against 5.04 mm2 on
release 1.3.1's layout, which release 1.4 kept through its ECO), and the
builder drew a different tree. Below the tap it spends about 0.5 ns a level,
because its upper nets run 0.7 to 1.6 mm with edges of 0.4 to 0.5 ns at ss:

.. code-block:: text

   rrs, latest sink, release 1.5 (arrival at the driver's output)
   core_clk_tap_buf            clkbuf_16  0.952   fanout 2
   clkbuf_0_core_clk_tap       clkinv_16  1.418   fanout 4, 1,625 um, edge 0.490 ns
   clkbuf_2_0_0_core_clk_tap   clkinv_16  1.991
   clkbuf_3_2__f_core_clk_tap  clkinv_16  2.551
   clkbuf_leaf_14_core_clk_tap clkinv_8   3.066   fanout 22
   tail_gate.u_gate            sdlclkp_4  3.597

- On ``rrs`` the tap buffer, a ``clkbuf_16``, drives a root inverter of the
  builder's 300 um away and nothing else. That level costs 0.46 ns. On
  ``rrs48`` the same level was taken out in release 1.3 by inverters at the
  trunk's head and tap.
- On ``rrs48`` the builder took ``buf_16`` and ``buf_12`` for two upper
  levels, at 0.52 to 0.56 ns each, and ``inv_12`` and ``inv_8`` below.
- Every level below the tap carries an edge of 0.3 to 0.5 ns, so the clock
  gates see 0.33 to 0.46 ns at their clock pins and take 0.45 to 0.54 ns.

Change
------

- ``rrs`` takes ``clkinv_16`` at the trunk's head and tap, as ``rrs48``
  does. The tap then drives the roots of the half trees itself.
- ``rrs48``'s tree is built from clock inverters and clock buffers alone,
  each loaded to at most a quarter of its capacitance limit
  (``CORE_CLK_BUF_LIST``, ``CORE_CLK_CAP_DERATE``). On ``rrs`` the clock
  cells built a branch of ``clkinv_2`` cells to the history SRAMs that routed
  0.14 ns earlier than its estimate (skew 0.693 and 0.711 ns in two trials),
  and the load share alone gave a later tree (3.13 and 3.21 ns at the tree
  stage against 3.08 ns), so ``rrs`` keeps the builder's own choice.
- rx_fclk and ring_clk get their trees in a call of their own ahead of
  core_clk's. Built in one call, as before, their trees changed with any
  option of core_clk's, and ``rrs48``'s lane stage names three of rx_fclk's
  tree cells. The new rx_fclk tree has a ``clkbuf_8``, a ``clkinv_4`` and an
  ``inv_2`` in those places, with the same arrival at the frame FIFO's gates
  (2.105 against 2.123 ns), and the lane stage now sizes them to
  ``clkbuf_16``, ``clkinv_16`` and ``clkinv_8``.
- Both levels take the first delay stage out of the request launch branch.
  With all three the launch flops came about 0.25 ns after the registers'
  median and were the latest sinks (3.343 ns on ``rrs``). Without it they
  come 0.01 ns (``rrs``) and 0.14 ns (``rrs48``) ahead of it.

Figures
-------

=====================================  =================  =================  =================  =================
figure (ss unless named)               ``rrs`` before     ``rrs`` after      ``rrs48`` before   ``rrs48`` after
=====================================  =================  =================  =================  =================
core_clk insertion (ns)                3.600              3.246              3.523              3.352
core_clk skew (ns)                     0.630              0.527              0.596              0.556
registers, late arrival (ns)           3.249 to 3.600     2.903 to 3.246     3.134 to 3.523     2.988 to 3.352
SRAM clock pins, late (ns)             3.319 to 3.477     2.956 to 3.148     3.285 to 3.462     3.108 to 3.245
request launch flops, late (ns)        3.18               3.09               3.33               3.07
tree stage estimate, latest (ns)       3.380              3.084              3.454              3.198
routed ECO, setup and hold (ns)        +0.051, +0.083     +0.051, +0.083     +0.053, +0.081     +0.053, +0.081
tx_fclk distortion, ss, tt, ff (ns)    -0.010, +0.020,    -0.003, +0.011,    +0.010, +0.024,    -0.017, +0.004,
                                       +0.027             +0.022             +0.030             +0.016
request lanes, ss (ns)                 -0.246 to          -0.252 to          -0.268 to          -0.241 to
                                       +0.018             +0.014             +0.002             +0.025
busy-return lanes, least margin, ss    0.045              0.050              0.033              0.028
rx_fclk spread (ns)                    0.044              0.043              0.050              0.048
rx_fclk register tree, late (ns)       not read           not read           2.662 to 2.792     2.502 to 2.665
sign-off setup, hold, worst (ns)       +0.041, +0.094     +0.039, +0.094     +0.039, +0.092     +0.040, +0.091
sign-off port skew, ss, core_clk (ns)  not read           0.172              not read           0.152
sign-off port skew, ss, rx_fclk (ns)   0.094              0.087              0.364              0.204
sign-off clock-pin slew, tt (ps)       136                146                139                142
=====================================  =================  =================  =================  =================

The ``before`` columns of the lane figures and of the ECO on ``rrs`` are
release 1.5's reports, which the trial pipeline repeats exactly on
``rrs48``. The busy-return lanes of ``rrs48`` keep 0.005 ns less margin. The ``rrs`` skew of
0.630 ns is the figure before the routed ECO, as the trial reads it; the
release reads 0.569 ns after the ECO's trim cells. The lane report passes at
ss, tt and ff on both levels after the change.

The sign-off's ``slack``, ``electrical`` and ``clocks`` groups (``signoff run
CONFIG --only slack,electrical,clocks`` with an output folder of its own) pass
on both new final databases. Their ``before`` figures are release 1.5's
sign-off runs. The clock-pin slew of ``rrs`` keeps 4 ps to its 150 ps limit.

Not run
-------

- No whole sign-off, and no release run. Of the sign-off's groups only the
  three above ran on the new layouts.
- The hand-off views, the timed release simulation, the reset and scan
  simulations, ``make check-clock-slew`` and ``make check-handoff`` were not
  run. ring_clk's tree changed too, and only the sign-off's groups above
  judge it.
- Each level ran from one placement. The builder's result moved by up to
  0.25 ns between trials with the same options in another call order, and
  the next layout starts from a new synthesis.

Release 1.6's netlist of ``rrs48``
----------------------------------

Release 1.6 adds two flops a link. From the new synthesis and placement, the
settings above give ``rrs`` 3.152 ns and 0.540 ns, but ``rrs48`` misses both
limits:

.. code-block:: text

   latest  g_bank[4].u_bank.fetch[20]  3.565 ns
     clkinv_16 (tap) 0.918, clkbuf_16 1.356, clkinv_16 1.702, clkinv_16 2.207,
     clkinv_4 2.622 (fanout 2), clkinv_16 3.055 (fanout 49), sdlclkp_4 3.564
   earliest  u_req_tx.launch.frame_flop  2.679 ns
   skew 0.798 ns, insertion 3.565 ns

The builder used a ``clkinv_4`` to drive two leaf inverters of 49 registers
each, and that level alone costs 0.42 ns. We ran each trial below from the
same placed database through the tree, both routers, the routed ECO, the
lane stage and the final steps, at four threads, and read the tree on the
slow SPEF as ``make check-clock-tree`` does.

==============================================  =========  ========  ===============================
``rrs48`` core_clk tree settings                insertion  skew      note
==============================================  =========  ========  ===============================
size 2 to 16 clock cells, load 0.25 (before)    3.565      0.798
builder's own cells, launch stage kept          not read   not read  stopped after the tree stage
                                                                     (estimate 2.58 to 2.83 ns from
                                                                     the tap, against 2.06 to 2.28)
size 8 and 16 cells, load 0.25, stage kept      3.372      0.716     launch flops latest
size 8 and 16 cells, load 0.5, stage kept       3.378      0.608     register latest
size 8 and 16 cells, load 0.2, stage out        3.522      0.663     lanes and slew not run
size 8 and 16 cells, load 0.25, stage out       3.215      0.544     committed
==============================================  =========  ========  ===============================

With all three delay stages the launch flops came 0.18 ns after the latest
register (3.372 against 3.194 ns), so the first stage stays out. On the
committed layout the lane report passes at ss, ff and tt (tx_fclk distortion
-0.017, +0.015 and +0.004 ns), the rx_fclk spread is 0.043 ns and the clock
slew check passes in both modes at every corner (worst 0.460 ns at ss). The
least busy-return margin at ss is 0.015 ns (0.027 ns on the trial with the
stage kept). The routed ECO ends at setup +0.050 ns and hold +0.084 ns.

Not run on this layout: the sign-off's groups, the hand-off views beyond the
three SPEF files, and any second placement or thread count. The skew keeps
0.056 ns to the specification's limit, and the builder moved by up to 0.25 ns
between trials before.

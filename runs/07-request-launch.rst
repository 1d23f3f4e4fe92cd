Sign-off of the request launch
==============================

The baseline sign-off (*Baseline sign-off at RTL freeze*) failed the request
lanes against the falling edge of ``tx_fclk`` at every corner. This record
covers the changed launch and the clock tree settings that followed it. The
builds were made from the working tree between commits 8941c66 and 3a80ca8,
before the ring handshake change was merged, in a build folder of their own,
and signed off with ``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions`` on a copy of the
configuration that names that folder.

Budget
------

The lanes and the falling edge of ``tx_fclk`` both start at the rising edge of
``core_clk``. With the window of the specification taken at the pins and the
0.35 ns setup and 0.05 ns hold uncertainty, a lane must switch between
0.35 ns before and 0.05 ns after that edge. Below the common clock point each
side has about 1 ns of launch path, and 5 % OCV on both costs about 0.1 ns, so
the lanes' own rise and fall spread and the spread of the clock's edges must
together stay under 0.1 ns at the slow corner. The two arcs of an XOR2 that
make a falling output differ by 0.14 ns there (0.209 and 0.379 ns for
``xor2_2`` at 12 fF), so no launch through a toggle-flop XOR can fit. A gate
on the leaf with a delay stage gives each ``tx_fclk`` edge one fixed path. The
cells were chosen from the Liberty tables of the three corners: the lane flop
(``sdfrtp_1`` after scan) with a ``clkbuf_2`` port buffer spreads 0.06 ns
between its rising and falling edges at ss, and ``nor2b_4``,
``clkdlybuf4s18_2``, ``dlygate4sd1_1`` and ``clkbuf_2`` put the falling edge of
``tx_fclk`` about 0.12 ns behind the lanes at ss and 0.08 ns at ff.

First layout
------------

The flow's own timer gave no common-path credit between ``core_clk`` and the
generated ``tx_fclk`` and read -0.32 ns, but the sign-off timer credits the
tree above the launch leaf (0.38 ns at ss):

.. code-block:: text

   3.993 ^ tx_launch_leaf/X (clkbuf_8)
   4.796 v u_req_tx.launch.lane[8].flop/Q (sdfrtp_1)
   5.047 v u_req_tx.launch.lane[8].port/X (clkbuf_2)       data arrival
   4.656 v u_req_tx.launch.fclk_port/X (clkbuf_2)           tx_fclk falls (early)
   -0.350 clock uncertainty   +0.380 clock reconvergence pessimism   +0.400 output delay
   0.039   slack (MET)

.. list-table::
   :header-rows: 1

   * - request lanes, sign-off
     - baseline, 989612a
     - changed launch
   * - setup slack, ss
     - -0.646 ns
     - +0.037 ns
   * - hold slack, ss
     - -0.439 ns
     - +0.095 ns
   * - setup slack, tt
     - -0.328 ns
     - +0.062 ns
   * - hold slack, tt
     - -0.052 ns
     - +0.207 ns
   * - setup slack, ff
     - -0.192 ns
     - +0.060 ns
   * - hold slack, ff
     - +0.085 ns
     - +0.255 ns

Slack, electrical, clocks, sdc, constrained and exceptions all passed on that
layout. The lane report measured every lane within -0.232 to +0.036 ns of half
a period before ``tx_fclk`` rises at ss and within -0.135 to -0.049 ns at ff,
against ±0.4 ns. The setup side at ss keeps only 0.037 ns; a slower delay
stage would centre the window, but it would change the RTL text and draw the
synthesis anew, so it was left as it is.

The first layout also showed that the flow's floorplan repair removed the
port buffers and the delay stage as spare buffers, so the launch cells are
now kept through placement, and that the fill step covered the notch, so the
fill is taken out there after the fill step.

Clock tree
----------

The new synthesis moved the tree builder to one level more: ``core_clk``
insertion rose to 3.90 ns and skew to 0.62 ns on the routed layout, both over
their limits. At placement, with the builder's defaults, insertion read
3.77 ns. Leaf clusters of 100, 150, 200 and 250 um across gave 4.19, 3.49,
3.17 and 4.28 ns, because the builder picks its own number of levels and
each level costs about 0.4 ns. Clusters of 50 sinks at most made no
difference against 40 or 64. Bounds on the builder's own skew of 0.15, 0.2
and 0.3 ns gave the same tree. With 200 um clusters the routed layout reads:

.. list-table::
   :header-rows: 1

   * - core_clk, ss with OCV
     - default clusters
     - 200 um clusters
   * - insertion delay
     - 3.896 ns
     - 3.230 ns
   * - skew over every sink
     - 0.619 ns
     - 0.478 ns

The insertion keeps 0.27 ns of margin. The skew keeps 0.12 ns, less than the
0.25 ns aimed at: the common path ends at the tap buffer about 1 ns from the
pin, and 5 % OCV on the 2.2 ns below it takes about 0.2 ns of the measured
skew before any real skew between sinks. Three attempts (cluster sizes,
cluster spans, the builder's skew bound) did not lower it, and it stays
listed in the README.

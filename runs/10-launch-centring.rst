Centring the request-lane window
================================

Release 1.0 met the request-lane window with setup +0.036 ns and hold
+0.098 ns at the slow corner, so the window sat 31 ps off its centre and the
chip had 36 ps left for load mismatch between a lane and ``tx_fclk``. The
same release left the enable of the ``tx_fclk`` gate untimed (review row L3).
This record covers the cell change that centres the window, the move of the
gate's enable to the synchronizer and the checks that now time it.

Choosing the cell
-----------------

We timed the hand-off netlist of the release build of 733913c with the
sign-off's SPEF of each corner and the project's functional constraints in
OpenSTA, once for each candidate, with one launch cell swapped in the netlist
and the parasitics unchanged. The table gives the worst lane slack over the
13 request lanes.

.. list-table::
   :header-rows: 1

   * - launch cell
     - setup, ss
     - hold, ss
     - setup less hold, ss
     - hold, tt
     - hold, ff
   * - as released (``nor2b_4``, ``clkdlybuf4s18_2``, ``dlygate4sd1_1``, ``clkbuf_2``)
     - +0.036
     - +0.098
     - -0.062
     - +0.209
     - +0.257
   * - gate ``nor2b_2``
     - +0.048
     - +0.085
     - -0.037
     - +0.204
     - +0.253
   * - gate ``nor2b_1``
     - +0.063
     - +0.071
     - -0.008
     - +0.193
     - +0.245
   * - delay ``clkdlybuf4s18_1``
     - +0.050
     - +0.083
     - -0.033
     - +0.217
     - +0.262
   * - delay ``clkdlybuf4s15_2``
     - +0.049
     - +0.083
     - -0.034
     - +0.218
     - +0.264
   * - delay ``clkdlybuf4s25_1``
     - +0.154
     - -0.033
     - +0.186
     - +0.164
     - +0.230
   * - trim ``dlygate4sd2_1``
     - +0.074
     - +0.056
     - +0.018
     - +0.189
     - +0.244
   * - trim ``dlymetal6s4s_1``
     - +0.092
     - +0.036
     - +0.056
     - +0.183
     - +0.242
   * - port ``clkbuf_4``
     - +0.070
     - +0.060
     - +0.010
     - +0.188
     - +0.243
   * - port ``clkbuf_1``
     - +0.041
     - +0.092
     - -0.052
     - +0.210
     - +0.258

Slack is in ns. The smallest gate comes nearest the centre, 8 ps, and keeps
the hold slack at the fast corner. A ``clkbuf_4`` port buffer on ``tx_fclk``
alone would come as near, but the lanes and ``tx_fclk`` would then leave
through different cells and meet the chip's loads with different drive
(review row L6). The longer trim cell lands 18 ps off, farther than the
smaller gate. The gate is therefore ``nor2b_1``.

The gate's enable
-----------------

The gate took its enable from the core reset after the scan bypass, so in
shift the enable came from the reset pin and no check could time it against
``core_clk``. It now takes the synchronizer's second stage in both modes. Two
data checks time the release at the gate against the falling edge (setup) and
the rising edge (hold) of ``core_clk`` at its clock input, with a multicycle
pair that moves them from the timer's default edges to the high phase after
the launching edge. The router's timer infers a clock-gating check on the same
gate, which the pair moved a full period late:

.. code-block:: text

   Endpoint: u_req_tx.launch.fclk_gate (falling clock gating-check end-point clocked by core_clk)
   12.475   12.475   clock core_clk (rise edge)
   -11.359   slack (VIOLATED)

The first build of the change therefore gave up hold repair (RSZ-0064) in
every stage. The layout's constraints now drop the data checks and the pair
and keep that inferred check, which times the same edges (setup +4.21 ns,
hold +1.12 ns at ss on that build).

The rising edge of ``tx_fclk``
------------------------------

The lane report measures each lane against the rising edge of ``tx_fclk``,
which comes from the falling edge of ``core_clk``. Release 1.0 had the lanes
0.155 ns inside the late bound at the slow corner. The layouts since put
them near the early bound:

.. list-table::
   :header-rows: 1

   * - slow corner
     - release 1.0
     - build of 87b256f
     - release 1.0.1 (1bcd474)
   * - lane offsets against half a period before ``tx_fclk`` rises
     - -0.042 to +0.245 ns
     - -0.316 to -0.049 ns
     - -0.383 to -0.109 ns
   * - ``tx_launch_leaf/X``, falling less rising edge less half a period
     - -0.197 ns
     - +0.052 ns
     - +0.118 ns
   * - ``fclk_gate/Y`` rise, after the leaf's falling edge
     - 0.193 ns (``nor2b_4``)
     - 0.199 ns (``nor2b_1``)
     - 0.198 ns (``nor2b_1``)

The edges at the launch leaf come from OpenSTA with the sign-off's
parasitics. The gate adds 6 ps to the rising edge, and swapping it on one
layout moves that edge by 17 ps. The rest of the move is the clock tree,
whose falling edge reaches the launch leaf later against its rising edge on
each new layout; the rx fence change of 1bcd474 rebuilt the tree and added
another 66 ps. The sign-off's check of the falling edge of ``tx_fclk`` does
not see it, since both of its sides start at the rising edge. The window
still holds at ±0.4 ns, by 17 ps at the slow corner, but only for a
``core_clk`` whose high phase at the pin is no longer than half a period
plus 17 ps (integration notes). Taking both edges of ``tx_fclk`` from the
rising edge of ``core_clk``, or balancing the tree for both edges, would end
the dependence; neither was tried in this release.

What was not done
-----------------

Only single cells were swapped, with the parasitics of the released layout,
and the new layout moves the figures by a few ps. Pairs of changes were not
tried.

Duty cycle of the forwarded clock
=================================

Requirement 4 places each request lane half a period before ``tx_fclk``
rises. ``tx_fclk`` rises on the falling edge of ``core_clk`` and falls on its
rising edge, so any difference between the delays of the two edges from the
``core_clk`` pin to the ``tx_fclk`` pin moves the rising edge against the
lanes one for one. The sign-off checks the lanes against the falling edge,
which leaves on the same ``core_clk`` edge as the lanes, and sees none of it.
This record covers the measurement on release 1.0.1, the new launch and
where the lanes now sit.

Release 1.0.1
-------------

``make tx-duty`` walks from the ``tx_fclk`` pin back to the ``core_clk`` pin
and gives, for every cell, the late arrival of the edge from a rising and
from a falling ``core_clk`` edge, and the cell's share of the difference. A
positive total shortens the high phase of ``tx_fclk``. We ran it (commit
ae070c3, with the constraints of 5d77a57) on the routed database and views
of the release rebuild of 5d77a57.

.. list-table::
   :header-rows: 1

   * - part of the path (ns)
     - ss
     - tt
     - ff
   * - port and trunk (``clkbuf_16`` pair)
     - -0.071
     - -0.037
     - -0.020
   * - tree builder's cells from the tap to the launch leaf
     - +0.230
     - +0.137
     - +0.110
   * - launch leaf (``clkbuf_8``)
     - -0.040
     - -0.021
     - -0.013
   * - gate (``nor2b_1``)
     - +0.079
     - +0.057
     - +0.047
   * - delay stage (``clkdlybuf4s18_2``)
     - +0.015
     - +0.003
     - -0.001
   * - trim (``dlygate4sd1_1``)
     - -0.107
     - -0.037
     - -0.020
   * - port buffer (``clkbuf_2``)
     - -0.001
     - +0.002
     - +0.003
   * - total
     - +0.105
     - +0.103
     - +0.104

Each share counts the wire into the cell with it, and the rows are rounded
each on its own, so a column may miss its total by a few ps.

The tree builder's cells between the tap and the launch leaf (``inv_16``,
``clkinv_16``, ``buf_8`` and two ``buf_6`` on this layout) slowed the
falling ``core_clk`` edge by 0.23 ns more than the rising one, and the NOR's
series PMOS added 0.08 ns. The trim cell took back 0.11 ns at ss but only
0.02 ns at ff. The total is near 0.10 ns at every corner by chance, and
depends on the branch that the tree builder draws to the leaf on each build
(-0.197 ns on release 1.0 against +0.118 ns here, up to the leaf). The
timed release simulation of 1.0.1 showed the same at ff: a high phase of
6.137 ns against 6.2375 ns.

On top of it, balancing the sign-off's setup and hold slack put the lanes
about 0.15 ns before the falling edge, since the setup uncertainty
(0.35 ns) exceeds the hold uncertainty (0.05 ns). Together the lanes sat
-0.383 to -0.109 ns from the window's centre at ss.

The new launch
--------------

- The gate is an integrated clock gate (``dlclkp_2``) behind a
  ``clkinv_2``, followed by a ``clkdlybuf4s18_1``, a ``clkbuf_1`` and the
  lanes' ``clkbuf_2`` port cell. Each has rise and fall delays within a few
  ps of each other at the loads they drive. The gate's latch takes the
  synchronized reset only while ``core_clk`` is high, so ``tx_fclk`` stays
  low in reset, starts with a rising edge and finishes the pulse that a reset
  assertion finds. Its enable is timed by the cell's own setup and hold.
- The launch leaf hangs on a branch of fixed cells, built by
  ``flow/cts_tx_branch.tcl`` and joined to the tap buffer once the tree
  stands: a ``clkbuf_16`` beside the tap, the wire to the notch corner, a
  ``clkdlybuf4s15_2``, a ``clkbuf_2`` and four ``buf_8``. The trunk, the tap
  buffer and the branch's own wire slow the rising edge more than the
  falling one, and the four ``buf_8``, whose falling edge is the slower one
  by about as much at each corner, take that back.
- The cells between the leaf and the pin set where the lanes sit. We moved
  the lanes as late as the sign-off's setup slack allows with margin, since
  with no distortion that moves them toward the centre of the pin window.

The trial layouts, all from the placement of the same netlist and timed with
the extracted views of each corner:

.. list-table::
   :header-rows: 1

   * - trial
     - distortion ss / tt / ff
     - lanes at ss (early, late)
     - lane setup, hold at ss
   * - gate ``dlclkp_1``, delay ``clkdlybuf4s25_1``; branch from the trunk wire (``clkbuf_8``, two ``clkdlybuf4s50_2``)
     - -0.120 / -0.077 / -0.051
     - -0.064, +0.203
     - -0.035, +0.176
   * - branch head ``clkbuf_16``, two ``buf_8``; delay ``clkdlybuf4s18_1`` and a ``clkbuf_2``
     - -0.045 / -0.027 / -0.014
     - -0.176, +0.081
     - not run
   * - branch joined at the tap buffer's output after the tree
     - +0.009 / +0.005 / +0.008
     - -0.229, +0.032
     - not run
   * - gate ``dlclkp_2``, stage ``clkbuf_1``
     - +0.001 / -0.002 / +0.004
     - -0.257, +0.008
     - +0.041, +0.094
   * - tap at the sinks' centroid (29a9242), branch ``clkdlybuf4s25_1``, ``clkbuf_1``, two ``buf_8``
     - -0.183 / -0.094 / -0.047
     - -0.086, +0.188
     - +0.041, +0.093
   * - branch ``clkdlybuf4s15_2`` and five ``buf_8``
     - +0.026 / +0.026 / +0.030
     - -0.281, -0.013
     - not run

With the tap moved to the centroid of the clock sinks (*core_clk tree
margins*), the tap buffer drives the tree's root as well as the branch, and
its rising edge and that of the branch head came out 0.1 ns slower than
their falling edges at ss, so two ``buf_8`` no longer sufficed. Five took
the distortion to +0.03 ns at every corner; four with a ``clkbuf_2`` in
place of the fifth, the release's branch, put it near zero.

The first trial left the lanes 35 ps past the setup bound at ss, and the
branch from the trunk wire ended the common clock path at the trunk buffer,
which cost 0.07 ns of credit in the skew of the whole tree. Joining the
branch at the tap buffer's output after the tree keeps the trunk common to
every sink. Single cells were swapped on the routed database of each trial
and timed with estimated wires first; the table gives only the layouts that
were routed and extracted.

Results
-------

The figures of the release come from the release run; see the release
record and the lane report.

Not checked
-----------

- The distortion is taken from late arrivals with the constraints' 5 %
  derates; the timed release simulation gives it without derates.
- No run models a ``core_clk`` duty error at the pin; the lane report gives
  the budget that the lanes leave for it.

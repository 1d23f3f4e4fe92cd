The 48-link layout
==================

Release 1.3 builds the same RTL with ``LINKS`` = 48 as the level ``rrs48``.
This record gives the first synthesis, the trial layouts that set its clock
tree and request launch, and the testbench run that fails at 48 links. Every
routed figure is from ``make check-clock-tree`` or ``make check-lanes`` on the
routed database with its hand-off SPEF, or from the sign-off's slack,
electrical and clocks checks (``make so-between``), at ss with OCV unless a
row says otherwise.

First synthesis
---------------

The 48-link RTL synthesized to 54,841 cells and 11,593 registers (0.558 mm2
of cells), against 45,901 and 9,958 at 40 links. The 40-link netlist of
this checkout is release 1.2's byte for byte, so the define that selects the
link count changes nothing for ``rrs``. The floorplan script sized the L at
45.9 % from this netlist: a die of 2,506.08 x 2,333.76 um (5,848,590 um2)
against the specification's goal of 5,950,000 um2. The cells by unit are in
the specification (The 48-link configuration).

Clock tree
----------

The stages of ``rrs`` ran unchanged on the first layout. Placement and
routing closed with no overflow and no router violation, and every path met
but the request launch, whose flops came 0.9 ns before the mean port
register at ss (port skew 0.900 ns against 0.5 ns, and the lanes' output
hold in shift at -0.088 ns). The tree was deeper than on ``rrs``:

.. code-block:: text

   latest arrival       3.913 ns  g_bank\[2\].u_bank.link\[7\].busy_line\[1\]$_DFF_PP0_/CLK
   earliest arrival     2.988 ns  u_req_tx.launch.frame_flop/CLK
   skew                 0.824 ns  (limit 0.600)
   insertion delay      3.913 ns  (limit 3.500)

With the tap buffer a ``clkbuf_16``, the builder put a root inverter of its
own 400 um west of the tap and built six levels below it, with a level of
single ``clkinv_2`` cells of fanout 1 and a level of ``clkbuf_8`` and
``clkbuf_16`` spanning up to 1.5 mm. Its own estimate from the tap was 2.43
to 2.64 ns, against 1.87 to 2.11 ns on ``rrs``.

.. list-table::
   :header-rows: 1

   * - trial
     - builder's levels, estimate
     - insertion
     - skew
     - note
   * - trunk of ``rrs`` (``clkbuf_16`` head and tap), launch branch of three
       delay stages
     - 6, 2.43 to 2.64 ns
     - 3.913 ns
     - 0.824 ns
     - launch flops earliest at 2.988 ns
   * - ``clkinv_16`` tap, branch head inverting back
     - 5, 2.06 to 2.31 ns
     - 3.335 ns
     - 0.533 ns
     - every register clocked on the falling edge at the pin, withdrawn
   * - ``clkinv_16`` head and tap
     - 5, 2.21 to 2.42 ns
     - 3.435 ns
     - 0.577 ns
     - lanes to -0.323 ns at ss (distortion +0.061 ns)
   * - the same, one trim cell a ``clkbuf_4`` set after the tree
     - 5, 2.21 to 2.42 ns
     - 3.478 ns
     - 0.605 ns
     - lanes within 0.30 ns, skew over the specification's 0.6 ns
   * - the same, and a ``clkbuf_2`` before each gate or free register
       leading the median by 0.08 ns at the tree stage (295 pins)
     - 5, 2.21 to 2.42 ns
     - 3.516 ns
     - 0.597 ns
     - withdrawn
   * - ``clkinv_16`` head and tap, trim cell swapped by the ECO on the
       routed database (kept)
     - 5, 2.21 to 2.42 ns
     - 3.436 ns
     - 0.578 ns
     - lanes within 0.30 ns, distortion +0.024 ns at ss

An inverting tap alone took a level out of the tree, but the builder keeps
an even number of inversions below its root, so every register took the
falling edge at the pin. Inverters at both the trunk's head and the tap keep
the edge and gave the same depth. With them the tap drives the roots of the
two half trees itself.

The trim cell's swap before routing moved the routed tree by 0.03 ns of
skew (0.577 to 0.605 ns), since the repair and placement after it changed.
The ECO therefore swaps it on the routed database (``ECO_SWAPS``), where only
its two nets are routed again, and the tree stays as routed.

The late arrivals spread over 0.37 ns. The earliest registers sit behind
``sdlclkp_1`` copies that drive one or two registers near the tap, and the
latest behind ``sdlclkp_4`` gates of eight registers in banks 1 and 2, which
routing delayed by up to 0.2 ns more than the tree stage's estimate (3.267
against 3.478 ns). Delaying the early ones at the tree stage did not help,
since routing moved the late end instead. The specification's 3.5 ns and
0.6 ns are met. Release 1.2's aims of 3.30 and 0.50 ns are not: after the
three trees above, the best reads 3.436 and 0.578 ns.

Request launch
--------------

The launch branch keeps its three delay stages (``TX_BRANCH_REMOVED`` empty),
which brought the launch flops from 0.9 ns before the mean port register to
within the sign-off's port skew bound. The inverting trunk gives the falling
``core_clk`` edge the extra delay that the buffers of ``rrs`` gave the rising
one, so with four ``buf_4`` trims the distortion read +0.061 ns at ss and
the lanes reached -0.323 ns. One ``clkbuf_4`` among them takes it to
+0.024 ns:

.. code-block:: text

   cell                         type             wire    from rise  from fall  share
   core_clk_trunk_buf_1         clkinv_16        -0.067  0.489      0.354      -0.068
   core_clk_tap_buf             clkinv_16        +0.001  0.924      0.798      +0.008
   tx_branch_trim_3             buf_4            -0.000  2.880      2.999      +0.047   (four buf_4)
   tx_branch_trim_3             clkbuf_4         -0.000  2.913      2.993      +0.008   (kept)

Testbench at 48 links
---------------------

The sign-off's bench check of ``rrs48`` fails one run, ``test=reconcile``,
on every seed tried (1 to 5):

.. code-block:: text

   BENCH FAIL reconcile, cycle 31498, 392937960: phantom: link 36 occupancy reads 0
   while its front end is busy, expected 1

The run adds a phantom event to links 3, 6, 9 and 36 at readout 300 and
reads their occupancies in four ring reads. A trace of the RTL run (the
occupancy of link 36 and the ring bytes) shows each read taking 21
``ring_clk`` cycles at 48 links against 20 at 40, since the ring passes a
sixth bank node. The fourth read's last request byte comes 299 core cycles
after the phantom is set, against 284 at 40 links, and the phantom drains at
300. The front end's own event, added before the correction, has drained by
then too. The reply follows the seventh request byte within 13 ``ring_clk``
cycles, inside the interface's 16, so we found no fault of the design. The
testbench is locked, so the run stands as a miss in ``signoff/pending``, and
coverage, mutants and the gate-level runs, which need every run to pass,
stand there with it.

For a figure only, coverage and mutants were run on a copy of the design
description without the reconcile run: lines and branches passed the
coverage bars, and the mutants caught 76.7 % of 30 and 60 % of 20 control
mutants, below the bars of 85 % and 70 %. Most survivors lie in the banks'
reconciliation lanes, which only the reconcile run checks. These figures
are not the sign-off's and stand for no check.

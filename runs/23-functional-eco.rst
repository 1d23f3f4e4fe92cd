Functional ECO of release 1.4
=============================

Release 1.4 fixes the frame-gap fault of review L1 in the RTL (commits
7c4671f and 6ded56d) and puts the fix into each level's routed database of
release 1.3.1 as a functional ECO, so that neither layout is built again.
``rrs48`` had 0.022 ns of core_clk skew to spare, and its tree builder moved
the skew by about 0.03 ns with any change of cells before routing (review
K7, K8). Both levels took the ECO route, and neither needed the fallback of
a new layout.

Start and patch
---------------

``make start`` rebuilds each level's release 1.3.1 database from the sources
of commit f152059 (``git archive``), with that release's own Makefile, in
``build/LEVEL/start``. The routed DEF of that rebuild is the sign-off's
``[frozen]`` start.

The new RTL is synthesized as before. It maps the logic that did not change
in another way: 59,478 cells at 48 links against 54,841, and 8,233 register
inputs of ``rrs`` read cones of another structure than the released
netlist's (review N2). The patch generator (``flow/eco_patch.py``) therefore
matches nets by value. Every net of both netlists is simulated over 1,024
random patterns, with register outputs, ports and SRAM outputs named alike as
the free variables. A register of the new netlist is changed when one of its
inputs differs in value or reads a new register. Its cone is copied from the
new netlist down to nets that a routed net carries, and each such pair is
proved equal by z3 on a miter of the two cones before it is used. On the
first patch, made with values alone, the equivalence checker found seven
differing points (review N3), and the proofs refuted 173 (``rrs48``) and 195
(``rrs``) candidates that the values had matched.

A net whose sinks, through its buffers, all take the same new function keeps
its wires and buffers: the copied cone drives its root and the old driver is
cut off. This keeps the trees of the dispatch gates' enables, whose clock-gate
clones sit across the bank. Gates that drive nothing afterwards are swept.

.. list-table::
   :header-rows: 1

   * - patch report (``build/LEVEL/eco/patch.txt``)
     - ``rrs``
     - ``rrs48``
   * - registers changed (every ``armed`` of the banks and the dispatch gates)
     - 50
     - 60
   * - registers added (``quiet_cycles``, ``dispatch_lost``, ``capture_lost``)
     - 21
     - 25
   * - nets driven anew at their root, pins rewired
     - 60, 10
     - 66, 14
   * - gates copied
     - 274
     - 324
   * - candidate nets proved equal, refuted, undecided
     - 506, 195, 0
     - 591, 173, 0
   * - gates removed
     - 215
     - 261

The layout stage (``flow/eco_function.tcl``) takes out the filler cells and
the released database's metal fill (646,355 and 735,489 shapes, review N4),
applies the patch, and places each new cell at the middle of the placed cells
that it connects to, with every standing cell locked, before legalizing. A
net that the routed design carries several times over (a reset leaf, a
buffered select) is then taken from the copy nearest to each new cell.

Each new register joins an ungated ``core_clk`` leaf, at most one new
register a leaf, chosen by the leaf's routed slew plus 0.02 ns for each
100 um to the middle of its sinks, and moves to that middle. The nearest leaf
alone had taken a leaf's clock-pin slew to 244 ps at the typical corner
(review N6). The scan chains are traced back from their outputs. The new
registers go ahead of the nearest register of a chain, by nearest pairs,
among the ``core_clk`` chains that may grow, so that those eight chains stay
within one register of each other. The ``rx_fclk`` and ``ring_clk`` chains
keep their lengths.

.. code-block:: text

   rrs     core_clk chains 0 to 3: 1,154 registers, 4 to 7: 1,153 (1,151, and 1,150 on chain 7, before)
   rrs48   core_clk chains 0 to 2: 1,359 registers, 3 to 7: 1,358 (1,356, and 1,350 on chain 7, before)
           rx_fclk chain 8: 607 and ring_clk chain 9: 110 at both levels, unchanged

At 48 links chain 7 was six registers shorter than the others and took
eight of the 25 new registers. Its nearest members lie up to 930 um from
them, so those scan wires are long and buffered. They carry only the shift
path.

Repair runs with the standing cells untouchable: slew and capacitance of the
new nets, then timing. Where a new load made a weak standing driver too slow
(a ``nor3_1`` of bank 4 of ``rrs48`` at 2.15 ns of slew, a bank-4 kill path
1.5 ns short, review N5), a second timing repair buffers the new loads and
may size standing cells only within their footprint. Cells added by repair
are renamed ``eco_repair_N``. The nets of every new, moved or resized cell
and every rewired net lose their wires, and global and detailed routing run
incrementally. A last repair on the routed wires, extracted with the slow
corner's maximum RC, mends new nets that the estimate had left at 0.77 ns of
slew (review N7), and routes again the nets it touched. Antennas, filler
cells, metal fill, the notch's fill cut and the GDS come from the flow's own
steps.

The frozen check
----------------

The sign-off's ``[frozen]`` table keeps ports, pins, pin order, outline,
placement and clock tree against the rebuilt start. It counts a removed cell
under placement and a new register under the clock tree, but an added gate
under no kept item, so an entry for the added gates fails as matching no
change (review N8). The except list names the 21 or 25 new registers and the
215 or 261 removed cells. ``make frozen-except`` writes it from the patch
report, and ``make eco-equiv`` (in CI) fails when the committed list differs
from the patch. With one name changed it printed ``the except list differs
from build/rrs/eco/patch.txt`` and exited 1.

Checks of the patch
-------------------

The trial runs (working trees of 6ded56d, ``signoff run --only
frozen,structure,slack,electrical,clocks,routing,antenna,rtl``) passed every
check of the layout but two, which the last two changes of the stage
mended:

.. code-block:: text

   FAIL  clocks      slew/func/tt_025C_1v80: 244.11 ps (at most 150), g_bank[3].u_bank.quiet_cycles[2]$_DFFE_PP0P_/CLK; 12 of 9979 pins over
   FAIL  clocks      slew/func/tt_025C_1v80: 258.47 ps (at most 150), u_reconcile.mismatch_pulse[28]$_DFF_PP0_/CLK; 26 of 11618 pins over
   FAIL  electrical  slew/func/ss_100C_1v60: 6 pins over; worst eco_cell_209/A2 0.7828 ns (at most 0.75)

The equivalence checker of the synthesis flow left the patched netlist
undecided after its budget of 1,800 s at both levels (it paired no clone of
a clock gate and found no relation between the registers), so the patched
layout is proved by the sign-off's ``equiv`` (about 5 minutes) and ``rtl``
(about 11 minutes) checks, in CI too (``make eco-equiv``).

Figures of the release runs
---------------------------

The frozen check's figures and the targets before and after, from the
release runs of release 1.4 (commit f0a46d3) against those of release 1.3.1
(commit f152059), whose layouts the ECO started from:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rrs``
     - ``rrs48``
   * - cells added, removed, resized, moved
     - 517, 215, 0, 0
     - 571, 261, 0, 0
   * - nets rerouted
     - 1,624
     - 2,013

.. list-table::
   :header-rows: 1

   * - target
     - ``rrs``, 1.3.1
     - ``rrs``, 1.4
     - ``rrs48``, 1.3.1
     - ``rrs48``, 1.4
   * - request lanes, setup at ss, tt, ff (ns)
     - +0.041, +0.073, +0.071
     - +0.041, +0.073, +0.071
     - +0.045, +0.075, +0.072
     - +0.045, +0.075, +0.072
   * - request lanes, hold at ss, tt, ff (ns)
     - +0.095, +0.198, +0.246
     - +0.095, +0.198, +0.246
     - +0.088, +0.194, +0.244
     - +0.088, +0.194, +0.244
   * - request lanes against half a period before ``tx_fclk`` rises, ss (ns)
     - -0.229 to +0.033
     - -0.227 to +0.035
     - -0.286 to -0.017
     - -0.288 to -0.019
   * - rx_fclk spread, ss and ff (ns)
     - 0.236, 0.130
     - 0.236, 0.130
     - 0.240, 0.132
     - 0.240, 0.132
   * - core_clk skew and insertion over every sink (ns)
     - 0.480, 3.175
     - 0.480, 3.182
     - 0.578, 3.436
     - 0.577, 3.446
   * - clock-pin slew at tt (ps)
     - 131
     - 134
     - 140
     - 140
   * - power on the workload at tt (mW, estimate)
     - 62.04
     - 62.59
     - 72.02
     - 72.69
   * - static drop per rail (estimate)
     - 0.019 %
     - 0.019 %
     - 0.020 %
     - 0.020 %

The lanes' nets and cells are untouched, and the lane figures moved by at
most 2 ps. The lane report at every corner, the duty budget and the
busy-return lanes are in ``doc/rrs48_lane_report.rst`` and
``doc/lane_report.rst``.

Worst paths through the patch (``make check-patch-paths``, functional mode,
release databases):

.. code-block:: text

   rrs    ss  setup through a patch cell  +0.182 ns  g_bank[1].u_bank.serve_high -> g_bank[1].u_bank.flag
   rrs    ff  hold through a patch cell   +0.131 ns  g_bank[0].u_bank.quiet_cycles[1] -> u_reconcile.dispatch_busy[15]/SCD
   rrs48  ss  setup through a patch cell  +1.178 ns  g_bank[0].u_bank.balance[8] -> g_bank[0].u_bank.flag
   rrs48  ff  hold through a patch cell   +0.207 ns  g_bank[5].u_bank.quiet_cycles[2] -> u_frame_fifo.read_clear_pipe[3]/SCD

The setup path of ``rrs`` reaches bank 1's flag register through a cell of
the patch, so the worst register setup of ``rrs`` is now at most +0.182 ns,
against release 1.3.1's +0.289 ns. The hold paths are scan links of new
registers, timed in the functional mode with ``scan_en`` free.

The pictures ``doc/rrs_patch.png`` and ``doc/rrs48_patch.png`` mark the
517 and 570 cells that the patch and its repair added (red). They sit in the
banks' reconciliation logic and along the dispatch clock gates' enables,
with the new registers moved to the middle of their clock leaves.

Not done: the ECO kept no spare cells, and the scan links of the new
registers are timed only by the sign-off and the shift simulation.

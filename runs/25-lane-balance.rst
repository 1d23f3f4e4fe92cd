Busy-return lanes with OCV pairing
==================================

The specification holds each busy-return lane to a pin-to-flop data delay
within 0.3 ns of the ``rx_fclk`` insertion to its flop, at the slow corner
with OCV. Up to release 1.4 the lane report paired the late data delay with
the late insertion and the early with the early, while its ``rx_fclk``
spread and the clock tree check pair late against early. A lane's data and
clock share no cell, so no common-path credit applies, and the pairing hid
the OCV spread of both paths.

Cause
-----

The lane report now judges each capture flop both ways: the late data delay
less the early insertion, and the late insertion less the early data delay.
On release 1.4's databases, rebuilt in a working tree of commit 0a0b435
(``make LEVEL=LEVEL final check-lanes``), it failed the 13 falling capture
flops of both levels at the slow corner:

.. code-block:: text

   rrs    3   rx_data[3]   fall  2.192  1.969  1.991  1.801  0.000  +0.391  +0.022  0.300  -0.091  MISS
   rrs    0   rx_data[0]   fall  2.171  1.947  1.991  1.802  0.000  +0.369  +0.044  0.300  -0.069  MISS
   rrs48  8   rx_data[6]   fall  2.188  1.962  1.994  1.804  0.000  +0.384  +0.032  0.300  -0.084  MISS
   rrs48  13  rx_data[11]  fall  2.164  1.941  1.995  1.805  0.000  +0.359  +0.054  0.300  -0.059  MISS

The rising flops and the fast corner passed. The clock path of ``rrs`` at the
slow corner (late arrivals from the ``rx_fclk`` pin, hand-off parasitics)
shows where the falling flops lose their insertion:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - falling edge (falling flops)
     - rising edge (rising flops)
   * - ``rx_fclk_fence_stage``, 2 loads, 17 to 19 fF
     - ``clkbuf_1``
     - 1.770 ns
     - 1.774 ns
   * - ``rx_fclk_fall_drv``, 13 flops
     - ``clkinv_4``
     - 1.988 ns (+0.218)
     - 
   * - ``rx_fclk_rise_buf``, 13 flops
     - ``clkbuf_8``
     - 
     - 2.203 ns (+0.429)

Both branches share the fence up to the ``clkbuf_1`` within 4 ps. The
inverter is one stage where the buffer is two, so the falling flops see the
clock 0.21 ns earlier, while both flops of a lane take the same data delay
(2.19 ns late for ``rx_data[3]``). The data path can't be shortened for the
falling flop alone, because one buffer drives both flops of a lane.

Fix
---

The fix delays the falling branch only, by a cell ahead of the inverter, so
that the inverter keeps driving the flops and their clock slew stays as it
was. The fence stage is a ``clkbuf_1`` and its delay follows its load, of
which the inverter's input is 10.3 fF. On placement estimates (a trial on
the patched database of ``rrs``), a ``clkbuf_1`` ahead of the inverter
moved the falling flops 0.16 ns later but the rising ones 0.19 ns earlier,
as its 2.1 fF unloaded the fence stage. That would have failed the rising
lanes. A second ``clkinv_4`` and a ``clkinv_2`` ahead of the inverter kept
the load and moved the falling flops 0.18 ns, with two cells. A ``buf_12``
(9.0 fF) moved the falling flops 0.19 ns later and the rising ones 0.03 ns
earlier, with one cell. A slower inverter in place of the ``clkinv_4``
(``clkinvlp_4``) was not tried: at 30 fF and ss its Liberty slew is 0.248 ns
against the ``clkinv_4``'s 0.121 ns, and the clock-pin slew at tt has 16 ps
to spare.

``flow/eco_lanes.tcl`` puts the ``buf_12`` (``rx_fclk_fall_delay``) into the
fence beside the inverter on the functional ECO's routed database, legalizes
it with every other cell locked, and routes its two nets again. ``make
final`` runs it after ``eco-patch``, at four threads. The stage took 32 s on
``rrs`` and 41 s on ``rrs48``. Run twice on ``rrs``, it gave the same final
DEF byte for byte. The sign-off's frozen check names the buffer (added) and
the inverter (new driver) under ``clock_tree``, and ``make frozen-except``
now writes both from the stage's report.

Figures
-------

From working trees with the content of commit 81ef539, on release 1.4's
rebuilt databases (lane report, ``make check-rx-spread``, ``make
check-clock-slew``, and ``signoff run --only slack,clocks,electrical`` and
``--only frozen``). The lane slacks before are read from the same
constraints and hand-off parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``rrs`` before
     - ``rrs`` after
     - ``rrs48`` before
     - ``rrs48`` after
   * - falling flops at ss, late data, late clock (ns)
     - 0.3
     - +0.391, +0.044
     - +0.219, +0.234
     - +0.384, +0.054
     - +0.196, +0.261
   * - rising flops at ss, late data, late clock (ns)
     - 0.3
     - +0.198, +0.258
     - +0.236, +0.216
     - +0.187, +0.271
     - +0.201, +0.255
   * - worst lane margin at ss and ff (ns)
     - 0
     - -0.091, 0.094
     - 0.064, 0.159
     - -0.084, 0.097
     - 0.039, 0.166
   * - late insertion, falling and rising flops at ss (ns)
     -
     - 1.991, 2.205
     - 2.181, 2.163
     - 1.996, 2.213
     - 2.203, 2.196
   * - ``rx_fclk`` spread at ss and ff (ns)
     - 0.3
     - 0.236, 0.130
     - 0.059, 0.054
     - 0.240, 0.132
     - 0.048, 0.058
   * - lane setup slack at ss and ff (ns)
     - 0
     - 0.426, 0.979
     - 0.578, 1.044
     - 0.435, 0.983
     - 0.615, 1.053
   * - lane hold slack at ss and ff (ns)
     - 0
     - 1.475, 1.521
     - 1.498, 1.532
     - 1.461, 1.512
     - 1.470, 1.516
   * - sign-off setup and hold, worst of all paths (ns)
     - 0
     - +0.041, +0.095
     - +0.041, +0.095
     - +0.045, +0.088
     - +0.045, +0.088
   * - clock-pin slew at tt (ps)
     - 150
     - 134
     - 134
     - 140
     - 140
   * - frozen check
     -
     -
     - pass, 23 clock-tree changes listed
     -
     - pass, 27 clock-tree changes listed

The before figures of sign-off setup, hold and slew are those of the release
1.4 runs (*Release 1.4*). ``make check-clock-slew`` passed at every corner
and mode after the fix (worst 0.492 and 0.514 ns, both on the ``core_clk``
tree), and the sign-off's ``clocks`` check put the ``rx_fclk`` port registers
within 0.111 ns of their mean at every corner.

Not run
-------

No whole sign-off was run. The checks above are the only ones run on the
new layouts; ``routing``, ``antenna``, ``drc``, ``lvs``, ``equiv``,
``rtl``, ``power`` and the project's other checks (``sim-release``,
``check-handoff``, ``check-patch-paths``) were not. The lane reports in
``doc/`` and the figures of the integration notes are still those of the
release 1.4 runs.

Release 1.0.1
=============

Release 1.0.1 carries the hand-off views that time as the sign-off does, the
timed enable of the ``tx_fclk`` gate, the centred request-lane window and the
bench time from loaded runs. Three whole runs led to it.

- Commit a92d731 was rebuilt and signed off with ``--record``. Its sign-off
  failed one item, and the run was stopped during DRC:

  .. code-block:: text

     FAIL  clocks       21 of 22 items passed, 582 s
           fail port_skew/func/ss_100C_1v60/rx_fclk: 0.52208 ns (at most 0.5), u_busy_rx.rise_data[11]$_DFF_P_/CLK at 2.298, mean 1.776; 13 of 27 port registers over

  The new layout put the mean clock arrival of the ``rx_fclk`` registers
  lower, and the fence's second stage (a ``dlygate4sd2``) held the capture
  flops above it. Commit 1bcd474 makes that stage a ``clkbuf_1`` on the
  clock and on every lane.
- Commit 1bcd474 was rebuilt from the placement of the same working tree
  (the change touches only the clock tree stage onward) and signed off with
  ``--record``, which wrote ``runs/signoff.csv``. Every sign-off check
  passed. Of the project's own checks, ``check-handoff`` failed its
  comparison: the ``rx_fclk`` scan input in shift read 2.7 ps (tt) and 3.7 ps
  (ff) better in the views than with the project's constraints. The hand-off
  SDC fixes the reference register of that port budget at the slow corner,
  and commit 7009dd4 allows 25 ps either way for this reason.
- Commit 5d77a57, which adds the record, was rebuilt from a clean clone and
  signed off with ``make signoff SIGNOFF_FLAGS=--release`` (below).

.. code-block:: text

   1bcd474  SIGNOFF PASS rrs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   5d77a57  SIGNOFF PASS rrs: 30 passed; not applicable: frozen, rebuilt, levels, faults
            PASS  lock 2 of 2        PASS  slack 45 of 45      PASS  clocks 22 of 22
            PASS  drc 3 of 3         PASS  lvs 11 of 11        PASS  ir 2 of 2
            PASS  mutants 2 of 2     PASS  coverage 3 of 3     PASS  record 21 of 21
            figures: setup_slack_ns=0.062968 hold_slack_ns=0.07137 power_mw=85.204
                     die_area_um2=5.1375e+06 cell_area_um2=6.0521e+05 synth_cells=45778

The release run took 66 minutes from the clean clone, sign-off and own
checks included, and gave the recorded figures to the last digit. Every own
check passed on its database; the tables below are from it and equal the
record run's. The lane report, pin table and layout picture in ``doc/`` are
generated from that database.

The gate's enable in the timer's reports
----------------------------------------

The sign-off's timing reports (``timing/MODE/CORNER/sta.tsv`` of the run of
1bcd474) hold both data checks of ``u_req_tx.launch.fclk_gate/B_N`` at every
corner in both modes, launched by ``u_core_reset.stage2``:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (falling edge)
     - hold (rising edge)
   * - functional
     - ss
     - +4.403 ns
     - +0.993 ns
   * - functional
     - tt
     - +5.097 ns
     - +0.510 ns
   * - functional
     - ff
     - +5.380 ns
     - +0.328 ns
   * - shift
     - ss
     - +23.165 ns
     - +0.993 ns
   * - shift
     - tt
     - +23.860 ns
     - +0.510 ns
   * - shift
     - ff
     - +24.142 ns
     - +0.328 ns

The timed reset simulation (``make sim-release``) released the core reset 33
times at each of the slow and fast corners. At the slow corner the enable
reached the gate 1.317 ns after ``core_clk`` rose there and 5.033 ns before
it fell, and every first pulse of ``tx_fclk`` was as wide as the steady ones
(6.138 ns). At the fast corner the figures were 0.477 and 5.833 ns, and
6.137 ns.

Request lanes
-------------

.. list-table::
   :header-rows: 1

   * - request lanes, sign-off
     - release 1.0
     - release 1.0.1
   * - setup slack, ss
     - +0.036 ns
     - +0.063 ns
   * - hold slack, ss
     - +0.098 ns
     - +0.071 ns
   * - setup less hold, ss
     - -0.062 ns
     - -0.008 ns
   * - hold slack, ff
     - +0.257 ns
     - +0.246 ns
   * - lane report, slow, against ±0.4 ns
     - -0.042 to +0.245 ns
     - -0.383 to -0.109 ns
   * - lane report, fast, against ±0.4 ns
     - -0.076 to +0.014 ns
     - -0.208 to -0.116 ns

The lane report measures against the rising edge of ``tx_fclk``, whose offset
follows the clock tree (*Centring the request-lane window*). It meets ±0.4 ns
with 17 ps to spare at the slow corner.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - core_clk skew over 9,237 sinks, ss with OCV
     - 0.6 ns
     - 0.586 ns
   * - core_clk insertion delay
     - 3.5 ns
     - 3.500 ns
   * - rx_fclk spread over the 26 capture flops
     - 0.3 ns
     - 0.239 ns (ss), 0.132 ns (ff)
   * - busy-return lanes, data delay less clock insertion
     - 0.3 ns
     - -0.057 to +0.208 ns (ss), -0.051 to +0.144 ns (ff)
   * - request lanes, offset from half a period before tx_fclk rises
     - 0.4 ns
     - -0.383 to -0.109 ns (ss), -0.208 to -0.116 ns (ff)
   * - clock-network slew, every corner and mode
     - 0.75 ns
     - 0.430 ns worst (ss)
   * - utilization over the L
     - 46 % at the start
     - 46.6 % at the start, 48.2 % routed
   * - scan shift through every chain
     - all chains
     - 10 chains, 9,924 flops, no wrong or unknown bit
   * - four-state reset simulation
     - no unknown control output
     - 0 unknown in 299 checks
   * - timed reset release, ss and ff
     - full first pulse
     - 33 of 33 releases at each corner
   * - hand-off read-back and timing
     - no error, no negative slack
     - abstract, 12 timing sessions, comparison and GDS pass

Checks seen to fail
-------------------

``make check-handoff`` was run with ``CHECK_VIEWS_DIR`` pointing at two sets
of bad views, before its bound was widened to 25 ps:

- a copy of the views of the build of 87b256f (the layout of the first
  record run) with one net's parasitics taken out of the slow SPEF and the
  5 % OCV derates taken out of the functional SDC. The lines quoted below
  differ by far more than 25 ps, and so fail under the present bound too;
- the views that release 1.0 delivered.

.. code-block:: text

   slow_func_view: FAIL
   ERROR: rrs_slow.spef leaves 1 loaded nets without parasitics, such as the one driven by clkbuf_leaf_0__000720_/Y
   compare: FAIL
   ERROR: slow func: setup of core_clk is +0.8941 ns in the views and +0.2182 ns with the project constraints
   ERROR: slow func: hold of tx_fclk is +0.1732 ns in the views and +0.0716 ns with the project constraints

   views of release 1.0:
   slow_func_view: FAIL
   ERROR: setup slack -0.0555 ns in group core_clk at g_bank[4].u_bank.flag$_DFF_PP0_/D

``make sim-release RELEASE_LATE_ENABLE=6.5`` on the build of 1bcd474 adds
6.5 ns to the wire into the gate's enable in both SDF files, so that the
release lands after ``core_clk`` falls at the gate. Every release then fails
at both corners:

.. code-block:: text

   slow: release 0: FAIL the gate's enable rises at 279.250 ns, 1.467 ns after core_clk falls at the gate
   slow: release 0: FAIL pulse 1 of tx_fclk is 4.486 ns wide, outside 6.237 +- 0.300 ns
   slow: releases: 33, tolerance 0.300 ns around 6.2375 ns and 0.005 ns against the steady pulse, 165 failures
   fast: FAIL simulator: ERROR: sim/release_tb.sv:371: tx_fclk release check failed
   FAIL

On the stand-in views of an earlier build, 5.0 ns made the enable land 42 ps
after the falling edge at the slow corner alone; the first pulse was then
170 ps short, which the 5 ps bound against the steady pulse caught.

Not run or not met
------------------

- ``core_clk`` insertion (3.500 against 3.5 ns) and skew (0.586 against
  0.6 ns) pass with almost no margin on this layout; release 1.0 had 0.27 and
  0.12 ns. The tree was rebuilt by the changes of this release and not
  tuned again.
- The request lanes meet ±0.4 ns against the rising edge of ``tx_fclk`` by
  17 ps at the slow corner, so the chip's ``core_clk`` may have a high phase
  at most 17 ps longer than half a period (integration notes). The sign-off
  does not measure this.
- The ``rx_fclk`` spread grew from 0.104 to 0.239 ns at the slow corner with
  the ``clkbuf_1`` stage (limit 0.3 ns).
- The timed reset simulation uses one delay per arc and no OCV, so it shows
  nominal margins; the data checks carry the OCV.
- The testbench's ten runs took 36.1 s (record) and 36.8 s (release) of
  processor time, against the 40 s that the sign-off's help asks for; the
  sign-off only notes it (*Testbench run time*).

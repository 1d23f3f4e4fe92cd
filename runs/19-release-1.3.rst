Release 1.3
===========

Release 1.3 adds the 48-link level ``rrs48`` and keeps ``rrs`` as release 1.2
left it. Both levels were signed off from commit e89a53d, each from a clean
clone of its own, one whole sign-off after the other, with ``make
LEVEL=LEVEL signoff SIGNOFF_FLAGS=--release``. The clones lay outside the
project's usual place, with no lock folder beside them, so the lock check
read not applicable there. It passed in the function runs of the working
checkout.

Record of ``rrs48``
-------------------

The figures of ``rrs48`` were recorded on the layout of commit 705a069 with
``signoff run signoff/rrs48.toml --record --only
bench,size,placement,routing,power,timing``, the checks whose figures the
record keeps. The layout inputs did not change after it, and the release
run's layout is the same line for line.

.. code-block:: text

   705a069  SIGNOFF PARTIAL rrs48: 12 passed; open: bench; not applicable: record
            figures: setup_slack_ns=0.045391 hold_slack_ns=0.087706 power_mw=72.022
                     die_area_um2=5.8486e+06 cell_area_um2=7.4247e+05 synth_cells=54833

A first release run from commit cc2b673 was stopped after its crossings
check failed. The sign-off configuration of ``rrs48`` had kept the crossing
entry of ``rrs``, which names the unmodeled-link register as a destination
of the FIFO words. At 48 links every frame bit is modeled, that register
takes no FIFO bit, and the entry matched nothing:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
         fail qualified/u_frame_fifo.g_entry[*].word: u_reconcile.unmodeled: matches no
         crossing that an earlier entry has not taken

Commit e89a53d drops that register from ``rrs48``'s entry, and the release
runs were started again from it.

Release run of ``rrs48``
------------------------

The clean clone rebuilt every stage from synthesis to the hand-off views in
17 minutes, and the sign-off and the project's checks took 58 minutes more.
The sign-off ended after 49 minutes, with its DRC deck the last check.

.. code-block:: text

   e89a53d  SIGNOFF FAIL rrs48: 25 passed; failed: bench, coverage, mutants, gatesim;
            not applicable: lock, frozen, rebuilt, levels, faults
            FAIL  bench 14 of 15      ERROR coverage 1 of 2   ERROR mutants 0 of 1
            FAIL  gatesim 18 of 20    PASS  slack 45 of 45    PASS  clocks 22 of 22
            PASS  drc 3 of 3          PASS  lvs 11 of 11      PASS  ir 2 of 2
            PASS  equiv 6 of 6        PASS  rtl 7 of 7        PASS  crossings 7 of 7
            PASS  power 5 of 5        PASS  goals 3 of 3      PASS  record 21 of 21
            figures: setup_slack_ns=0.045391 hold_slack_ns=0.087706 power_mw=72.022
                     die_area_um2=5.8486e+06 cell_area_um2=7.4247e+05 synth_cells=54833

Every failing item is the testbench's reconcile run, on the RTL and on both
netlists from every start (*The 48-link layout*, Testbench at 48 links), and
coverage and mutants, which cannot run while a run fails. The figures equal
the record's to the last digit. Static drop read 0.020 % on either rail.

Every project check passed on the release database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clock-tree``
     - 10,874 sinks, insertion 3.436 ns, skew 0.578 ns
   * - ``check-rx-spread``
     - 0.240 ns
   * - ``check-lanes``
     - every lane in its limit at ss, tt and ff; distortion +0.024, +0.031,
       +0.028 ns
   * - ``check-utilization``
     - 46.6 % at the start, 48.8 % routed
   * - ``check-clock-slew``
     - every corner and mode within 0.75 ns
   * - ``sim-reset``
     - 0 unknown in 299 checks
   * - ``sim-scan``
     - 10 chains, 11,559 flops, 0 wrong and 0 unknown bits
   * - ``sim-release``
     - 33 releases and assertions at ss and ff; violations 19, 703 and 18
       at ss and 0, 256 and 4 at ff, all in listed classes
   * - ``check-handoff``
     - every view read back; each group's worst slack within 0.5 ps of the
       sign-off's
   * - ``check-gates`` (run after the release on its database)
     - 2,268 register and SRAM gates: setup +2.496 ns (ss), hold +0.297 ns
       (ff)

The lane report, the pin table, the layout picture and the power table were
generated from this database.

Release run of ``rrs``
----------------------

The clean clone rebuilt ``rrs`` from synthesis in 16 minutes, and the
sign-off and the project's checks took 59 minutes more. The synthesized
netlist is release 1.2's byte for byte and the routed DEF line for line.

.. code-block:: text

   e89a53d  SIGNOFF PASS rrs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
            figures: setup_slack_ns=0.041007 hold_slack_ns=0.094522 power_mw=62.042
                     die_area_um2=5.1375e+06 cell_area_um2=6.2561e+05 synth_cells=45894

The figures equal release 1.2's and the record's to the last digit. Every
project check passed: insertion 3.175 ns and skew 0.480 ns, the lanes, the
simulations (violations 2, 528 and 12 at ss and 0, 154 and 4 at ff, all in
listed classes), and the read-back of the views, now with one SDC per mode
and corner, whose worst slacks equal the sign-off's within 0.5 ps in every
group, where release 1.2's read 6.3 ps (tt) and 7.4 ps (ff) less on the
accept-port hold. ``make check-gates`` on the same database read the
enables of its 1,893 register and SRAM gates at setup +1.823 ns (ss) and
hold +0.284 ns (ff), as release 1.2's own figures.

Continuous integration
----------------------

``make ci`` passed on a clean clone of commit 5ba0b8b in 13 minutes 41
seconds, and of commit 752cbb4, which holds the release's sources, in 15
minutes 40 seconds beside the release run of ``rrs``. Both levels run side
by side: the model's self-test (29 cases), the four unit testbenches, and
for each level the function checks, the flow through placement with its
checks, equivalence of the placed netlist and the early sign-off. The
function checks of ``rrs48`` end open, with the testbench, coverage and
mutants on the pending list.

Release 1.6 at one commit
=========================

Release 1.6's sign-off runs started at two commits (5d44efb and 6a45390),
and the testbench gained cases after them. This record rebuilds both
layouts from a clean clone and runs the sign-off of both levels from the
merged testbench.

Rebuild
-------

A clean clone of commit b47fe25, with the lock beside it and ``build``
linked to an empty folder, ran ``make LEVEL=LEVEL final handoff`` for both
levels side by side (8 threads each), from synthesis to the hand-off views
in about 40 minutes. No input of a layout stage changed between 5d44efb and
b47fe25. Against the databases of the release runs:

.. list-table::
   :header-rows: 1

   * - file
     - ``rrs``
     - ``rrs48``
   * - final DEF
     - equal (md5 b81bb2af)
     - equal (md5 2ec36b2b)
   * - final GDS
     - equal but the dates of the library and of its 568 structures
     - equal but the dates of the library and of its 579 structures
   * - LEF, Liberty (slow, fast), netlist
     - equal
     - equal
   * - SPEF
     - equal but the ``*DATE`` line
     - equal but the ``*DATE`` line

The GDS files were compared record by record. The project's own checks on
the rebuilt databases (clock tree, ``rx_fclk`` spread, lanes, utilization,
clock slew, reset, scan and timed release simulations, hand-off read-back)
all pass, with the figures of the release runs.

``make report-cells`` stopped on both levels with ``bank cell of no part:
g_bank[0].u_bank.link[0].empty_seen``, and then on ``quiet_cycles``: the
count's table of a bank's parts had not been given the registers of
releases 1.4 and 1.6. With them (commit 8c4d61f) it counts 77,401 routed
cells at 40 links and 92,992 at 48, which the specification now gives
(*Florissant-RRS specification*, Cells and registers).

Sign-off
--------

The clone then ran ``signoff run signoff/rrs.toml --record`` at commit
9d220bd (54 minutes), before the new testbench cases were merged, and
``signoff run signoff/rrs48.toml --record`` at commit cf9643c, the merged
testbench. The testbench-dependent checks of ``rrs`` ran again at cf9643c
(``signoff run signoff/rrs.toml --only bench,coverage,mutants``), beside the
``rrs48`` run. The commits between 9d220bd and cf9643c change only the
testbench and documents.

.. code-block:: text

   SIGNOFF OPEN rrs (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rrs48 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   PASS  bench        17 of 17 items passed, 235 s          (rrs, cf9643c)
   PASS  coverage     3 of 3 items passed, 261 s            (rrs, cf9643c)
   PASS  mutants      2 of 2 items passed, 1504 s           (rrs, cf9643c)

.. list-table::
   :header-rows: 1

   * - figure
     - ``rrs``
     - ``rrs48``
   * - die area (um2), goal
     - 5,446,218, 5,190,000
     - 6,212,744, 5,950,000
   * - worst setup and hold slack over modes and corners (ns)
     - +0.039, +0.094
     - +0.040, +0.094
   * - power on the workload, tt (mW, estimate)
     - 65.59 (clock 16.99)
     - 77.60 (clock 20.55)
   * - static IR drop (estimate)
     - 0.020 %, 0.362 mV
     - 0.020 %, 0.359 mV
   * - clock-pin slew, tt (ps)
     - 144
     - 122
   * - mutants, all and control
     - 96.7 %, 95 % (survivors 30, 91) at 9d220bd and at cf9643c
     - 96.7 %, 95 % (survivors 29, 91)
   * - coverage, lines and branches
     - 99.08 %, 98.41 % at 9d220bd; 99.34 %, 98.67 % at cf9643c
     - 99.34 %, 98.67 %
   * - RTL simulation of the bench (s)
     - 185 at 9d220bd, 238 at cf9643c
     - 314

Every layout figure equals that of the first release runs, as the layouts
do. The whole draw of ``rrs`` now catches mutant 33 (the push window of
busy-any), which the mutant-only run of 6397eaa had shown. The draw of ``rrs48`` catches its mutant 32, the same change, with the
patterns of 6397eaa.

``make ci`` in a fresh clone of commit 11b0bb3 with an empty home folder
passed (``ci: 10 passed, 0 failed``) in 2,590 s, with nothing else running.

Not run: the seed sweep at cf9643c (the changed runs passed at bench seeds
1 to 5 at both levels, the others at 1 to 20 on earlier commits of
release 1.6), and a whole run of ``rrs`` at cf9643c, whose layout checks
read the same files as at 9d220bd.

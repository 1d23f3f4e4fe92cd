Runs
====

Each row is a run that decided something. Timing is the functional mode at
the slow corner (ss, 1.60 V, 100 C) with 5 % OCV and 0.35 ns setup
uncertainty. Placement rows use ideal clocks and estimated wires, routed
rows the sign-off's extracted parasitics. Area is the standard-cell area
without taps and fill. SRAM paths rest on typical-only views, so their
slack is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - DRC
     - cell area
     - record
   * - first synthesis, 48 links
     - 2214457
     - synthesis
     - -2.33 ns (ideal wires)
     - not read
     - not read
     - n/a
     - n/a
     - 49,790 cells
     - 01-first-synthesis
   * - first synthesis, 40 links
     - 0d0bb8a
     - synthesis
     - -1.96 ns (ideal wires)
     - not read
     - not read
     - n/a
     - n/a
     - 42,116 cells
     - 01-first-synthesis
   * - trial placement, 48 links
     - 088e001
     - detailed placement
     - +0.229 ns (core_clk)
     - 0
     - not read
     - not routed
     - n/a
     - not read
     - 02-trial-placement
   * - trial placement, 40 links
     - fd1208e
     - detailed placement
     - +0.209 ns (core_clk)
     - 0
     - not read
     - not routed
     - n/a
     - 54,798 placed cells
     - 02-trial-placement
   * - first whole sign-off
     - 7881e1d
     - GDS and sign-off
     - -0.673 ns (request lanes); core_clk paths +1.31 ns
     - -8.62 ns (13 lane endpoints)
     - -0.147 ns (request lanes)
     - 0
     - 0 markers, 0 router violations
     - 613,573 um2
     - 03-first-signoff
   * - final sign-off
     - 212d16f
     - GDS and sign-off
     - -0.500 ns (request lanes); every other path met
     - -6.38 ns (13 lane endpoints)
     - -0.327 ns (request lanes)
     - 1 track on 1 gcell edge at global route
     - 0 markers, 0 router violations
     - 607,020 um2
     - 04-final-signoff
   * - mutants check, before and after the new tests
     - 989612a, f667417
     - function checks (lock, design, bench, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 05-mutants
   * - baseline sign-off at RTL freeze
     - 989612a
     - GDS and sign-off
     - -0.646 ns (request lanes); every other path met
     - -8.16 ns (13 lane endpoints)
     - -0.439 ns (request lanes)
     - 1 track on 1 gcell edge at global route
     - 0 markers, 0 router violations
     - 607,061 um2
     - 06-baseline-signoff
   * - changed request launch, before the ring change
     - working tree between 8941c66 and 3a80ca8
     - routing and partial sign-off (slack, electrical, clocks, sdc, constrained, exceptions)
     - +0.037 ns (request lanes, ss)
     - 0
     - +0.095 ns (request lanes, ss)
     - 1 track on 1 gcell edge at global route
     - 0 router violations; DRC not run
     - not read
     - 07-request-launch
   * - record run
     - cfcd6a2
     - GDS and sign-off (``--record``)
     - +0.036 ns (request lanes, ss); every other path met
     - 0
     - +0.098 ns (request lanes, ss)
     - 1 track on 1 gcell edge at global route
     - 0 markers, 0 router violations
     - 603,021 um2
     - 08-release
   * - release 1.0
     - 733913c
     - GDS and sign-off (``--release``)
     - +0.036 ns (request lanes, ss); every other path met
     - 0
     - +0.098 ns (request lanes, ss)
     - 1 track on 1 gcell edge at global route
     - 0 markers, 0 router violations
     - 603,021 um2
     - 08-release
   * - testbench run time, idle and with every core loaded
     - 81167c4
     - testbench check only (``--only bench``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11-bench-timeout
   * - hand-off views against the sign-off, release 1.0 layout
     - 733913c
     - views re-timed in OpenSTA (no new layout)
     - -0.055 ns with the views' SPEF, +0.234 ns with the sign-off's, same path
     - not read
     - not read
     - n/a
     - n/a
     - n/a
     - 09-handoff-extraction
   * - launch cells swapped on the release 1.0 netlist
     - 733913c
     - re-timed in OpenSTA (no new layout)
     - +0.063 ns with ``nor2b_1`` (request lanes, ss)
     - not read
     - +0.071 ns (request lanes, ss)
     - n/a
     - n/a
     - n/a
     - 10-launch-centring
   * - first record of release 1.0.1, stopped in DRC
     - a92d731
     - GDS and sign-off (``--record``)
     - +0.063 ns (request lanes, ss); rx_fclk port skew 0.522 ns over 0.5
     - 0
     - +0.072 ns (request lanes, ss)
     - not read
     - not run
     - not read
     - 12-release-1.0.1
   * - record of release 1.0.1
     - 1bcd474
     - GDS and sign-off (``--record``)
     - +0.063 ns (request lanes, ss); every other path met
     - 0
     - +0.071 ns (request lanes, ss)
     - not read
     - 0 markers, 0 router violations
     - 605,214 um2
     - 12-release-1.0.1
   * - release 1.0.1
     - 5d77a57
     - GDS and sign-off (``--release``)
     - +0.063 ns (request lanes, ss); every other path met
     - 0
     - +0.071 ns (request lanes, ss)
     - not read
     - 0 markers, 0 router violations
     - 605,214 um2
     - 12-release-1.0.1
   * - core_clk tree margins
     - 6974de9
     - final DEF, views, sign-off slack, electrical and clocks
     - +0.063 ns (request lanes, ss); core_clk insertion 3.161 ns, skew 0.560 ns
     - 0
     - +0.071 ns (request lanes, ss); +0.125 ns at ff
     - not read
     - not run
     - not read
     - 13-core-clock-tree
   * - trial layouts of the new request launch (four routed)
     - d68a8d5 to 7d43cf5
     - final DEF, views, lane report; sign-off slack on two
     - +0.041 ns (request lanes, ss) on the gate ``dlclkp_2``
     - 0
     - +0.094 ns (request lanes, ss)
     - not read
     - not run
     - not read
     - 14-forwarded-clock-duty
   * - record of release 1.1
     - 7d43cf5
     - GDS and sign-off (``--record``), clean clone
     - +0.042 ns (request lanes, ss); core_clk insertion 3.280 ns, skew 0.458 ns
     - 0
     - +0.094 ns (request lanes, ss); +0.136 ns at ff
     - not read
     - 0 markers, 0 router violations
     - 603,546 um2
     - 15-release-1.1
   * - release 1.1
     - 9f33591
     - GDS and sign-off (``--release``), clean clone
     - +0.042 ns (request lanes, ss); core_clk insertion 3.280 ns, skew 0.458 ns
     - 0
     - +0.094 ns (request lanes, ss); +0.136 ns at ff
     - not read
     - 0 markers, 0 router violations
     - 603,546 um2
     - 15-release-1.1
   * - power table of release 1.1
     - 9a00072
     - ``make power-table`` on the release run of 9f33591
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 85.36 mW on the workload
     - 16-power-recovery
   * - trial layouts of the gated design (eight routed, more to the tree stage)
     - 26027b3 to 11a1fb7
     - final DEF, views and own checks; sign-off slack, electrical, clocks and power on six
     - +0.041 ns (request lanes, ss) on the last; core_clk insertion 4.101 to 3.175 ns
     - 0
     - +0.095 ns (request lanes, ss) on the last
     - 1 track at global route
     - not run
     - not read
     - 16-power-recovery
   * - record of release 1.2
     - 11a1fb7
     - GDS and sign-off (``--record``), clean clone
     - +0.041 ns (request lanes, ss); core_clk insertion 3.175 ns, skew 0.480 ns
     - 0
     - +0.095 ns (request lanes, ss); +0.139 ns at ff
     - not read
     - 0 markers, 0 router violations
     - 625,605 um2
     - 17-release-1.2
   * - release 1.2
     - 795cf2c
     - GDS and sign-off (``--release``), clean clone
     - +0.041 ns (request lanes, ss); core_clk insertion 3.175 ns, skew 0.480 ns
     - 0
     - +0.095 ns (request lanes, ss); +0.139 ns at ff
     - not read
     - 0 markers, 0 router violations
     - 625,605 um2
     - 17-release-1.2
   * - first synthesis of ``rrs48``, 48 links
     - 9e76b4e
     - synthesis
     - -2.72 ns (ideal wires)
     - not read
     - not read
     - n/a
     - n/a
     - 54,841 cells
     - 18-rrs48-layout
   * - trial layouts of ``rrs48`` (six trees, four sign-off timing runs)
     - 9e76b4e to 0dc6259
     - final DEF, views and own checks; sign-off slack, electrical and clocks
     - +0.045 ns (request lanes, ss) on the last; core_clk insertion 3.913 to 3.436 ns
     - 0
     - +0.088 ns (request lanes, ss) on the last
     - none at global route
     - 0 router violations
     - 742,467 um2
     - 18-rrs48-layout
   * - record of ``rrs48``
     - 705a069
     - sign-off (``--record``) of bench, size, placement, routing, power and timing
     - +0.045 ns (request lanes, ss); core_clk insertion 3.436 ns, skew 0.578 ns
     - 0
     - +0.088 ns (request lanes, ss); +0.136 ns at ff
     - not read
     - 0 router violations
     - 742,467 um2
     - 19-release-1.3
   * - release 1.3 of ``rrs48``, stopped
     - cc2b673
     - sign-off (``--release``), clean clone; stopped after crossings failed
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - 19-release-1.3
   * - release 1.3 of ``rrs48``
     - e89a53d
     - GDS and sign-off (``--release``), clean clone: SIGNOFF FAIL on the testbench's reconcile run alone
     - +0.045 ns (request lanes, ss); core_clk insertion 3.436 ns, skew 0.578 ns
     - 0
     - +0.088 ns (request lanes, ss); +0.136 ns at ff
     - not read
     - 0 markers, 0 router violations
     - 742,467 um2
     - 19-release-1.3
   * - release 1.3 of ``rrs``
     - e89a53d
     - GDS and sign-off (``--release``), clean clone: SIGNOFF PASS
     - +0.041 ns (request lanes, ss); core_clk insertion 3.175 ns, skew 0.480 ns
     - 0
     - +0.095 ns (request lanes, ss); +0.139 ns at ff
     - not read
     - 0 markers, 0 router violations
     - 625,605 um2
     - 19-release-1.3
   * - testbench of release 1.3.1, function checks of both levels
     - f152059, before its last case
     - testbench, coverage (``--only design,bench,coverage``)
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - n/a
     - 20-testbench-1.3.1
   * - gate-level runs of the new testbench on release 1.3's ``rrs48`` netlists
     - f152059
     - ``--only gatesim``, 22 of 22
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - n/a
     - 21-release-1.3.1
   * - release 1.3.1 of ``rrs48``
     - f152059
     - GDS and sign-off (``--release``), clean clone with the lock beside it: SIGNOFF PASS, 30 checks
     - +0.045 ns (request lanes, ss); core_clk insertion 3.436 ns, skew 0.578 ns
     - 0
     - +0.088 ns (request lanes, ss); +0.136 ns at ff
     - not read
     - 0 markers, 0 router violations
     - 742,467 um2
     - 21-release-1.3.1
   * - release 1.3.1 of ``rrs``
     - f152059
     - GDS and sign-off (``--release``), clean clone with the lock beside it: SIGNOFF PASS, 30 checks
     - +0.041 ns (request lanes, ss); core_clk insertion 3.175 ns, skew 0.480 ns
     - 0
     - +0.095 ns (request lanes, ss); +0.139 ns at ff
     - not read
     - 0 markers, 0 router violations
     - 625,605 um2
     - 21-release-1.3.1
   * - testbench of release 1.4, coverage and mutants of both levels
     - 03a6c51
     - ``--only design,bench,coverage,mutants``, clean clone: all four pass at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22-testbench-1.4
   * - first functional patch of ``rrs``, nets matched by simulated values alone
     - 7c4671f (working tree)
     - patch applied and routed; equivalence checker on the patched netlist
     - not read
     - not read
     - not read
     - not read
     - not read
     - 472 cells added
     - 23-functional-eco
   * - functional ECO trials, nets matched by proof, both levels
     - 6ded56d (working tree)
     - routed, ``--only frozen,structure,slack,electrical,clocks,routing,antenna,rtl``: clocks failed (leaf slew 244 ps and 258 ps at tt), electrical failed (0.77 ns at ss), the rest passed
     - +0.041 ns (``rrs``), +0.045 ns (``rrs48``), request lanes
     - 0
     - +0.095 ns, +0.088 ns
     - not read
     - not read
     - not read
     - 23-functional-eco
   * - record of both levels on the functional ECO
     - built at fb0edae, recorded for 36ca041
     - ``--record --only bench,size,placement,routing,power,timing``: 13 passed each
     - +0.041 ns (``rrs``), +0.045 ns (``rrs48``)
     - 0
     - +0.095 ns, +0.088 ns
     - not read
     - 0 router violations
     - 627,928 um2 and 745,010 um2
     - 23-functional-eco
   * - release 1.4 of ``rrs48``
     - f0a46d3
     - functional ECO, GDS and sign-off (``--release``), clean clone with the lock beside it: SIGNOFF PASS, 31 checks
     - +0.045 ns (request lanes, ss); core_clk insertion 3.446 ns, skew 0.577 ns
     - 0
     - +0.088 ns (request lanes, ss); +0.135 ns at ff
     - not read
     - 0 markers, 0 router violations
     - 745,010 um2
     - 24-release-1.4
   * - release 1.4 of ``rrs``
     - f0a46d3
     - functional ECO, GDS and sign-off (``--release``), clean clone with the lock beside it: SIGNOFF PASS, 31 checks
     - +0.041 ns (request lanes, ss); core_clk insertion 3.182 ns, skew 0.480 ns
     - 0
     - +0.095 ns (request lanes, ss); +0.131 ns at ff
     - not read
     - 0 markers, 0 router violations
     - 627,928 um2
     - 24-release-1.4
   * - lane balance of ``rrs`` on release 1.4's rebuilt database
     - 81ef539
     - lane stage, GDS, hand-off views; sign-off ``slack``, ``clocks``, ``electrical``, ``frozen`` only
     - +0.041 ns (request lanes, ss); busy-return lanes 0.064 ns inside the lane limit
     - 0
     - +0.095 ns (request lanes, ss); +0.131 ns at ff
     - not read
     - 0 router violations in the stage
     - not read
     - 25-lane-balance
   * - lane balance of ``rrs48`` on release 1.4's rebuilt database
     - 81ef539
     - lane stage, GDS, hand-off views; sign-off ``slack``, ``clocks``, ``electrical``, ``frozen`` only
     - +0.045 ns (request lanes, ss); busy-return lanes 0.039 ns inside the lane limit
     - 0
     - +0.088 ns (request lanes, ss); +0.135 ns at ff
     - not read
     - 0 router violations in the stage
     - not read
     - 25-lane-balance
   * - functional ECO trials of release 1.5 (both levels)
     - d2c0268 to 136d7d4
     - patch placed and repaired, some routed; stopped
     - -1.14 to -9.03 ns at placement after repair (head_time cones)
     - -107 to -4,669 ns
     - +0.086 ns
     - not read
     - 0 router violations where routed
     - not read
     - 26-release-1.5
   * - release 1.5 of ``rrs48``, new layout
     - a16dad6 (layout), 4a9d5cd (sign-off)
     - GDS, hand-off views, sign-off (``--record``): SIGNOFF FAIL, 27 checks pass, ``clocks`` fails, goals open
     - +0.039 ns (ss)
     - 0
     - +0.092 ns (ss), +0.109 ns at ff
     - not read
     - 0 markers, 0 router violations
     - 881,219 um2
     - 26-release-1.5
   * - release 1.5 of ``rrs``, new layout
     - ebbb5dc (layout), afdb4af (sign-off)
     - GDS, hand-off views, sign-off (``--record``): SIGNOFF OPEN, 28 checks pass, goals open
     - +0.041 ns (ss)
     - 0
     - +0.094 ns (ss)
     - not read
     - 0 markers, 0 router violations
     - not read
     - 26-release-1.5
   * - ``rrs48``, routed ECO with a clkdlybuf4s25_1 lead in the rx fence
     - ae37326
     - GDS, hand-off views, sign-off ``--only clocks`` (port skew met), lane report fails (late clock +0.316 ns at ss)
     - +0.053 ns (ECO stage, ss)
     - 0
     - +0.081 ns (ECO stage)
     - not read
     - 0 router violations
     - not read
     - 26-release-1.5
   * - release 1.5 of ``rrs48``, routed ECO of trims, lead and rx tree cells
     - c89b584 (layout), 4d08896 (sign-off)
     - GDS, hand-off views, sign-off (``--record``): SIGNOFF OPEN, 28 checks pass, goals open (die area)
     - +0.039 ns
     - 0
     - +0.092 ns, +0.109 ns at ff
     - not read
     - 0 markers, 0 router violations
     - 881,328 um2
     - 26-release-1.5
   * - core_clk tree apart from rx_fclk's and ring_clk's, clock cells on ``rrs48``, inverting trunk on ``rrs``, from release 1.5's placement
     - 850bbc6
     - final database with fill, sign-off ``--only slack,electrical,clocks`` (pass at both levels): insertion 3.246 ns (``rrs``) and 3.352 ns (``rrs48``)
     - +0.039 and +0.040 ns (sign-off)
     - not read
     - +0.094 and +0.091 ns (sign-off)
     - not read
     - ECO and lane stages 0 router violations, DRC not run
     - not read
     - 27-core-clock-insertion
   * - core_clk tree of ``rrs48`` on release 1.6's netlist (five trials)
     - 2774f48
     - final database with fill; check-clock-tree 3.215 ns, skew 0.544 ns
     - not read
     - not read
     - not read
     - not read
     - 0 router violations
     - not read
     - 27-core-clock-insertion
   * - release 1.6 of ``rrs``, new layout
     - 5d44efb
     - GDS, hand-off views, sign-off (``--record``): SIGNOFF OPEN, 28 checks pass, goals open
     - +0.039 ns
     - 0
     - +0.094 ns
     - 0
     - 0 markers, 0 router violations
     - 756,258 um2
     - 28-release-1.6
   * - release 1.6 of ``rrs48``, new layout
     - 5d44efb (layout), 6a45390 (sign-off)
     - GDS, hand-off views, sign-off (``--record``): SIGNOFF OPEN, 28 checks pass, goals open
     - +0.040 ns
     - 0
     - +0.094 ns
     - 0
     - 0 markers, 0 router violations
     - 903,817 um2
     - 28-release-1.6
   * - clean-clone rebuild of both levels
     - b47fe25
     - GDS and hand-off views; final DEFs equal those of the first release runs
     - not read
     - not read
     - not read
     - 0
     - not read
     - 756,258 um2 and 903,817 um2
     - 29-release-1.6-one-commit
   * - release 1.6 of ``rrs``, clean clone
     - 9d220bd; bench, coverage, mutants at cf9643c
     - sign-off (``--record``): SIGNOFF OPEN, 28 checks pass, goals open
     - +0.039 ns
     - 0
     - +0.094 ns
     - 0
     - 0 markers, 0 router violations
     - 756,258 um2
     - 29-release-1.6-one-commit
   * - release 1.6 of ``rrs48``, clean clone
     - cf9643c
     - sign-off (``--record``): SIGNOFF OPEN, 28 checks pass, goals open
     - +0.040 ns
     - 0
     - +0.094 ns
     - 0
     - 0 markers, 0 router violations
     - 903,817 um2
     - 29-release-1.6-one-commit
   * - release 1.7 of ``rrs``
     - 87163ea
     - sign-off (``--record``): SIGNOFF OPEN, 28 checks pass, goals open
     - +0.045 ns
     - 0
     - +0.095 ns
     - 0
     - 0 markers, 0 router violations
     - 781,200 um2
     - 30-release-1.7
   * - release 1.7 of ``rrs48``
     - 87163ea
     - sign-off (``--record``): SIGNOFF OPEN, 28 checks pass, goals open
     - +0.042 ns
     - 0
     - +0.080 ns
     - 0
     - clean
     - 926,028 um2
     - 30-release-1.7
   * - release 1.8 of ``rrs``
     - 647a13d
     - sign-off (``--record``): SIGNOFF OPEN, 28 checks pass, goals open
     - +0.044 ns
     - 0
     - +0.095 ns
     - 0
     - clean
     - 821,160 um2
     - 31-release-1.8
   * - release 1.8 of ``rrs48``
     - 647a13d
     - sign-off (``--record``, at d3a78fe): SIGNOFF OPEN, 28 checks pass, goals open
     - +0.040 ns
     - 0
     - +0.090 ns
     - 0
     - clean
     - 975,139 um2
     - 31-release-1.8

First whole sign-off
====================

``make signoff`` rebuilt the block from commit 7881e1d (synthesis, floorplan,
placement, clock trees, routing, the ECO stage and the GDS) and ran the
whole sign-off in both modes at the slow, typical and fast corners. The
testbench files were those of the working tree at the time, between commits
3868486 and 7d56916.

Verdict: SIGNOFF FAIL, 22 checks passed and 8 failed.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 616 crossings with no [[crossing]] entry
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 14 ports meet logic with no buffer or pad between: tx_data[0], ...
   FAIL  slack        41 of 45 items passed
           fail output_setup/func/ss_100C_1v60: -0.67253 ns, u_req_tx.launch.lane[4].flop/Q to tx_data[4]
           fail output_hold/func/ss_100C_1v60: -0.14727 ns, u_req_tx.launch.lane[7].flop/Q to tx_data[7]
   FAIL  clocks       18 of 22 items passed
           fail port_skew/func/ss_100C_1v60/rx_fclk: 1.3925 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 163.26 ps (at most 150); 999 of 9960 pins over
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   FAIL  drc, lvs     fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill ...
   ERROR record       runs/signoff.csv has no row for rrs

Every check of the function group but mutants passed (bench 15 of 15,
gate-level simulation 20 of 20, coverage 98.4 % of lines and 97.1 % of
branches), as did equivalence, the RTL comparison, structure, placement,
macros, grid, routing (0 router violations), antennas, power (85.2 mW on
the workload) and IR drop (0.037 %, 0.67 mV). The KLayout deck found no
marker; drc and lvs failed only on the comparison of the GDS with the
database.

Causes and fixes:

- crossings: the configuration listed no scheme. Entries for the Gray
  pointers, the toggles, the reset synchronizers and the held words were
  added (commit 5c9f911), and the check then passed on its own run.
- drc and lvs: the flow streamed the metal fill on the database's layer
  numbers. The GDS step now moves it to the kit's fill layers (commit
  c5b9f4d).
- mutants: the testbench then in the working tree caught 23 of 30. The
  tests added for the survivors (commit a1349e5) caught 26 of 30 in the
  testbench's own run.
- slack and electrical: the only setup and hold misses are the request
  lanes against the forwarded clock. Every core_clk path inside the block
  meets setup at the slow corner with at least 1.3 ns to spare. With the
  0.35 ns setup uncertainty of the specification, the window of +-0.4 ns
  leaves the lanes between -0.35 and +0.05 ns of the falling edge of
  ``tx_fclk``, and the spread between the rising and falling launch arcs
  of the XOR cells is about 0.37 ns. The lanes are driven by their launch
  XOR cells without a port buffer, so that the lanes and the clock keep one
  matched path.
- clocks: the 26 capture flops are clocked at 0.48 ns through the fence's
  buffer pair, while the other rx_fclk registers arrive at 1.87 ns on
  average, so the port registers sit 1.39 ns from the mean. The tree's slew
  aim leaves 999 clock pins above 150 ps at the typical corner.

Trial placement at 40 links
===========================

The trial netlist was taken through floorplan, scan insertion and global and
detailed placement on the L outline (``make place``). Timing is the
functional mode at the slow corner (ss, 1.60 V, 100 C) with scan flops,
clock gates, 5 % OCV (10 % on the SRAMs), 0.35 ns setup uncertainty and
ideal clocks, read by ``flow/report_place.tcl`` after placement.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - synthesized cells
     - placed cells (taps left out)
     - core_clk WNS
     - rx_fclk WNS
   * - 48 links, first placement
     - 088e001
     - 49,790
     - not counted
     - +0.229 ns
     - +0.530 ns
   * - 40 links, reviewed bank
     - fd1208e
     - 45,615
     - 54,798
     - +0.209 ns
     - +0.526 ns

The placed-timing target (no worse than -0.62 ns, 5 % of the period) holds
with 0.8 ns to spare. The worst paths sit inside the banks: in the first
placement from ``balance`` through the stale-kill subtract into ``kill``
(27 cells), and after the bank's review from ``serve_high``, the lane
select of the shared reconciliation logic, into ``flag``. At the first
synthesis the worst path ran from the bank's time base through the push
adder into the head register (-2.33 ns with ideal wires); synthesis at
high effort with the layout estimate built carry networks there, and it
no longer shows among the placed paths.

The ``tx_fclk`` group reads -1.40 ns at placement. It compares the lanes
with a forwarded clock whose launch flops and XOR have no delay while the
clocks are ideal, so it is judged only after the clock tree. Static IR
drop at placement is 0.09 % on VDD and 0.10 % on VSS, with 3 mW counted for
each SRAM and every met5 strap fed, which flatters it. The placed cell
count is 48 % above the plan's 37,000; see the record of the first
synthesis for the cause.

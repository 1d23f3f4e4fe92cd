First synthesis and the number of links
=======================================

The first synthesis of the whole block counted the cells that set ``LINKS``
(design review R9). Both runs used the synthesis script of the flow with the
slow corner (ss, 1.60 V, 100 C), ideal clocks and wires estimated by fanout,
before scan, clock tree and repair. The 48-link run used the RTL of commit
2214457 and the 40-link run that of commit 0d0bb8a, with ``LINKS`` given as
a parameter. The two differ only in the top level's ring chain.

.. list-table::
   :header-rows: 1

   * - LINKS
     - banks
     - cells
     - registers
     - worst slack (ideal)
   * - 48
     - 6
     - 49,790
     - 11,284
     - -2.33 ns
   * - 40
     - 5
     - 42,116
     - 9,607
     - -1.96 ns

One bank came to about 7,700 cells against the plan's estimate of 4,400.
Scan adds no cells (the flops are swapped), while the tree, taps excluded,
and repair add roughly 5 to 10 percent, so we expect about 54,000 placed
cells at 48 links and about 45,000 at 40. Forty links come nearer the
planned 37,000, so ``LINKS`` is 40 from commit 695fa45 on. Five banks are
placed, and lanes 10 and 11 of both ports are idle.

The estimate error lies in the banks. Their reconciliation logic (frame
history, balance, kill and excess per link) took about 2,800 cells of each
bank, which the plan's table did not count separately. The worst paths of
both runs ran from a bank's time base through the push adder into the head
register, and from the balance register into the kill counter.

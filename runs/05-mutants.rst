Surviving mutants and their tests
=================================

The sign-off's function checks (``signoff run signoff/rrs.toml --only
lock,design,bench,mutants``) were run on commit 989612a, the testbench of the
final sign-off, and again on commit f667417 with the new tests. Both runs
drew the same mutants. Seven survived the first run, four of the 30 drawn
over the whole design and three of the 20 in control logic, with both
figures above their bars of 85 % and 70 %.

.. code-block:: text

   989612a  PASS  mutants      2 of 2 items passed, 852 s
              all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
              control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
   f667417  PASS  mutants      2 of 2 items passed, 625 s
              all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
              control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
              note: survivor 91 (control): rtl/rrs_bank.sv:486: g_bank[1].u_bank.low_waiting
                    stuck at 0 in 'low_waiting && !serve_low'

Causes and tests
----------------

Every survivor but one was a case that the testbench reached only on other
links or in another phase.

- The review run's ring reset followed an even number of ring transfers, so
  a core side that keeps its taken toggle through a ring reset repeated no
  access. We now reset twice with an odd number of transfers in between,
  and the accepts counter after each reset shows a repeated write.
- Reconciliation faults ran on a few links, and a lane's two links often
  behaved alike, which hides a mutant that mixes them up. The reconcile run
  now gives links 0 to 3 of every bank three events that the front end
  finishes long before the model (two done kills at occupancies of three and
  two, then a stale kill of the last event) and then three events that the
  front end loses (a stale kill through the head, the next register and one
  stored event), while links 4 to 7 agree. Links 0 to 3 must count exactly
  four mismatches and links 4 to 7 none.
- No test disabled a link while a refill was on its way. The bursts run now
  disables the last bank, which runs in lockstep at readout 7 with a backlog,
  in fourteen trials whose phase against the refills differs, and the
  re-enabled links must be empty and admit exactly. The mutant was caught
  with every seed from 1 to 12.

The new tests pass on the RTL in Verilator and in the simulator, every run
with seed 1.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 20 20

   * - mutant
     - draw
     - change
     - 989612a
     - f667417
   * - 11
     - all
     - ring reset seen in the core domain stuck at 0
     - survived
     - caught (review)
   * - 21
     - all
     - bank 4: a disable does not drop the second stage of a port 1 refill
       of link 1
     - survived
     - caught (bursts)
   * - 26
     - all
     - bank 3, lane 3: the done kill compares the occupancy with two
       pending kills more
     - survived
     - caught (reconcile)
   * - 28
     - all
     - bank 3, link 3: the balance is written when the link is not served
       and kept when it is
     - survived
     - caught (reconcile)
   * - 90
     - control
     - bank 1, lane 2: link 2 reads the blanking count of link 6
     - survived
     - caught (reconcile)
   * - 91
     - control
     - bank 1: a dispatch that waits behind links 4 to 7 is dropped
     - survived
     - survived, unreachable
   * - 109
     - control
     - bank 2, link 0: a forced drain never skips a stored event
     - survived
     - caught (reconcile)

Mutant 91
---------

In a bank, ``low_waiting`` holds a dispatch until links 0 to 3 are served,
and the mutant drops a dispatch that arrives in the cycle in which links 4 to
7 are served. That can only happen when two dispatch pulses reach the bank in
consecutive cycles. Suppose the held term ``low_waiting && !serve_low`` is
true for the first time at edge *t*. Then ``serve_high`` is set, so
``serve_low`` was set in the cycle before, which makes ``low_waiting`` in
that cycle a pulse of the cycle before it, and ``low_waiting`` at *t* a pulse
of the cycle before *t*. Two pulses in consecutive cycles are therefore
needed. The pulses are the frame words read from the frame FIFO, one cycle
later. The deframer completes a frame at most once in four ``rx_fclk``
cycles, the read side takes a word as soon as its synchronized pointer shows
it, and ``rx_fclk`` runs at the frequency of ``core_clk``, so the pulses come
at least three cycles apart, as *Florissant-RRS specification* (Dispatch)
states. Only an ``rx_fclk`` more than twice as fast as ``core_clk`` shows the
mutant, so no test within the specification can catch it. It stays listed
as a survivor. The row "two dispatch pulses in consecutive cycles" of
*Florissant-RRS interface* (Same address or resource) describes a case that
this spacing excludes, and no testbench run reaches it.

Run time
--------

The tests added about 11,000 core cycles to the reconcile run and 4,600 to
the bursts run. To pay for them, ``rx_fclk`` and ``ring_clk`` now rest
during the 33,000 idle cycles of the R2 test, which only need the time base
of the core, and the ring run no longer writes every readout back after its
register checks. Timed one after the other on a loaded machine, three times
each, the ten runs took 40.6 s of processor time on average before and
40.3 s after. The sign-off's own note gave 46 s in all for both runs, with
the machine loaded by other work, against its budget of 40 s, and 41 s in a
later coverage run (``--only lock,design,bench,coverage``) on a quieter
machine.

That coverage run held lines at 98.731 % and branches at 97.688 %, as
before. The unit testbenches (``make unit``) and the model's self-test
(``make model-test``) passed.

Not run
-------

The netlist simulations (gatesim) and every layout check were not run,
since no synthesized netlist was built for this record.

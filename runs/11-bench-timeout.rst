Testbench run time
==================

``design.json`` gives the testbench's ten runs a time in seconds, 40 until
this run. The release run reported 33.7 s for them, and earlier runs on a
loaded machine up to 46 s (*Surviving mutants and their tests*, Run time), so
we measured the runs as the sign-off runs them, idle and under load, before
choosing a new value. Every measurement is ``signoff run signoff/rrs.toml
--only bench`` on commit 81167c4, one run at a time, each with its own output
folder.

How the sign-off times the runs
-------------------------------

The sign-off builds the testbench once with Verilator and then starts the ten
runs together, so the elapsed time of all ten is that of the slowest run
(review). The time that it reports for the runs is their processor time
added up: the figure ``rtl_simulation_s`` in ``report.json`` equals the sum
of the ``cpu`` lines of the ten run logs in every measurement below. Its
description of the testbench check asks that all runs stay under 40 s
together, because gate simulation and the mutants check repeat them, and it
gives a note, not a failure, above that:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 96 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The note's 40 s is the sign-off's own and does not follow ``design.json``
(see `Time-out check`_). The description says nothing more about what the
``seconds`` entry bounds.

Load
----

The load ran 10 s before each measurement and was stopped after it:

- standard load: 15 processes, one per core, of which 11 are floating-point
  busy loops and 4 copy a 512 MB buffer back and forth (about 3.5 GB/s each,
  14 GB/s together, measured with the same mix and no testbench),
- heavy load: 30 processes, 22 busy loops and 8 copying, two per core.

Other work shared the machine throughout (a router, a timer and a Tcl job,
two to five cores), so the idle column is the machine as it was, with a load
average of 2.8 at its start. The load averages at the start of the loaded
runs were 8.5, 9.6 and 20.9.

Results
-------

Each run's elapsed time is the ``walltime`` of Verilator's last line in its
log, for example ``Verilator: $finish at 1ms; walltime 19.746 s`` for review
in the second standard run.

.. list-table::
   :header-rows: 1

   * - run
     - idle
     - standard load, first
     - standard load, second
     - heavy load
   * - workload
     - 3.1 s
     - 8.0 s
     - 5.5 s
     - 8.2 s
   * - holds
     - 5.0 s
     - 10.9 s
     - 9.8 s
     - 12.6 s
   * - review
     - 9.0 s
     - 16.3 s
     - 19.7 s
     - 21.8 s
   * - reconcile
     - 6.7 s
     - 14.5 s
     - 9.4 s
     - 15.3 s
   * - resets
     - 4.8 s
     - 10.3 s
     - 9.0 s
     - 12.9 s
   * - reset_random
     - 2.3 s
     - 6.5 s
     - 5.0 s
     - 8.3 s
   * - frames
     - 3.6 s
     - 7.3 s
     - 6.9 s
     - 8.3 s
   * - ring
     - 4.3 s
     - 10.2 s
     - 7.6 s
     - 12.7 s
   * - bursts
     - 1.8 s
     - 4.4 s
     - 4.0 s
     - 4.5 s
   * - exact7
     - 3.0 s
     - 7.5 s
     - 4.4 s
     - 10.3 s
   * - all ten, processor time (the sign-off's figure)
     - 42.4 s
     - 39.3 s
     - 42.4 s
     - 40.6 s
   * - all ten, elapsed
     - 9.0 s
     - 16.4 s
     - 19.8 s
     - 21.8 s
   * - testbench check with the build
     - 49 s
     - 85 s
     - 96 s
     - 141 s

Load roughly doubles the elapsed time of every run but leaves the processor
time of the ten runs between 39 and 43 s, since a run that waits for a core
uses none. The release run's 33.7 s and the 46 s of earlier loaded runs are
the same processor-time figure. Most of the check's own time under load is the
build of the testbench (61 s in the first standard run).

New value
---------

``seconds`` is now 100, 2.4 times the largest processor time measured under
load (42.4 s) and 2.2 times the 46 s of the earlier runs. It is also 4.6
times the elapsed time of the slowest run under heavy load (21.8 s), so the
margin is at least two whether the entry bounds the runs together or each
run. The specification gives the reason where it describes the testbench.
No testbench run, check or cycle was changed.

Time-out check
--------------

A scratch copy of the project at 81167c4, with ``seconds`` set to 1 in its
``design.json``, was run with ``--only bench``. The check did not fail:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 50 s

The runs took 2.4 to 7.1 s each and 37.8 s of processor time, with no note.
A second copy with ``seconds`` at 0.01 passed as well:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 45 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

Not measured or not met
-----------------------

- The testbench check was not seen to apply ``seconds`` as a time-out, so
  this change does not alter its verdict, and the time-out that the value was
  meant to move was not shown to fail. Which check uses the entry is not
  known. The testbench's own watchdog, in simulated time, is what stops a
  hung run.
- Gate simulation, coverage and the mutants check were not run, so the
  effect of the new value on them, if any, is not known. A larger value may
  let a hanging mutant run longer before it is caught.
- The load was emulated with busy loops and memory copies. A release
  rebuild, with the router and the sign-off's other tools beside the
  testbench, was not measured, and no whole sign-off was run.

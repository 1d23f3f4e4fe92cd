Release 1.4
===========

Release 1.4 signs off both levels with the frame-gap fix of review L1, put
into release 1.3.1's routed databases by the functional ECO (run records
*Testbench of release 1.4* and *Functional ECO of release 1.4*).

Builds
------

Each level was cloned from commit fb0edae with the lock folder beside it and
built from nothing through the hand-off views, both levels side by side,
with ``make LEVEL=LEVEL handoff`` (17 minutes for ``rrs``, 18 for
``rrs48``). That builds the start with release 1.3.1's own sources and
Makefile, synthesizes the new RTL, patches, fills and writes the views. The
rebuilt starts equal release 1.3.1's routed DEFs and synthesized netlists
byte for byte, and the patches equal those of the working trees (the same
patch script, 50 and 60 registers changed, 21 and 25 added).

The record was renewed on these builds (``signoff run --record --only
bench,size,placement,routing,power,timing``, commit 36ca041), because the
resynthesized netlist moved ``synth_cells`` by 8.9 % at 40 links, past the
record's 2 %. The clones were then moved forward to the release commit
f0a46d3. The commits between fb0edae and f0a46d3 change the testbench, the
record, the sign-off configurations' crossing entry and the project's own
check of the patch paths, and no input of a built stage: ``make handoff``
rebuilt nothing in either clone.

A first release run of ``rrs48`` at commit 36ca041 was stopped after its
crossings check failed:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 286 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: u_frame_fifo.g_entry[3].word[112] (rx_fclk) to u_reconcile.capture_lost (core_clk)

The frame-loss flop takes the FIFO word's frame flag under the synchronized
pointer, as the frame-valid flop does, so the FIFO words' qualified crossing
entry now names it too (commit f0a46d3).

Release runs
------------

``rrs48`` first, then ``rrs``, one whole sign-off at a time, each with
``make LEVEL=LEVEL signoff SIGNOFF_FLAGS=--release`` in its clone. The
project's own checks of ``rrs48`` ran beside the sign-off of ``rrs``.

.. code-block:: text

   f0a46d3  SIGNOFF PASS rrs48: 31 passed; not applicable: rebuilt, levels, faults
   f0a46d3  SIGNOFF PASS rrs: 31 passed; not applicable: rebuilt, levels, faults

The sign-off of ``rrs48`` took 60 minutes (its DRC deck the last check) and
the whole ``make signoff`` 70; that of ``rrs`` 56 minutes with its project
checks. Both runs passed every figure against the renewed record (21 of 21
items each). Every project check passed on both release databases:

.. list-table::
   :header-rows: 1

   * - check
     - ``rrs``
     - ``rrs48``
   * - ``check-clock-tree``
     - 9,258 sinks, insertion 3.182 ns, skew 0.480 ns
     - 10,899 sinks, insertion 3.446 ns, skew 0.577 ns
   * - ``check-rx-spread``
     - 0.236 ns
     - 0.240 ns
   * - ``check-lanes``
     - every lane in its limit at ss, tt and ff
     - every lane in its limit at ss, tt and ff
   * - ``check-utilization``
     - 46.6 % at the start, 48.7 % routed
     - 46.6 % at the start, 48.9 % routed
   * - ``check-clock-slew``
     - worst 0.492 ns (ss), 0.307 ns (tt), 0.226 ns (ff) against 0.75 ns
     - worst 0.514 ns (ss), 0.305 ns (tt), 0.225 ns (ff) against 0.75 ns
   * - ``sim-reset``
     - 0 unknown in 299 checks
     - 0 unknown in 299 checks
   * - ``sim-scan``
     - 10 chains, 9,945 flops, 0 wrong and 0 unknown bits
     - 10 chains, 11,584 flops, 0 wrong and 0 unknown bits
   * - ``sim-release``
     - 2, 423 and 13 at ss and 0, 169 and 4 at ff, all in listed classes
     - 11, 587 and 18 at ss and 0, 295 and 4 at ff, all in listed classes
   * - ``check-handoff``
     - every view read back, every group's slack equal to the sign-off's
     - the same
   * - ``check-seeds``
     - 200 runs, 200 passed, 255 s
     - 200 runs, 200 passed, 266 s
   * - ``check-patch-paths``
     - setup +0.182 ns (ss), hold +0.131 ns (ff)
     - setup +1.178 ns (ss), hold +0.207 ns (ff)

``make check-gates`` on the release databases read setup +1.713 ns (ss) and
hold +0.340 ns (ff) over the 1,893 gates of ``rrs``, and +1.755 ns and
+0.364 ns over the 2,268 of ``rrs48``. The lane reports, pin tables and
layout pictures of both levels were regenerated from the release databases.

CI (``.ci/run`` with an empty HOME on a clean clone of 36ca041, the lock
beside it) passed in 51 minutes beside the release run of ``rrs48``: ``ci:
12 passed, 0 failed``, with the patched layouts' ``equiv`` in 65 and 91 s
and ``rtl`` in 442 and 530 s. The commits after 36ca041 change only the
sign-off configurations' crossing entry, the project's own checks and
documents, none of which CI's steps read except the configurations.

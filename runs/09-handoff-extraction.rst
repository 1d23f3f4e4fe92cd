Hand-off views and sign-off extraction
======================================

A clean rebuild of release 1.0 timed the hand-off netlist with its slow SPEF
and functional SDC, and ``make check-handoff`` printed a violated path that
the sign-off meets, then passed:

.. code-block:: text

   g_bank[4].u_bank.flag$_DFF_PP0_/D (sdfrtp_1)   14.53   14.59   -0.06 (VIOLATED)

The sign-off times the same endpoint from the same start (``serve_high``) at
+0.225 ns at ss. This record finds where the two part and how the views were
changed. Everything below was run on the release build of 733913c.

Where the two part
------------------

We timed the hand-off netlist and its functional SDC in one timer (OpenSTA,
``sta``) twice, once with the views' slow SPEF and once with the sign-off's,
and forced the views' worst path with ``-through`` so that both report the
same stages.

.. list-table::
   :header-rows: 1

   * - part of the path (ss)
     - views' SPEF
     - sign-off's SPEF
   * - launch clock latency
     - 3.093 ns
     - 3.113 ns
   * - data path, 27 stages
     - 11.494 ns
     - 11.209 ns
   * - capture clock latency
     - 2.827 ns
     - 2.846 ns
   * - reconvergence credit
     - 0.253 ns
     - 0.256 ns
   * - setup time
     - 0.674 ns
     - 0.671 ns
   * - slack
     - -0.055 ns
     - +0.234 ns

The clock sides agree within 20 ps. The data path is 0.285 ns slower with the
views' parasitics, spread over every stage: each net's load is 5 to 15 %
higher (``_038174_`` 0.010 against 0.009 pF, ``rebuffer13610`` 0.048 against
0.045 pF), and the slews and cell delays follow. The netlist, the timer and
the constraints are the same in both, and the written SDC keeps the 5 % OCV,
the 10 % SRAM derate, the uncertainties and the loads, so the cause lies in
the two SPEF files.

Extraction
----------

Both SPEF files come from the same final layout and the same rules file
(``rules.openrcx.sky130A.max.calibre``), but from two extractors: the views
used the router's own ``extract_parasitics``, and the sign-off runs
OpenROAD's (OpenRCX). Over all 57,042 nets:

.. list-table::
   :header-rows: 1

   * - extraction of the final layout, max rules
     - total C
     - total R
     - median C ratio a net
   * - OpenROAD, DEF, nominal cut resistances (as the sign-off)
     - 491.98 pF
     - 6.357 MOhm
     - 1.00
   * - OpenROAD, DEF, cut resistances of the platform's LEF (none)
     - 491.98 pF
     - 6.490 MOhm
     - 1.00
   * - router, database, nominal cut resistances
     - 538.50 pF
     - 6.155 MOhm
     - 1.15
   * - router, DEF, nominal cut resistances
     - 538.50 pF
     - 6.155 MOhm
     - 1.15
   * - router, database, fill removed
     - 533.19 pF
     - 6.155 MOhm
     - 1.15

The router's extractor reads the same tables with a model of its own and
finds 9.5 % more capacitance; the fill accounts for about a tenth of that.
The cut resistances move the total resistance by 2 % and the capacitance not
at all. The rules file is OpenRCX's own and the sign-off extracts with it, so
we take OpenROAD's extraction as the one that is right for this block, and the
router's as not calibrated for these rules.

Fix
---

The corner views are now written in OpenROAD from the final DEF: the cuts take
the kit's nominal resistances from its technology LEF, as in the sign-off, the
extraction uses the corner's rules, and the timing model is written after the
SPEF is read back. The netlist, abstract and mode SDC are still written by the
router.

``make check-handoff`` now times the hand-off netlist with each corner's SPEF
and each mode's SDC, and also with the project's own constraints on the same
netlist and SPEF. It fails on any negative slack and on any path group whose
slack differs between the two by more than 1.5 ps, which is how a lost
derate, load or exception shows.

What was not done
-----------------

No third extractor was run, so the 9.5 % is not settled against a field
solver. The figures of the views against the sign-off at each corner are in
the record of the release that carries this change.

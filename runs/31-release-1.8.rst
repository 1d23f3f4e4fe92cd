Release 1.8
===========

Release 1.8 mends the rest of review U1 at every link of every bank at both
levels. After release 1.7 a front end slower than its model still passed its
depth when single busy-return frames without its done were lost every 38 to
52 cycles until it held 6 to 9 events, and the frames then ran clean: each
rearm moved about one event of lag into the count of cleared lag, the count
stopped at 7, and the full term counted neither it nor the gap count
(*Florissant-RRS specification*, Frame gaps; design review, V1). Both levels
were laid out again from synthesis, from one commit.

The mend
--------

The bank changed in two commits, each naming its reason (ee1235c, 86af657):

- **Counted lag.** The full term is occupancy + L, plus one when L is two or
  more, where L = max(0, -balance) + ``lag_cleared`` + max(0, -``gap_net``).
  With no lost frame both counts are 0 and the term is release 1.7's.
- **Own-edge hold.** A fall of the gap count that brings the term after the
  dispatch to the threshold loads the flag at its own edge, as a fall of an
  armed balance does, and that term reads the balance and both counts after
  the dispatch.
- **Gap count limit.** A step below -8 at a busy frame restarts the link as
  eight events of cleared lag do, where the count saturated before.
- **Rearm at the sum** (86af657, V2). The rearm clears a balance whose sum
  with the gap count is negative and moves the sum into the cleared lag, and
  a balance of +2 or more otherwise takes the sum. Release 1.7 kept such a
  balance and dropped the gap count, so +5 with a gap count of -5 stayed +5,
  and done kills at that lead could remove events that the front end still
  held. This came up in the bank unit testbench's work on ee1235c.

The first version (ee1235c) cleared only kept balances of +2 to +7 with a
negative sum. Synthesized standard cells grew from 0.610 to 0.645 mm2
(``rrs``) and from 0.723 to 0.758 mm2 (``rrs48``), as the floorplan step
reports them, with the same flops.

Testbench cases
---------------

The case ``losses_then_clean`` (in ``repeated_losses``, ``frame_losses`` and
``kills_frame_losses``) runs the issue's input in six passes: one link at
readout 6, margin 4, round trip 4 and persistence 2, a front end that
finishes each event 7 cycles after the later of its arrival and its previous
event, an accept every six cycles that obeys ``throttle``, and from 20 to 50
cycles after the first accept one frame without a done for the link lost
every 38 to 52 cycles until the front end holds 6 to 9 events, then clean
frames. ``rx_fclk`` moves 1.3 periods between passes. The front end must
never hold more than 60 events, accepts must be held, and once the link is
idle accepts must issue with no hold. On release 1.7's RTL it fails at seeds
1 to 8 at both levels, in 4 to 6 of the 6 passes, with front ends at 63 to 67
events:

.. code-block:: text

   BENCH FAIL losses_then_clean, cycle 3939, ...: link 24 front end held 64 events,
   above the limit of 60, first at cycle 3247 (2493 after the first accept)

On 647a13d it passes at seeds 1 to 20 at both levels, with front ends
peaking at 59 to 60 events.

The bench's own model of the full term now counts the dones that lost frames
may have carried (damaged frames, frames never sent, frames dropped around a
receive reset and completions merged while ``rx_fclk`` was stopped), as a
bound where the bench cannot know them, and a restart may come at a
dispatch that lowers the gap count. The short frame-gap passes of
``frames`` and ``frames_resets`` now run at a threshold of 12 instead of 4:
at 4 each lost done held the agreeing links until they idled, before the
passes could read their balances across the gap. The decision check is
unchanged, so a hold one to seven events early there is caught only by it.

The bank unit testbench gains ``cleanafter`` (a slower link held by its
cleared lag; 14 of 16 runs fail on release 1.7's RTL, 10 of them with front
ends at 61 to 65 events), ``nethold`` (the gap count in the term and its own
edge), ``netrestart`` (the restart past -8), ``keptclear`` and ``rearmsum``
(the rearm at the sum), and a kept +3 in ``netcredit``; each fails on
release 1.7's RTL. Its expectations of the old rearm and of a gap count held
at -8 were corrected to the rule. The reference model follows the rule, with
six new self-tests and five corrected ones, each failing on release 1.7's
model. No lock-step comparison of the model and the bank was run in this
release.

Seeds
-----

Every bench run at seeds 1 to 20 on commit 647a13d (``make check-seeds``):
240 of 240 at ``rrs`` (1,314 s with four processes) and 240 of 240 at
``rrs48`` (1,813 s).

Layout
------

Release 1.7's flow settings gave the new netlists poor ``core_clk`` trees.
On ``rrs`` a leaf that the routed ECO weakens by name now drove 40 sinks
(insertion 4.090 ns, skew 1.670 ns, 41 clock pins over the slew limit, hold
-0.059 ns), and without that swap the tree still read 3.545 ns and 1.125 ns
with ``clkbuf_8`` repeaters of 0.57 ns on its long upper nets. ``rrs48`` read
3.870 ns and 1.269 ns, and its lane stage stopped on a tree root that had
become a ``buf_12``. Release 1.7's commit itself rebuilds its own tree
exactly (3.267 ns, 0.535 ns). Trials from the new netlists, read as ``make
check-clock-tree`` does:

=============================================================  =========  =======  =====================
trial                                                          insertion  skew     other checks
=============================================================  =========  =======  =====================
``rrs``, release 1.7's settings less the weakened leaves        3.545      1.125
``rrs``, whole launch branch, load share 0.25                  3.751      0.974
``rrs``, whole launch branch, load share 0.5                   3.373      0.609    request lanes miss
``rrs``, first delay stage out, load share 0.5                 3.283      0.524    all pass
``rrs48``, first delay stage out, load share 0.25              3.322      0.615    launch flops earliest
``rrs48``, whole launch branch, load share 0.25                3.347      0.543    busy-return lane miss
``rrs48``, first delay stage out, load share 0.5               3.438      0.648
``rrs48``, whole launch branch, load share 0.5                 3.423      0.571    all pass
=============================================================  =========  =======  =====================

Clusters of 30 and 40 sinks gave the same trees as the default. The passing
rows are committed (0f9c62b): both levels load clock cells to half of their
limit, ``rrs`` drops the leaves weakened by name, ``rrs48`` keeps its whole
launch branch and sizes no ``rx_fclk`` tree cell. Sign-off's slack,
electrical and clocks checks passed on both trial layouts, and the flow at
647a13d rebuilds them line for line.

Sign-off
--------

``signoff run signoff/rrs.toml --record`` at commit 647a13d, on the layout
that the flow builds at that commit, 64 minutes:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  slack        45 of 45 items passed, 665 s
   PASS  power        5 of 5 items passed, 1345 s
   PASS  mutants      2 of 2 items passed, 2390 s
           note: survivor 23 (all): rtl/rrs_bank.sv:650: g_bank[4].u_bank.lane[2].lane_net[1] stuck at 1
           note: survivor 31 (all): rtl/rrs_bank.sv:1101: g_bank[0].u_bank.ring_node.rst_n inverted in '!rst_n'
           note: survivor 33 (all): rtl/rrs_bank.sv:819: g_bank[0].u_bank.lane_gap_net[3] stuck at 1 (in lag_new)
           note: survivor 91 (control): rtl/rrs_bank.sv:1209: 'served[l] && enabled[l]' stuck at 1
           note: survivor 92 (control): rtl/rrs_bank.sv:517: g_bank[1].u_bank.low_waiting stuck at 0
   PASS  drc          3 of 3 items passed, 3834 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 5.5812e+06 (at most 5.19e+06)
   SIGNOFF OPEN rrs (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The die-area row of ``signoff/pending`` still gave release 1.7's figure in
that run; it now gives release 1.8's. Mutants: 90 % of all (27 of 30) and
90 % of control (18 of 20). Survivor 33 is the sign of the gap count in the
own-edge term, which a positive gap count at a phantom or a fall far below
the threshold would show; no better test was written for it in this
release. Coverage 98.61 % of lines and 97.74 % of branches: the rearm at the
sum, its saturation and the gap count's limits are new lines that no bench
run reaches. Power on the workload 68.48 mW at tt (release 1.7: 67.37 mW),
worst setup +0.044 ns and hold +0.095 ns, clock-pin slew 134 ps at tt. Every
own check of both levels passes on the same layouts (clock tree, rx spread,
lanes, utilization, clock slew, reset, scan and timed release simulations,
hand-off read-back, seeds).

``signoff run signoff/rrs48.toml --record`` at commit d3a78fe, on the layout
that the flow builds at 647a13d (later commits change only a make target's
log folder and documents), after that of ``rrs``, 79 minutes:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 322 s
   PASS  slack        45 of 45 items passed, 943 s
   PASS  mutants      2 of 2 items passed, 3677 s
           note: survivor 23 (all): rtl/rrs_bank.sv:650: g_bank[4].u_bank.lane[2].lane_net[1] stuck at 1
   PASS  drc          3 of 3 items passed, 4756 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN rrs48 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Mutants 93.3 % and 90 % (survivors 23, 30, 91, 92), coverage 98.61 % and
97.74 %, setup +0.040 ns, hold +0.090 ns, 80.04 mW on the workload at tt,
clock-pin slew 138 ps at tt.

Not run
-------

- ``make ci`` on the final commit, and ``make report-cells``, so the
  specification's cell counts are still release 1.6's.
- A lock-step comparison of the reference model and the bank.
- A check that the short frame-gap passes at their new threshold still
  catch the fault of review L1.
- The integration notes' layout figures were not brought to release 1.8.

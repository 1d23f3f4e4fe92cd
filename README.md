# Florissant-RRS

Florissant-RRS is the readout request scheduler of a trigger interface chip.
It takes trigger accepts, keeps a model of the derandomizer of each
front-end link, holds an accept that would overfill an enabled link (and
raises `throttle`), and sends every other accept as a readout request to
all enabled links. Busy and done flags returned by the links correct the
model. The block is one flat sky130hd level at 80.16 MHz (12.475 ns) on an
L-shaped outline with a notch for the link transceiver. One checkout builds
two levels from the same RTL:

- `rrs48`, 48 links in six occupancy banks with eight SRAMs,
- `rrs`, 40 links in five banks with seven SRAMs.

Release 1.5 mends four faults of the link model's corrections, each of which
let a front end's derandomizer pass its depth while the block kept issuing
(design review, P1 to P4), and two checks that were weaker than the
requirements (P5, P6). The changed bank could not be put into the released
layouts as a functional ECO within timing, so both levels were laid out
again from synthesis.

![Routed layout of rrs48](doc/rrs48_layout.png)

*Routed layout of `rrs48`, release 1.5, drawn by `flow/picture.tcl` (`make
LEVEL=rrs48 doc-picture`) from the DEF of its release run. The picture of
`rrs` is [doc/rrs_layout.png](doc/rrs_layout.png).*

## Release 1.5

Neither level is **signed off** in release 1.5: both sign-off runs end in
SIGNOFF OPEN on the die-area goal alone, which stands in `signoff/pending`.
The runs are recorded in the run record
[runs/26-release-1.5.rst](runs/26-release-1.5.rst) (Sign-off on the final
layouts):

```
SIGNOFF OPEN rrs48 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF OPEN rrs (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
```

What stays open, all listed in `signoff/pending`:

- **The die-area goals.** The new layouts keep the floorplan's 46 %
  starting utilization, so the L grew with the bank's new logic:
  2,417.30 x 2,249.44 um for `rrs` (5,437,571 um2 against 5,190,000) and
  2,577.84 x 2,399.04 um for `rrs48` (6,184,341 um2 against 5,950,000).
  The goals are the L at 46 % of the netlist at RTL freeze, and the netlist
  grew by 25 % of its standard-cell area with the bank's new comparators and
  adders (588,711 against 471,117 um2 at 40 links); a synthesis at a period
  of 20 ns saved only 16,000 um2 of it. We take the goal to misstate the
  requirement of 46 % for the changed RTL.
- **The core_clk insertion** (`make check-clock-tree`): 3.600 ns on `rrs`
  and 3.523 ns on `rrs48` against 3.5 ns; the skews (0.569 and 0.596 ns)
  meet 0.6 ns.

### The faults and their fixes

The specification's rules changed (*Florissant-RRS specification*, Head and
next registers, Forced drains, Reconciliation, Frame gaps, Full flags,
Margin and corrections), then the bank, the reference model, the bank's
unit testbench and the testbench, and the changed rules were reviewed again
(design review, rows Q1 to Q5).

- **Done kills on a backlog** (P1). A done kill is taken at the dispatch
  edge, only on a frame that says busy and when the head can go, and needs a
  balance of two at least. The next event takes the killed head's time,
  `tail` falls by one readout, and every event that reaches the head takes
  at most one readout from the drain before it, so the whole schedule of the
  link moves one readout earlier. With a front end one cycle faster than
  readouts of 12, 14 and 20 the derandomizer stays at or below 60 and the
  kills come once for every 12, 14 and 20 events (32, 24 and 12 for 386,
  336 and 249 completions), where release 1.4 reached 70 to 100 events
  with 151 to 260 mismatches.
- **The pull-back after a not-busy correction** (P2, the plan review's
  case 2). Stale forced drains keep `tail`, the events behind the stale ones
  are rescheduled at head entry, and a push whose `tail` lies 32,256 cycles
  ahead takes `tail`'s time. The case with its figures stays at 64 events at
  margin 0.
- **A busy link after a lost frame** (P3). A balance of -2 or below stays
  armed at a frame gap, other balances are armed again at the first dispatch
  with no done and no drained period (cleared there when within -1 to +1),
  and the full term of a balance of -2 or below counts one step more. A front
  end of 7 cycles against a readout of 6 stays at or below 60 events with
  and without a lost frame.
- **Persistence across a gap** (P4). The frame gap clears every link's
  persistence count. 150 single lost frames on agreeing links count no
  correction, with one exception that the testbench allows and counts: two
  intact frames that each catch a short idle after a stretched `rx_fclk`
  period are a real two-frame disagreement.
- **The lane report** (P5) judges the busy-return lanes with OCV pairing,
  late data against early clock and late clock against early data. A buf_12
  ahead of the rx fence's inverter, placed by a stage after the routed timing
  ECO (`flow/eco_lanes.tcl`), brings the falling capture flops level with the
  rising ones.
- **The coverage exclusion** of the ring reply's hold branch (P6) could not
  be narrowed, since an exclusion matches a module and a line's text and the
  busy flag's line reads the same, so it is gone and the reply's hold arm
  counts as uncovered.

The RTL changes are in the bank alone (commits 9cae25d to 136d7d4, each
naming its reason). The testbench's new run `kills_frame_losses` and the
corrected cases of `reconcile` and `review` fail on release 1.4's RTL at
every bench seed and pass on release 1.5's.

### The layout

The functional ECO of release 1.4's kind did not close: synthesis of the
changed bank left 14,000 to 20,000 gates for the patch to copy, and four
trials ended at -2.8 to -4.1 ns of setup at placement on the head-time cones,
which repair with every standing cell locked could not mend. Both levels
were laid out again from synthesis with the project's flow (`make final`),
which met `core_clk` timing at placement. The ECO's scripts stay in the tree
outside the sign-off and CI (run record, Functional ECO trials).

## `rrs48`, 48 links

Every figure of release 1.5 below comes from its sign-off run (`signoff run
signoff/rrs48.toml --record` at commit 4d08896 on the layout that the flow
built at commit c89b584, run record
[runs/26-release-1.5.rst](runs/26-release-1.5.rst)) and from the project's own
checks on the same database, and every figure of release 1.4 from that
release's run (commit f0a46d3). SRAM timing rests on the kit's typical-only
SRAM views with a 10 % derate, and SRAM power on their typical Liberty, so
every figure that includes an SRAM is an estimate.

| target | specification | release 1.4 | release 1.5 |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open |
| die area, the L at 46 % starting utilization | 5,950,000 um2 | 5,848,589 um2 | **6,184,341 um2** (2,577.84 x 2,399.04 um), open |
| utilization over the L at the start, routed | 46 % | 46.6 %, 48.9 % | 46.6 %, 48.8 % |
| sustained throughput, every link at readout 6 | 6 cycles per accept | 6.00 | 6.00 |
| accept-to-first-request latency | 6 cycles | 4 | 4 |
| core_clk insertion delay over every sink, slow corner with OCV | 3.5 ns | 3.446 ns | **3.523 ns, not met** (`make check-clock-tree`) |
| core_clk skew, same sinks | 0.6 ns | 0.577 ns | 0.596 ns |
| rx_fclk spread across the 26 capture flops, ss | 0.3 ns | 0.240 ns | 0.050 ns |
| busy-return lanes, data against clock, late against early (OCV pairing) | within 0.3 ns at ss and ff | +0.359 to +0.384 ns on the falling flops at ss (release 1.5's pairing) | within 0.3 ns both ways at ss, tt and ff, least margin 0.033 ns (ss) |
| request lanes, switching time less half a period before `tx_fclk` rises | within 0.4 ns (release 1.2's aim 0.30 ns) | -0.288 to -0.019 ns (ss) | -0.268 to +0.002 ns (ss), within the aim |
| duty distortion from the `core_clk` pin to the `tx_fclk` pin, ss, tt, ff | | +0.026, +0.031, +0.029 ns | +0.010, +0.024, +0.030 ns |
| `tx_fclk` high phase after core reset releases, timed netlist | within 0.05 ns of half a period | 6.213 ns (ss) | 6.228 ns (ss), 6.209 ns (ff); `make sim-release` passes |
| every path, both modes, three corners | slack 0 | met | met: setup +0.039 ns, hold +0.092 ns (worst over modes and corners); functional mode setup +0.148 ns (ss), hold +0.109 ns (ff) |
| clock-pin slew at the typical corner | 150 ps | 140 ps | 139 ps |
| total power on the workload, tt (estimate) | | 72.69 mW | 76.12 mW |
| static IR drop per rail, 3 mW per SRAM (estimate) | 3 % | 0.020 % | 0.020 % (0.359 mV) |
| DRC, LVS, antennas, routing | clean | clean | clean: 0 DRC markers, LVS, antennas and routing pass |
| mutants caught, all and control | 85 % and 70 % | 96.7 % and 95 % | 96.7 % and 90 % |
| coverage of lines and branches | 90 % | 99.04 % and 98.57 % | 99.07 % and 98.40 % |
| scan shift through every chain | all 10 chains | 11,584 flops | 10 chains, 11,584 flops, 0 wrong and 0 unknown bits |
| no control output unknown after reset (four-state simulation) | none | 0 in 299 checks | 0 in 299 checks |
| hand-off views read back and timed | no error | all pass | all pass (`make check-handoff`) |
| every testbench run at bench seeds 1 to 20 | | 200 of 200 | 240 of 240 |

The pin order is that of `rrs` (`flow/pin_order.cfg`); the [pin
table](doc/rrs48_pins.rst) and the [lane report](doc/rrs48_lane_report.rst)
are generated from the new database, and the [integration
notes](doc/integration.rst) give the chip team the outline, pins, clocks and
views of `rrs48` in their own section.

## `rrs`, 40 links

Every figure of release 1.5 below comes from its sign-off run (`signoff run
signoff/rrs.toml --record` at commit 4d08896, the layout of commit c89b584, run record
[runs/26-release-1.5.rst](runs/26-release-1.5.rst)) and from the project's own
checks on the same database, and every figure of release 1.4 from that
release's run (commit f0a46d3). The limits of 0.30 ns on the request lanes
and the power figures are release 1.2's own aims, tighter than the
specification's. SRAM figures are estimates, as above.

| target | limit | release 1.4 | release 1.5 |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open |
| die area, the L at 46 % starting utilization | 5,190,000 um2 | 5,137,462 um2 | **5,437,571 um2** (2,417.30 x 2,249.44 um), open |
| utilization over the L at the start, routed | 46 % | 46.6 %, 48.7 % | 46.5 %, 48.8 % |
| sustained throughput, every link at readout 6 | 6 cycles per accept | 6.00 | 6.00 |
| accept-to-first-request latency | 6 cycles | 4 | 4 |
| core_clk insertion delay over every sink, slow corner with OCV | 3.30 ns (specification 3.5 ns) | 3.182 ns | **3.600 ns, not met** |
| core_clk skew, same sinks | 0.50 ns (specification 0.6 ns) | 0.480 ns | 0.569 ns, within the specification |
| rx_fclk spread across the 26 capture flops, ss and ff | 0.25 ns (specification 0.3 ns) | 0.236 ns, 0.130 ns | 0.044 ns, 0.060 ns |
| busy-return lanes, data against clock, late against early (OCV pairing) | within 0.3 ns at ss and ff | +0.369 to +0.391 ns on the falling flops at ss (release 1.5's pairing) | within 0.3 ns both ways at ss, tt and ff, least margin 0.045 ns |
| request lanes, switching time less half a period before `tx_fclk` rises | within 0.30 ns (window 0.4 ns) | -0.227 to +0.035 ns (ss) | -0.246 to +0.018 ns (ss), met |
| duty distortion from the `core_clk` pin to the `tx_fclk` pin, ss, tt, ff | none set | -0.028, +0.001, +0.015 ns | -0.010, +0.020, +0.027 ns |
| `tx_fclk` high phase after core reset releases, timed netlist | within 0.05 ns of half a period | 6.264 ns (ss) | 6.246 ns (ss), 6.212 ns (ff); `make sim-release` passes |
| every path, both modes, three corners | slack 0 | met | met; functional mode setup +0.443 ns (ss), hold +0.120 ns (ff) |
| clock-pin slew at the typical corner | 150 ps | 134 ps | 136 ps |
| total power on the workload, tt (estimate) | 65.0 mW | 62.59 mW | **65.20 mW, aim missed** |
| static IR drop per rail, 3 mW per SRAM (estimate) | 3 % | 0.019 % | 0.020 % (0.362 mV) |
| DRC, LVS, antennas, routing | clean | clean | 0 DRC markers, 0 router violations; LVS and antennas pass |
| mutants caught, all and control | 85 % and 70 % | 96.7 % and 95 % | 96.7 % and 95 % |
| coverage of lines and branches | 90 % | 99.05 % and 98.57 % | 99.07 % and 98.40 % |
| scan shift through every chain | all 10 chains | 9,945 flops | 10 chains, 9,945 flops, 0 wrong and 0 unknown bits |
| no control output unknown after reset (four-state simulation) | none | 0 in 299 checks | 0 in 299 checks |
| hand-off views read back and timed | no error | all pass | all pass (`make check-handoff`) |
| every testbench run at bench seeds 1 to 20 | | 200 of 200 | 240 of 240 |

The [pin table](doc/pins.rst) and the [lane report](doc/lane_report.rst) are
generated from the new database.

## What is closed and what is open

Closed in release 1.5, at both levels and bench seeds 1 to 20 where the
testbench measures it:

- **Done kills on a backlog** no longer feed each other or overfill a faster
  front end (review P1): at or below 60 events, one kill for about every
  readout's worth of events that the front end gains.
- **The not-busy correction** no longer schedules later events ahead of the
  front end (P2, the plan review's case 2): at most 64 events at margin 0.
- **A busy link after a lost frame** keeps counting a slower front end (P3):
  accepts are held before 60 events, with and without a lost frame.
- **Persistence across a frame gap** no longer corrects agreeing links (P4).
- **The busy-return lanes** are judged with OCV pairing and meet 0.3 ns at
  ss, tt and ff at both levels after the fence's new buffer (P5).
- **The coverage exclusion** that also covered the ring master's busy flag is
  gone (P6).
- **The seed sweep** passes 240 of 240 runs at each level. The done-flag
  cases of `reconcile` had let a second done kill follow at some phases of
  `rx_fclk`, as the specification allows, and now start two events and
  expect exactly three mismatches a link (commits 5b1a5b5 and 6d4a37a).

Closed after the first sign-off runs, on the layouts of commit c89b584:

- **`tx_fclk` high phase and request lanes.** The last two trim cells of
  the launch branch are `clkbuf_4` at both levels, which leaves a duty
  distortion of -0.010 and +0.010 ns at ss (`rrs`, `rrs48`); the timed
  release simulation passes and the request lanes meet 0.30 ns at every
  corner.
- **`rrs48`'s `rx_fclk` port skew** is 0.364 ns at ss against 0.5, with a
  `clkbuf_2` lead ahead of the fence's and every lane's delay cell and three
  stronger cells at the top of the `rx_fclk` register tree.
- **The timed release simulation's violations** are explained and either
  corrected (the SDF carries the set and clear arcs, the clocks start after
  the power-up resets) or excused by a class with its reason (run record,
  Violations of the timed release simulation).
- **Mutant 16** (a refill time bit of bank 1) is caught by a new case in
  `kills_frame_losses`.

Open:

- **Neither level is signed off.** The die-area goals are open at both
  levels (`signoff/pending`).
- **Clock-tree insertion:** 3.600 ns (`rrs`) and 3.523 ns (`rrs48`) against
  3.5. Resizing leaf inverters of the latest gates made the tree later by
  estimate, so each level has kept the tree of its one build.
- **Survivor 105** of `rrs48`'s control draw (`lane_balance[k] != 8'hff`
  inverted in bank 5) has no test yet.
- **Reset paths through set and clear arcs** are not timed by any check:
  at ss they reach data pins up to 19.4 ns (`rrs`) and 17.8 ns (`rrs48`)
  after the reset pin, 7.35 ns over the constraints' one-period bound on
  the reset pins, though inside the 24.95 ns window of an assertion. The
  excused class at `u_ring_if.core_clear` rests on the simulator, which
  models no metastability (run record, Violations of the timed release
  simulation).
- **Margin 0** (review Q1, Q4): a front end can hold one event more than the
  full term counts for at most a frame, so a margin of 1 or more is needed
  to keep every derandomizer within its depth; no run covers margin 0 with
  these cases. A done kill at persistence 1 (Q3) has no run either.
- **A running balance over a long gap:** a balance of -2 or below that runs
  through a gap of more than three frames misses the drained periods beyond
  three (specification, Frame gaps).
- **An agreeing front end** can count a correction after a stretched
  `rx_fclk` period, when two intact frames each sample a short idle; the
  frame-loss case allows and counts these.
- Still open from earlier releases: the state gate's reset-term survivor
  (G10) and the consecutive-dispatch survivor (91), the history read that
  meets its write (L2), `rrs`'s clock network power over release 1.1's
  12.83 mW (16.83 mW) and its total power over release 1.2's aim of 65.0 mW
  (65.20 mW), the runt pulse at an assertion (G9, M6), the closing pulse that
  rests on the kit's netlist (G1, G5), one delay per arc in the timed release
  simulation, review rows F14 and F18, the cell count against the plan, and
  the testbench's processor time over the sign-off's aim of 40 s.

## Releases

Release 1.5 is commit 4d08896 for both levels, laid out again from
synthesis, with the routed ECO of commit c89b584 (trim, lead and tree
cells); it is not signed off. Its sign-off runs ran at 4d08896, and commits
after it change only documents, run records, a comment of the Makefile and
`signoff/pending`. The first
layouts of release 1.5 (commits ebbb5dc and a16dad6, signed off at afdb4af)
are described in the run record. Release 1.4 was commit f0a46d3,
with the functional ECO of review L1 on release 1.3.1's layouts (run records
[runs/22-testbench-1.4.rst](runs/22-testbench-1.4.rst),
[runs/23-functional-eco.rst](runs/23-functional-eco.rst) and
[runs/24-release-1.4.rst](runs/24-release-1.4.rst)). Release 1.3.1 was
commit f152059 ([runs/21-release-1.3.1.rst](runs/21-release-1.3.1.rst)),
release 1.3 commit e89a53d ([runs/19-release-1.3.rst](runs/19-release-1.3.rst)),
release 1.2 commit 795cf2c ([runs/17-release-1.2.rst](runs/17-release-1.2.rst)),
release 1.1 commit 9f33591 ([runs/15-release-1.1.rst](runs/15-release-1.1.rst)),
release 1.0.1 commit 5d77a57 ([runs/12-release-1.0.1.rst](runs/12-release-1.0.1.rst)),
and release 1.0 commit 733913c ([runs/08-release.rst](runs/08-release.rst)).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test and the unit testbenches, then for each level
side by side the sign-off's lock, design, testbench, coverage and mutant
checks, the flow of the current RTL through global and detailed placement
with its floorplan and flow checks, equivalence of that placed netlist with
the RTL, and the early sign-off on the placed design. The testbench has twelve runs,
given in each level's design description; `+seed=N` sets other phases of
`rx_fclk` and `ring_clk`, and `+test=rx_pause` runs the two-period pause of
`rx_fclk` alone. `reconcile` also sends done flags with nothing completed,
and busy frames on idle links, on every link around pauses of `rx_fclk` of
two and four periods (five and seven quiet cycles), judged by the mismatch
counters. `frames_resets` plays `frames` and `resets` in one run at
bench seed 2, and `kills_frame_losses` plays the link-model cases of
`+test=kills` (done kills on a backlog at readouts 12, 14 and 20, the
not-busy correction at readout 500, a stale kill that meets the refill of an
event stored about 32,000 cycles ahead) and `+test=frame_losses` (a slower front
end with unbroken frames and after a lost frame, single lost frames on
agreeing links), judged by the front ends' peak against depth less margin
and by the mismatch counters.

Every target takes `LEVEL=rrs` (the default) or `LEVEL=rrs48`, and builds
into `build/LEVEL/`.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | synthesis and the layout of the current RTL through detailed placement |
| `make cts`, `route`, `lanes`, `final` (or `implement`) | the layout of the current RTL from its placement: clock trees, routing with the timing ECO, the busy-return lane balance (`flow/eco_lanes.tcl`), fill and the final database and GDS in `build/LEVEL/route` |
| `make start`, `eco-patch`, `eco-lanes`, `eco-final` | the functional ECO of release 1.4 and of release 1.5's trials on release 1.3.1's rebuilt database (`build/LEVEL/start`, `build/LEVEL/eco`); not part of the sign-off or CI, and run as released at commits f0a46d3 (release 1.4) and 136d7d4 (the last trial) |
| `make check-seeds` | every testbench run of the level at bench seeds 1 to 20 |
| `make handoff` | GDS, LEF with the L outline, Liberty and SPEF per corner, netlist, SDC per mode and corner in `build/LEVEL/views/` |
| `make check-handoff` | reads every view back and times the netlist with each corner's SPEF and SDCs (`CHECK_VIEWS_DIR` for other views) |
| `make check-gates` | the worst enable slack of every clock gate at each corner and mode |
| `make sim-release` | timed simulation of the routed netlist through 33 core reset releases and assertions at ss and ff (`RELEASE_LATE_ENABLE` and `RELEASE_LATE_RISE` test the check) |
| `make signoff` | rebuilds every stage, runs the whole sign-off (`SIGNOFF_FLAGS` adds `--record` or `--release`) and the project's own checks |
| `make signoff-checks` | the own checks alone: clock tree, rx spread, lane report, clock slew, utilization, reset, scan and timed release simulations, hand-off read-back and timing, seed sweep |
| `make check-lanes`, `doc-lanes` | the per-lane report at every corner, with the `core_clk` duty budget and the `tx_fclk` duty distortion, and its copy into `doc/lane_report.rst` (`doc/rrs48_lane_report.rst`) |
| `make tx-duty` | the duty distortion of `tx_fclk` cell by cell at every corner (`DUTY_DB`, `DUTY_VIEWS` for another database) |
| `make check-clock-tree` | core_clk insertion and skew over every sink, with the paths of the latest and earliest sink |
| `make pin-table`, `doc-pins` | every pin by edge from the final DEF, and its copy into `doc/pins.rst` (`doc/rrs48_pins.rst`) |
| `make port-clocks`, `report-cells` | clock insertion at the pins, and cells by unit for the specification |
| `make power-table` | power by part, unit, SRAM port and register group from a sign-off run's power and activity (`POWER_DIR`) |
| `make unit` | the unit testbenches of the bank, the receiver, the ring port and the datapath |
| `make model-test` | the reference model's self-test and the check of the golden vector files |

Each stage reruns only when the content of its inputs changes, and leaves
a database and a DEF in `build/LEVEL/`; `build` should be a link to a folder
outside the checkout (for example `ln -s /var/cache/rrs-build build`).

The project needs these tools, installed on the machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME`,
the sky130A PDK with its SRAM macros at `$PDK_ROOT`, Verilator, OpenROAD,
KLayout, z3 (Debian's package, which `.ci/run` installs) and the tools
listed in [tools/README.rst](tools/README.rst), which
names the synthesis, layout, simulation and equivalence tools with their
versions and the step each one runs.

## Documents

- [Specification](doc/spec.rst): the design, link model, pipeline, clocks, resets, floorplan and sizes, and the 48-link configuration.
- [Interface](doc/interface.rst): ports, registers, frames and every same-cycle rule.
- [Integration notes](doc/integration.rst): outline, pins, supplies, clocks, resets, constraints, scan and lane routing for the chip team, with the pin tables and lane reports of [`rrs`](doc/pins.rst), [`rrs`](doc/lane_report.rst), [`rrs48`](doc/rrs48_pins.rst) and [`rrs48`](doc/rrs48_lane_report.rst).
- [Design review](doc/design_review.rst): the faults found in the plan and in later changes, with their fixes and covering runs.
- [Runs](runs/runs.rst): the table of runs and a record of each run that decided something.

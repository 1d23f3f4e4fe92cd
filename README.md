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

Release 1.7 mends a fault of the link model: a front end slower than its
model could pass its depth when single busy-return frames were lost every
few dozen cycles (design review, U1). Both levels were laid out again from
synthesis.

![Routed layout of rrs48](doc/rrs48_layout.png)

*Routed layout of `rrs48`, release 1.7, drawn by `flow/picture.tcl` (`make
LEVEL=rrs48 doc-picture`) from the final DEF of the flow at commit 87163ea.
The picture of `rrs` is [doc/rrs_layout.png](doc/rrs_layout.png).*

## Release 1.7

Neither level is **signed off** in release 1.7. Both sign-off runs end in
SIGNOFF OPEN on the die-area goal alone, which stands in `signoff/pending`:

```
SIGNOFF OPEN rrs (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF OPEN rrs48 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
```

The runs are `signoff run signoff/LEVEL.toml --record` at commit 87163ea,
one after the other, on the layouts that the flow builds at that commit
(run record [runs/30-release-1.7.rst](runs/30-release-1.7.rst)). Both
levels pass every check of the project's own, the `core_clk` insertion and
skew included.

### The fault and its fix

The specification's rules changed (*Florissant-RRS specification*,
Reconciliation, Full flags, Frame gaps, A newly enabled link, Margin and
corrections), then the bank, the reference model, the bank's unit testbench
and the testbench.

- While a link's balance is disarmed after a frame gap, the steps that it
  would take at busy frames gather in a four-bit gap count. The balance
  itself keeps its value, so an agreeing link still reads -1 to +1.
- The rearm that clears a balance of -1 to +1 adds a negative sum of the
  balance and the gap count to a count of cleared lag, since the link cannot
  tell lag from the dones of lost frames. A frame that reports the link not
  busy clears the count.
- A busy rearm that brings that count to eight restarts the link as after a
  long loss: it holds every accept until its front end reports itself idle.

The RTL changes are in the bank alone (commits 0079602, 8341cc0, f1469e5,
each naming its reason): seven flops more per link. The testbench's new case
`repeated_losses` (in `kills_frame_losses`) fails on release 1.6's RTL at
every bench seed at both levels (front ends at 144 events with no hold) and
passes on release 1.7's (peaks of 6 to 42 events). The case
`repeated_losses_agreeing` checks that agreeing links count nothing and that
every hold in their lossy traffic is a restart.

### The layout

Both levels were laid out from synthesis with the project's flow (`make
final`). Rows that reach above the notch end one site short of it, which
cleared three met1 spacing faults at its edge (cfbc448). `rrs` takes clock
cells of sizes 8 and 16 with clusters of 30 sinks and two weaker leaves at
the history capture registers in the routed ECO, and `rrs48`'s lane stage
sizes the one tree cell left on the path to the frame FIFO's gates (100271f,
run record Layout).

## `rrs48`, 48 links

Every figure of release 1.7 below comes from its sign-off run (`signoff run
signoff/rrs48.toml --record` at commit 87163ea) and from the project's own
checks on the same database. Every figure of release 1.6 comes from that
release's sign-off run (cf9643c, run record
[runs/29-release-1.6-one-commit.rst](runs/29-release-1.6-one-commit.rst)).
SRAM figures are estimates, as for `rrs` below.

| target | specification | release 1.6 | release 1.7 |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open |
| die area, the L at 46 % starting utilization | 5,950,000 um2 | 6,212,744 um2 | **6,267,521 um2** (2,594.86 x 2,415.36 um), open |
| utilization over the L at the start, routed | 46 % | 46.6 %, 49.0 % | 46.6 %, 49.0 % (`make check-utilization`) |
| core_clk insertion delay over every sink, slow corner with OCV | 3.5 ns | 3.215 ns | 3.226 ns (`make check-clock-tree`) |
| core_clk skew, same sinks | 0.6 ns | 0.544 ns | 0.542 ns |
| rx_fclk spread across the 26 capture flops, ss | 0.3 ns | 0.043 ns | 0.051 ns (`make check-rx-spread`) |
| busy-return lanes, data against clock, late against early (OCV pairing) | within 0.3 ns at ss and ff | least margin 0.015 ns (ss) | within 0.3 ns both ways at ss, tt and ff, least margin 0.031 ns (ss) (`make check-lanes`) |
| request lanes, switching time less half a period before `tx_fclk` rises | within 0.4 ns (release 1.2's aim 0.30 ns) | -0.238 to +0.026 ns (ss) | -0.244 to +0.022 ns (ss), within the aim at every corner |
| duty distortion from the `core_clk` pin to the `tx_fclk` pin, ss, ff, tt | | -0.017, +0.015, +0.004 ns | -0.015, +0.018, +0.006 ns |
| `tx_fclk` high phase after core reset releases, timed netlist | within 0.05 ns of half a period | 6.254 ns (ss), 6.222 ns (ff) | 6.220 to 6.252 ns over the corners; `make sim-release` passes |
| every path, both modes, three corners | slack 0 | met: setup +0.040 ns, hold +0.094 ns | met: setup +0.042 ns, hold +0.080 ns (worst over modes and corners) |
| clock-pin slew at the typical corner | 150 ps | 122 ps | 132 ps |
| total power on the workload, tt (estimate) | | 77.60 mW | 79.28 mW |
| static IR drop per rail, 3 mW per SRAM (estimate) | 3 % | 0.020 % (0.359 mV) | 0.020 % (0.359 mV) |
| DRC, LVS, antennas, routing | clean | clean | clean: DRC, LVS, antennas and routing pass |
| mutants caught, all and control | 85 % and 70 % | 96.7 % and 95 % (survivors 29 and 91) | 93.3 % and 90 % (survivors 22 and 30, 91 and 92) |
| coverage of lines and branches | 90 % | 99.34 % and 98.67 % | 99.11 % and 98.47 % |
| scan shift through every chain | all 10 chains | 10 chains, 11,734 flops | 10 chains, 0 wrong and 0 unknown bits (`make sim-scan`) |
| no control output unknown after reset (four-state simulation) | none | 0 in 299 checks | 0 in 299 checks (`make sim-reset`) |
| hand-off views read back and timed | no error | all pass | all pass (`make check-handoff`) |
| every testbench run at bench seeds 1 to 20 | | 240 of 240 | 238 of 240 at d6ee495; the two misses, in `kills_frame_losses`, pass at 3496044 with all 20 seeds of that run |

The [pin table](doc/rrs48_pins.rst) and the [lane report](doc/rrs48_lane_report.rst)
are generated from the new database.

## `rrs`, 40 links

Every figure of release 1.7 below comes from its sign-off run (`signoff run
signoff/rrs.toml --record` at commit 87163ea, run record
[runs/30-release-1.7.rst](runs/30-release-1.7.rst)) and from the project's
own checks on the same database; every figure of release 1.6 from that
release's run (9d220bd and cf9643c). The limits of 0.30 ns on the request
lanes and the power figures are release 1.2's own aims, tighter than the
specification's. SRAM timing rests on the kit's typical-only SRAM views with
a 10 % derate, and SRAM power on their typical Liberty, so every figure that
includes an SRAM is an estimate.

| target | limit | release 1.6 | release 1.7 |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open |
| die area, the L at 46 % starting utilization | 5,190,000 um2 | 5,446,218 um2 | **5,490,905 um2** (2,429.26 x 2,260.32 um), open |
| utilization over the L at the start, routed | 46 % | 46.5 %, 48.7 % | 46.5 %, 48.8 % |
| sustained throughput, every link at readout 6 | 6 cycles per accept | 6.00 | 6.00 |
| accept-to-first-request latency | 6 cycles | 4 | 4 |
| core_clk insertion delay over every sink, slow corner with OCV | 3.30 ns (specification 3.5 ns) | 3.152 ns | 3.267 ns, met (`make check-clock-tree`) |
| core_clk skew, same sinks | 0.50 ns (specification 0.6 ns) | 0.540 ns | 0.535 ns, over the aim, within the specification |
| rx_fclk spread across the 26 capture flops, ss | 0.25 ns (specification 0.3 ns) | 0.052 ns | 0.044 ns |
| busy-return lanes, data against clock, late against early (OCV pairing) | within 0.3 ns at ss and ff | least margin 0.047 ns (ss) | within 0.3 ns both ways at ss, tt and ff, least margin 0.033 ns (ss) |
| request lanes, switching time less half a period before `tx_fclk` rises | within 0.30 ns (window 0.4 ns) | -0.244 to +0.022 ns (ss) | -0.269 to -0.008 ns (ss), met at every corner |
| duty distortion from the `core_clk` pin to the `tx_fclk` pin, ss, ff, tt | none set | -0.012, +0.010, +0.005 ns | +0.014, +0.022, +0.019 ns |
| `tx_fclk` high phase after core reset releases, timed netlist | within 0.05 ns of half a period | 6.248 ns (ss), 6.227 ns (ff) | 6.217 to 6.224 ns over the corners; `make sim-release` passes |
| every path, both modes, three corners | slack 0 | met: setup +0.039 ns, hold +0.094 ns | met: setup +0.045 ns, hold +0.095 ns (worst over modes and corners, both at the request lanes) |
| clock-pin slew at the typical corner | 150 ps | 144 ps | 125 ps |
| total power on the workload, tt (estimate) | 65.0 mW | **65.59 mW, aim missed** | **67.37 mW, aim missed** |
| static IR drop per rail, 3 mW per SRAM (estimate) | 3 % | 0.020 % (0.362 mV) | 0.020 % (0.362 mV) |
| DRC, LVS, antennas, routing | clean | 0 DRC markers, 0 router violations; LVS and antennas pass | 0 DRC markers, 0 router violations; LVS and antennas pass |
| mutants caught, all and control | 85 % and 70 % | 96.7 % and 95 % (survivors 30 and 91) | 93.3 % and 90 % (survivors 23 and 31, 91 and 92) |
| coverage of lines and branches | 90 % | 99.34 % and 98.67 % | 99.11 % and 98.47 % |
| scan shift through every chain | all 10 chains | 10 chains, 10,070 flops | 10 chains, 0 wrong and 0 unknown bits |
| no control output unknown after reset (four-state simulation) | none | 0 in 299 checks | 0 in 299 checks |
| hand-off views read back and timed | no error | all pass | all pass (`make check-handoff`) |
| every testbench run at bench seeds 1 to 20 | | 240 of 240 | 237 of 240 at d6ee495; the three misses, in `kills_frame_losses`, pass at 3496044 with all 20 seeds of that run |

The [pin table](doc/pins.rst) and the [lane report](doc/lane_report.rst) are
generated from the new database.

## What is closed and what is open

Closed in release 1.7, at both levels and bench seeds 1 to 20 where the
testbench measures it:

- **Single frames lost every few dozen cycles** (U1) no longer let a slower
  front end run past its depth: with one frame lost every 31, 42 or 50
  cycles, a front end of 7 cycles at readout 6 stays at or below 60 events
  (6 to 42), where release 1.6 reached 144.
- **Agreeing front ends** keep reading -1 to +1 across gaps and count no
  mismatch, in the new case and in every loss case of earlier releases.
- **The `core_clk` insertion delay** is 3.267 ns (`rrs`, skew 0.535 ns) and
  3.226 ns (`rrs48`, skew 0.542 ns) against 3.5 ns, and the sustained
  throughput (6.00 cycles per accept) and accept latency (4 cycles) are
  unchanged.

Open:

- **Neither level is signed off.** The die-area goals are open at both
  levels (`signoff/pending`): 5,490,905 um2 against 5,190,000 (`rrs`) and
  6,267,521 um2 against 5,950,000 (`rrs48`). The goals are the L at 46 %
  starting utilization of the netlist at RTL freeze, and the link model of
  releases 1.5 to 1.7 adds about 26 % of standard-cell area (0.483 to
  0.610 mm2 synthesized at 40 links, 0.723 mm2 at 48); the layouts keep the
  required 46 %.
- **Seven uncounted events:** up to seven events of lag can be cleared
  before the count of cleared lag restarts a link, and the full term does
  not count them, so a slower front end that loses frames every few dozen
  cycles can run that far past it; only the margin covers this while the
  model is near its threshold, and no case covers it.
- **Agreeing links that never idle** are restarted after eight lost frames
  that carried their dones, and hold accepts until their front end has
  drained (in `repeated_losses_agreeing`, five restarts in 3,000 cycles at
  readouts 5 and 6). This costs throughput on a link that loses one frame in
  ten, not on one without losses.
- **A link that takes a done or a drained period at every dispatch** stays
  disarmed after a gap until its next agreed idle frame, and its gap count
  never reaches the count of cleared lag.
- **New mutant survivors** of the draws at 87163ea: bit 1 of a lane's gap
  count stuck at 1 in bank 4 (23 of `rrs`, 22 of `rrs48`) and `low_waiting`
  stuck at 0 in bank 1 (92), with the state gate's reset term and 91 as
  before; no better test was written for them in this release.
- **rrs power** is 67.37 mW on the workload against release 1.2's aim of
  65.0 mW.
- **Nothing is held during a loss.** With no frames the model runs on time
  alone, since a loss and stopped frames look the same at the pins and the
  vector cases fix the frameless behaviour (specification, Frame gaps).
- **The reference model** takes the forced drain after a stale kill while a
  refill is in flight, and the bank does not; in a lock-step comparison of
  2,580,000 random edges that is the only difference.
- **A round trip set one frame short** of the true one can make an agreeing
  link count falls of its balance; `rtt` must be the rounded true round trip
  (integration notes, Margin and the link counters).
- **The testbench's scoreboard** judges the overflow hold only where the
  front end follows the model, accepts a restart hold when any candidate
  link could have restarted, and reads the arming again only after the
  traffic. A pending count that overflows at three is caught only by the
  30-period stop of `rx_fclk`.
- **The push window of busy-any:** entry *r* + 2 is not reachable with the
  testbench's ideal clocks (bits 5 and 13).
- **Reset paths through set and clear arcs** are not timed by any check.
- **Margin 0** (review Q1, Q4) and a done kill at persistence 1 (Q3) have no
  run.
- Still open from earlier releases: the state gate's reset-term survivor
  (G10) and the consecutive-dispatch survivor (91), the history read that
  meets its write (L2), `rrs`'s clock network power over release 1.1's
  12.83 mW, the runt pulse at an assertion (G9, M6), the closing pulse that
  rests on the kit's netlist (G1, G5), one delay per arc in the timed
  release simulation, review rows F14 and F18, and the testbench's processor
  time over the sign-off's aim of 40 s (148 s at 87163ea).
- **Not run:** the seed sweep of every run at the final commit (every run at
  seeds 1 to 20 at d6ee495, and `kills_frame_losses` at 1 to 20 at 3496044),
  `make ci` on the final commit, and `make report-cells`, so the
  specification's cell counts are still release 1.6's.

## Releases

Release 1.7 is commit 87163ea for both layouts, laid out from synthesis; it
is not signed off (run record
[runs/30-release-1.7.rst](runs/30-release-1.7.rst)).

Release 1.6 was commit 5d44efb for both layouts, laid out from synthesis;
it was not signed off. Its first sign-off runs started at 5d44efb (`rrs`) and
6a45390 (`rrs48`) ([runs/28-release-1.6.rst](runs/28-release-1.6.rst)), and
a clean-clone rebuild gives the same layouts, signed at 9d220bd (`rrs`) and
cf9643c (`rrs48`, and the testbench checks of `rrs`) after later testbench
cases and documents
([runs/29-release-1.6-one-commit.rst](runs/29-release-1.6-one-commit.rst)). Release 1.5 was commit 4d08896 for both levels, laid out again from
synthesis, with the routed ECO of commit c89b584 (trim, lead and tree
cells); it was not signed off ([runs/26-release-1.5.rst](runs/26-release-1.5.rst)). The first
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
counters, and agreeing links at readouts of 1 to 3 cycles with accepts 4 to
12 cycles apart (`+test=short_events`), which may count nothing. `frames`
also loses a frame whose loss word meets a dispatch on links with balances
of -1 and -2 (`+test=loss_at_dispatch`). `frames_resets` plays `frames` and
`resets` in one run at bench seed 2, and `kills_frame_losses` plays the
link-model cases of `+test=kills` (done kills on a backlog at readouts 12, 14
and 20, the not-busy correction at readout 500, a stale kill that meets the
refill of an event stored about 32,000 cycles ahead), `+test=frame_losses` (a
slower front end with unbroken frames and after a lost frame, single lost
frames on agreeing links) and `+test=long_loss` (a slower front end over
losses of 252 to 1,200 `rx_fclk` cycles), judged by the front ends' peak
against depth less margin and by the mismatch counters.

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

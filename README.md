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

Release 1.8 mends the rest of a fault of the link model: a front end
slower than its model could still pass its depth after a few single lost
busy-return frames, because the lag that the link measured across the gaps
left its full term (design review, V1 and V2). Both levels were laid out
again from synthesis, from one commit.

![Routed layout of rrs48](doc/rrs48_layout.png)

*Routed layout of `rrs48`, release 1.8, drawn by `flow/picture.tcl` (`make
LEVEL=rrs48 doc-picture`) from the final DEF of the flow at commit 647a13d.
The picture of `rrs` is [doc/rrs_layout.png](doc/rrs_layout.png).*

## Release 1.8

Neither level is **signed off** in release 1.8. Both sign-off runs end in
SIGNOFF OPEN on the die-area goal alone, which stands in `signoff/pending`:

```
SIGNOFF OPEN rrs (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF OPEN rrs48 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
```

The runs are `signoff run signoff/LEVEL.toml --record`, one after the
other, on the layouts that the flow builds at commit 647a13d: `rrs` at
647a13d and `rrs48` at d3a78fe, whose later commits change only a make
target's log folder and documents (run record
[runs/31-release-1.8.rst](runs/31-release-1.8.rst)). Both levels pass every
check of the project's own, the `core_clk` insertion and skew included, and
every testbench run at bench seeds 1 to 20.

### The fault and its fix

The specification's rules changed (*Florissant-RRS specification*, Full
flags, Frame gaps, A newly enabled link, Margin and corrections), then the
bank, the reference model, the bank's unit testbench and the testbench.

- The full term counts the link's lag: max(0, -balance) plus the count of
  cleared lag plus max(0, -gap count), with one more step when that lag is
  two or more. Without lost frames both counts are 0 and the term is that
  of release 1.7.
- A fall of the gap count loads the flag at its own edge when the term after
  it reaches the threshold, as a fall of the balance does.
- A gap count that would pass -8 at a busy frame restarts the link, as eight
  events of cleared lag do.
- The rearm clears a balance whose sum with the gap count is negative, and
  moves the sum into the cleared lag; a balance of +2 or more otherwise
  takes the sum, where release 1.7 kept it and dropped the gap count (V2).

The RTL changes are in the bank alone (commits ee1235c and 86af657, each
naming its reason), with no new flop. The testbench's new case
`losses_then_clean` (in `kills_frame_losses`) fails on release 1.7's RTL at
seeds 1 to 8 at both levels (front ends at 63 to 67 events) and passes on
release 1.8's at seeds 1 to 20 (peaks of 59 to 60 events).

### The layout

Both levels were laid out from synthesis with the project's flow (`make
final`). Release 1.7's clock-tree settings gave the new netlists trees of
3.87 to 4.09 ns, so both levels now load clock cells to half of their limit,
`rrs` drops the two leaves that the routed ECO weakened by name, and
`rrs48` keeps its whole launch branch and sizes no `rx_fclk` tree cell
(0f9c62b, run record Layout).

## `rrs48`, 48 links

Every figure of release 1.8 below comes from its sign-off run (`signoff run
signoff/rrs48.toml --record` at commit d3a78fe, on the layout of 647a13d)
and from the project's own checks on the same database. Every figure of
release 1.7 comes from that release's sign-off run (87163ea, run record
[runs/30-release-1.7.rst](runs/30-release-1.7.rst)). SRAM figures are
estimates, as for `rrs` below.

| target | specification | release 1.7 | release 1.8 |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open |
| die area, the L at 46 % starting utilization | 5,950,000 um2 | 6,267,521 um2 | **6,355,731 um2** (2,613.72 x 2,431.68 um), open |
| utilization over the L at the start, routed | 46 % | 46.6 %, 49.0 % | 46.6 %, 49.2 % (`make check-utilization`) |
| core_clk insertion delay over every sink, slow corner with OCV | 3.5 ns | 3.226 ns | 3.423 ns (`make check-clock-tree`) |
| core_clk skew, same sinks | 0.6 ns | 0.542 ns | 0.571 ns |
| rx_fclk spread across the 26 capture flops, ss | 0.3 ns | 0.051 ns | 0.047 ns (`make check-rx-spread`) |
| busy-return lanes, data against clock, late against early (OCV pairing) | within 0.3 ns at ss and ff | least margin 0.031 ns (ss) | within 0.3 ns both ways at ss, tt and ff, least margin 0.009 ns (ss) (`make check-lanes`) |
| request lanes, switching time less half a period before `tx_fclk` rises | within 0.4 ns (release 1.2's aim 0.30 ns) | -0.244 to +0.022 ns (ss) | -0.232 to +0.032 ns (ss), within the aim at every corner |
| duty distortion from the `core_clk` pin to the `tx_fclk` pin, ss, ff, tt | | -0.015, +0.018, +0.006 ns | -0.024, +0.016, +0.006 ns |
| `tx_fclk` high phase after core reset releases, timed netlist | within 0.05 ns of half a period | 6.220 to 6.252 ns over the corners | 6.222 to 6.259 ns over the corners; `make sim-release` passes |
| every path, both modes, three corners | slack 0 | met: setup +0.042 ns, hold +0.080 ns | met: setup +0.040 ns, hold +0.090 ns (worst over modes and corners) |
| clock-pin slew at the typical corner | 150 ps | 132 ps | 138 ps |
| total power on the workload, tt (estimate) | | 79.28 mW | 80.04 mW |
| static IR drop per rail, 3 mW per SRAM (estimate) | 3 % | 0.020 % (0.359 mV) | 0.020 % (0.364 mV) |
| DRC, LVS, antennas, routing | clean | clean: DRC, LVS, antennas and routing pass | clean: DRC, LVS, antennas and routing pass |
| mutants caught, all and control | 85 % and 70 % | 93.3 % and 90 % (survivors 22 and 30, 91 and 92) | 93.3 % and 90 % (survivors 23 and 30, 91 and 92) |
| coverage of lines and branches | 90 % | 99.11 % and 98.47 % | 98.61 % and 97.74 % |
| scan shift through every chain | all 10 chains | 10 chains, 0 wrong and 0 unknown bits | 10 chains, 12,070 flops, 0 wrong and 0 unknown bits (`make sim-scan`) |
| no control output unknown after reset (four-state simulation) | none | 0 in 299 checks | 0 in 299 checks (`make sim-reset`) |
| hand-off views read back and timed | no error | all pass | all pass (`make check-handoff`) |
| every testbench run at bench seeds 1 to 20 | | 238 of 240 at d6ee495 | 240 of 240 at 647a13d (`make check-seeds`) |

The [pin table](doc/rrs48_pins.rst) and the [lane report](doc/rrs48_lane_report.rst)
are generated from the new database.

## `rrs`, 40 links

Every figure of release 1.8 below comes from its sign-off run (`signoff run
signoff/rrs.toml --record` at commit 647a13d, run record
[runs/31-release-1.8.rst](runs/31-release-1.8.rst)) and from the project's
own checks on the same database; every figure of release 1.7 from that
release's run (87163ea). The limits of 0.30 ns on the request lanes and the
power figures are release 1.2's own aims, tighter than the specification's.
SRAM timing rests on the kit's typical-only SRAM views with a 10 % derate,
and SRAM power on their typical Liberty, so every figure that includes an
SRAM is an estimate.

| target | limit | release 1.7 | release 1.8 |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open |
| die area, the L at 46 % starting utilization | 5,190,000 um2 | 5,490,905 um2 | **5,581,195 um2** (2,448.58 x 2,279.36 um), open |
| utilization over the L at the start, routed | 46 % | 46.5 %, 48.8 % | 46.5 %, 48.8 % (`make check-utilization`) |
| sustained throughput, every link at readout 6 | 6 cycles per accept | 6.00 | 6.00 |
| accept-to-first-request latency | 6 cycles | 4 | 4 |
| core_clk insertion delay over every sink, slow corner with OCV | 3.30 ns (specification 3.5 ns) | 3.267 ns | 3.283 ns, met (`make check-clock-tree`) |
| core_clk skew, same sinks | 0.50 ns (specification 0.6 ns) | 0.535 ns | 0.524 ns, over the aim, within the specification |
| rx_fclk spread across the 26 capture flops, ss | 0.25 ns (specification 0.3 ns) | 0.044 ns | 0.057 ns (`make check-rx-spread`) |
| busy-return lanes, data against clock, late against early (OCV pairing) | within 0.3 ns at ss and ff | least margin 0.033 ns (ss) | within 0.3 ns both ways at ss, tt and ff, least margin 0.048 ns (ss) (`make check-lanes`) |
| request lanes, switching time less half a period before `tx_fclk` rises | within 0.30 ns (window 0.4 ns) | -0.269 to -0.008 ns (ss) | -0.295 to -0.031 ns (ss), met at every corner |
| duty distortion from the `core_clk` pin to the `tx_fclk` pin, ss, ff, tt | none set | +0.014, +0.022, +0.019 ns | +0.040, +0.032, +0.033 ns |
| `tx_fclk` high phase after core reset releases, timed netlist | within 0.05 ns of half a period | 6.217 to 6.224 ns over the corners | 6.199 to 6.207 ns over the corners; `make sim-release` passes |
| every path, both modes, three corners | slack 0 | met: setup +0.045 ns, hold +0.095 ns | met: setup +0.044 ns, hold +0.095 ns (worst over modes and corners) |
| clock-pin slew at the typical corner | 150 ps | 125 ps | 134 ps |
| total power on the workload, tt (estimate) | 65.0 mW | **67.37 mW, aim missed** | **68.48 mW, aim missed** |
| static IR drop per rail, 3 mW per SRAM (estimate) | 3 % | 0.020 % (0.362 mV) | 0.020 % (0.362 mV) |
| DRC, LVS, antennas, routing | clean | 0 DRC markers, 0 router violations; LVS and antennas pass | DRC, LVS, antennas and routing pass |
| mutants caught, all and control | 85 % and 70 % | 93.3 % and 90 % (survivors 23 and 31, 91 and 92) | 90 % and 90 % (survivors 23, 31 and 33, 91 and 92) |
| coverage of lines and branches | 90 % | 99.11 % and 98.47 % | 98.61 % and 97.74 % |
| scan shift through every chain | all 10 chains | 10 chains, 0 wrong and 0 unknown bits | 10 chains, 10,350 flops, 0 wrong and 0 unknown bits (`make sim-scan`) |
| no control output unknown after reset (four-state simulation) | none | 0 in 299 checks | 0 in 299 checks (`make sim-reset`) |
| hand-off views read back and timed | no error | all pass | all pass (`make check-handoff`) |
| every testbench run at bench seeds 1 to 20 | | 237 of 240 at d6ee495 | 240 of 240 at 647a13d (`make check-seeds`) |

The [pin table](doc/pins.rst) and the [lane report](doc/lane_report.rst) are
generated from the new database.

## What is closed and what is open

Closed in release 1.8, at both levels and bench seeds 1 to 20 where the
testbench measures it:

- **A slower front end after single lost frames** (V1) no longer runs past
  its depth: the lag that a link measures across gaps stays in its full term
  until a frame reports the link not busy, so the front end of the issue's
  input stays at or below 60 events (59 to 60), where release 1.7 reached 63
  to 67.
- **A kept lead** (V2) no longer survives a rearm that the steps since the
  gap took back, so no done kill removes events on it.
- **Agreeing front ends** keep reading -1 to +1 across gaps and count no
  mismatch, in every loss case.
- **The `core_clk` insertion delay** is 3.283 ns (`rrs`, skew 0.524 ns) and
  3.423 ns (`rrs48`, skew 0.571 ns) against 3.5 ns, and the sustained throughput (6.00 cycles per
  accept) and accept latency (4 cycles) are unchanged.

Open:

- **Neither level is signed off.** The die-area goals are open at both
  levels (`signoff/pending`): 5,581,195 um2 against 5,190,000 (`rrs`) and
  6,355,731 um2 against 5,950,000 (`rrs48`). The goals are the L at 46 %
  starting utilization of the netlist at RTL freeze, and the link model of
  releases 1.5 to 1.8 adds about a third of standard-cell area (0.483 to
  0.645 mm2 synthesized at 40 links, 0.758 mm2 at 48); the layouts keep the
  required 46 %. The sign-off runs read release 1.7's figures from
  `signoff/pending`, which now gives release 1.8's.
- **Agreeing links that lose frames** count the dones of those frames as
  lag until a frame reports them not busy, so a link that never idles is
  held up to seven events early, and is restarted after eight such frames
  and holds accepts until its front end has drained. This costs throughput
  on a lossy link, not on one without losses.
- **A link that takes a done or a drained period at every dispatch** stays
  disarmed after a gap until its next agreed idle frame; its lag is counted
  in the gap count, and past -8 it restarts.
- **Mutant survivors** of the draws at 647a13d: bit 1 of a lane's gap count
  stuck at 1 in bank 4 (23 at both levels), the sign of the gap count stuck at 1
  in the own-edge term of bank 0's lane 0 (33 of `rrs`), `low_waiting` stuck
  at 0 in bank 1 (92), with the state gate's reset term (31) and 91 as
  before; no better test was written for them in this release.
- **Lines that no testbench run reaches**: the saturation of a rearm at
  +127, the rearm of a balance of +2 or more at its sum and the gap count's
  limits are reached only by the bank's unit testbench (the saturation by
  none).
- **The short frame-gap passes** of `frames` and `frames_resets` now run at
  a threshold of 12, not 4, so that agreeing links stay busy until their
  balances are read; that they still catch the fault of review L1 was not
  shown.
- **The integration notes** still give release 1.6's layout figures (power
  by part, port clocks, timing views, insertion tables); they were not
  brought to release 1.8's layouts. Their rules are release 1.8's.
- **rrs power** is 68.48 mW on the workload against release 1.2's aim of
  65.0 mW.
- **Nothing is held during a loss.** With no frames the model runs on time
  alone, since a loss and stopped frames look the same at the pins and the
  vector cases fix the frameless behaviour (specification, Frame gaps).
- **The reference model** takes the forced drain after a stale kill while a
  refill is in flight, and the bank does not; in release 1.7's lock-step
  comparison of 2,580,000 random edges that was the only difference, and no
  comparison was run in this release.
- **A round trip set one frame short** of the true one can make an agreeing
  link count falls of its balance; `rtt` must be the rounded true round trip
  (integration notes, Margin and the link counters).
- **The testbench's scoreboard** judges the overflow hold only where the
  front end follows the model, accepts a restart hold when any candidate
  link could have restarted, reads the arming again only after the
  traffic, and knows the dones of lost frames, which the full term counts,
  only as a bound (about 2,250 to 2,700 decisions of the agreeing pass at
  readout 12 are left unjudged). Completions merged during a stretch of
  `rx_fclk` shorter than a pause are not modelled. A pending count that overflows at three is caught only by the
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
  time over the sign-off's aim of 40 s (278 s at 647a13d).
- **Not run:** `make ci` on the final commit, `make report-cells`, so the
  specification's cell counts are still release 1.6's, and a lock-step
  comparison of the reference model and the bank in this release.

## Releases

Release 1.8 is commit 647a13d for both layouts, laid out from synthesis; it
is not signed off (run record
[runs/31-release-1.8.rst](runs/31-release-1.8.rst)).

Release 1.7 was commit 87163ea for both layouts, laid out from synthesis; it
was not signed off (run record
[runs/30-release-1.7.rst](runs/30-release-1.7.rst)), and the flow at that
commit rebuilds its layouts exactly.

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
frames on agreeing links) `+test=long_loss` (a slower front end over
losses of 252 to 1,200 `rx_fclk` cycles) and `+test=repeated_losses` (single
frames lost every few dozen cycles on slower and on agreeing front ends, and
`+test=losses_then_clean`, a slower front end that loses single frames
without its done until it holds 6 to 9 events and then runs clean), judged
by the front ends' peak against depth less margin and by the mismatch
counters.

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

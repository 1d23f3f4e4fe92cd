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

Release 1.6 mends two faults of the link model: a front end slower than
its model could pass its depth after a long loss of busy-return frames, and
agreeing front ends at readouts of 1 to 3 cycles were corrected and counted
mismatches (design review, T1 and T2). Both levels were laid out again from
synthesis, with a clock-tree stage that brings the `core_clk` insertion
back within 3.5 ns.

![Routed layout of rrs48](doc/rrs48_layout.png)

*Routed layout of `rrs48`, release 1.6, drawn by `flow/picture.tcl` (`make
LEVEL=rrs48 doc-picture`) from the DEF of its release run. The picture of
`rrs` is [doc/rrs_layout.png](doc/rrs_layout.png).*

## Release 1.6

Neither level is **signed off** in release 1.6: both sign-off runs end in
SIGNOFF OPEN on the die-area goal alone, which stands in `signoff/pending`.
The runs of a clean-clone rebuild of both layouts are recorded in the run
record [runs/29-release-1.6-one-commit.rst](runs/29-release-1.6-one-commit.rst):

```
SIGNOFF OPEN rrs (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF OPEN rrs48 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
```

The rebuild at commit b47fe25 gives final DEFs equal to those of the first
release runs (commits 5d44efb and 6a45390) at both levels. The run of `rrs`
is at commit 9d220bd and that of `rrs48` at cf9643c, which adds testbench
cases and documents; the testbench checks of `rrs` (bench, coverage,
mutants) ran again at cf9643c and pass. Every figure below names its run.
Both levels meet every other check of the sign-off and every check of the
project's own, the `core_clk` insertion included. The mutant draws catch
the push-window change that survived the first release runs (33 of `rrs`,
32 of `rrs48`).

### The faults and their fixes

The specification's rules changed (*Florissant-RRS specification*, Frame
history, Dispatch, Reconciliation, Frame gaps, A newly enabled link), then
the bank, the reference model, the bank's unit testbench and the testbench
(run record [runs/28-release-1.6.rst](runs/28-release-1.6.rst)).

- **A long loss of busy-return frames** (T1). The count of drained periods
  that wait for a dispatch gains an overflow state, set when a period
  arrives with three waiting, which only a loss of more than about two
  frames can do. The first frame after the loss clears and disarms the
  link's balance, and if it says busy the link is unconfirmed, holds every
  accept from that edge and waits for a frame that reports it idle, as a
  newly enabled link does. During the loss itself the model runs on time
  alone, as it does with no frames at all (the vector cases fix that), so
  nothing is held until the frames return. With a front end of 7 cycles
  against a readout of 6 and losses of 252 to 1,200 `rx_fclk` cycles from 25
  and 400 cycles after the first accept, the derandomizer stays at or below
  60 events, where release 1.5 reached 62 to 90.
- **Short events and idles** (T2). Each link's history now records whether
  it was busy throughout each frame period. Busy-all reads those bits of
  entries *r* - 1 to *r* + 1, and busy-any those of entries *r* to *r* + 2
  together with the bank's push bits of entries *r* - 1 to *r* + 2, so an
  event or an idle time shorter than a frame is seen on both sides of the
  busy check. Agreeing links at readouts of 1 to 3 cycles with accepts 4 to
  12 cycles apart count no mismatch, where release 1.5 counted up to 250 a
  link.

The RTL changes are in the bank alone (commits f9656be, 48e114e and
1548ab9, each naming its reason): two flops more per link and one per bank.
The testbench's new cases `long_loss` (in `kills_frame_losses`) and
`short_events` (in `reconcile`) fail on release 1.5's RTL at every bench
seed at both levels and pass on release 1.6's. A new case in `frames`
catches mutant 105 of `rrs48`, which release 1.5 left alive.

### The layout

Both levels were laid out from synthesis with the project's flow (`make
final`). The clock-tree stage builds `core_clk`'s tree in a call of its own,
after those of `rx_fclk` and `ring_clk`. `rrs` takes `clkinv_16` at the
trunk's head and tap, which removes a root inverter level of 0.46 ns, and
its routed ECO swaps only the last trim cell of the launch branch, since the
inverting head shifted `tx_fclk`'s duty. `rrs48`'s tree takes clock cells of
sizes 8 and 16 alone, which removes a weak `clkinv_4` level (run record
[runs/27-core-clock-insertion.rst](runs/27-core-clock-insertion.rst)).

## `rrs48`, 48 links

Every figure of release 1.6 below comes from its sign-off run (`signoff run
signoff/rrs48.toml --record` at commit cf9643c on the clean-clone rebuild,
whose final DEF equals that of the flow at commit 5d44efb, run record
[runs/29-release-1.6-one-commit.rst](runs/29-release-1.6-one-commit.rst)) and from the project's
own checks on the same database; every figure of release 1.5 from that
release's run (commit 4d08896). SRAM figures are estimates, as for `rrs`
below.

| target | specification | release 1.5 | release 1.6 |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open |
| die area, the L at 46 % starting utilization | 5,950,000 um2 | 6,184,341 um2 | **6,212,744 um2** (2,583.82 x 2,404.48 um), open |
| utilization over the L at the start, routed | 46 % | 46.6 %, 48.8 % | 46.6 %, 49.0 % |
| sustained throughput, every link at readout 6 | 6 cycles per accept | 6.00 | 6.00 |
| accept-to-first-request latency | 6 cycles | 4 | 4 |
| core_clk insertion delay over every sink, slow corner with OCV | 3.5 ns | 3.523 ns, not met | 3.215 ns (`make check-clock-tree`) |
| core_clk skew, same sinks | 0.6 ns | 0.596 ns | 0.544 ns |
| rx_fclk spread across the 26 capture flops, ss | 0.3 ns | 0.050 ns | 0.043 ns |
| busy-return lanes, data against clock, late against early (OCV pairing) | within 0.3 ns at ss and ff | least margin 0.033 ns (ss) | within 0.3 ns both ways at ss, tt and ff, least margin 0.015 ns (ss) |
| request lanes, switching time less half a period before `tx_fclk` rises | within 0.4 ns (release 1.2's aim 0.30 ns) | -0.268 to +0.002 ns (ss) | -0.238 to +0.026 ns (ss), within the aim at every corner |
| duty distortion from the `core_clk` pin to the `tx_fclk` pin, ss, tt, ff | | +0.010, +0.024, +0.030 ns | -0.017, +0.004, +0.015 ns |
| `tx_fclk` high phase after core reset releases, timed netlist | within 0.05 ns of half a period | 6.228 ns (ss), 6.209 ns (ff) | 6.254 ns (ss), 6.222 ns (ff); `make sim-release` passes |
| every path, both modes, three corners | slack 0 | met: setup +0.039 ns, hold +0.092 ns | met: setup +0.040 ns, hold +0.094 ns (worst over modes and corners) |
| clock-pin slew at the typical corner | 150 ps | 139 ps | 122 ps |
| total power on the workload, tt (estimate) | | 76.12 mW | 77.60 mW (clock network 20.55 mW) |
| static IR drop per rail, 3 mW per SRAM (estimate) | 3 % | 0.020 % | 0.020 % (0.359 mV) |
| DRC, LVS, antennas, routing | clean | clean | clean: 0 DRC markers, LVS, antennas and routing pass |
| mutants caught, all and control | 85 % and 70 % | 96.7 % and 90 % | 96.7 % and 95 % (survivors 29 and 91), at cf9643c |
| coverage of lines and branches | 90 % | 99.07 % and 98.40 % | 99.34 % and 98.67 % (cf9643c) |
| scan shift through every chain | all 10 chains | 11,584 flops | 10 chains, 11,734 flops, 0 wrong and 0 unknown bits |
| no control output unknown after reset (four-state simulation) | none | 0 in 299 checks | 0 in 299 checks |
| hand-off views read back and timed | no error | all pass | all pass (`make check-handoff`) |
| every testbench run at bench seeds 1 to 20 | | 240 of 240 | 240 of 240 (at 18342fe) |

The pin order is that of `rrs` (`flow/pin_order.cfg`); the [pin
table](doc/rrs48_pins.rst) and the [lane report](doc/rrs48_lane_report.rst)
are generated from the new database, and the [integration
notes](doc/integration.rst) give the chip team the outline, pins, clocks and
views of `rrs48` in their own section.

## `rrs`, 40 links

Every figure of release 1.6 below comes from its sign-off run (`signoff run
signoff/rrs.toml --record` at commit 9d220bd on the clean-clone rebuild,
whose final DEF equals that of the flow at commit 5d44efb, with bench,
coverage and mutants again at cf9643c, run record
[runs/29-release-1.6-one-commit.rst](runs/29-release-1.6-one-commit.rst)) and from the project's
own checks on the same database; every figure of release 1.5 from that
release's run (commit 4d08896). The limits of 0.30 ns on the request lanes
and the power figures are release 1.2's own aims, tighter than the
specification's. SRAM timing rests on the kit's typical-only SRAM views with
a 10 % derate, and SRAM power on their typical Liberty, so every figure that
includes an SRAM is an estimate.

| target | limit | release 1.5 | release 1.6 |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open | **SIGNOFF OPEN**: 28 checks pass; the die-area goal is open |
| die area, the L at 46 % starting utilization | 5,190,000 um2 | 5,437,571 um2 | **5,446,218 um2** (2,418.22 x 2,252.16 um), open |
| utilization over the L at the start, routed | 46 % | 46.5 %, 48.8 % | 46.5 %, 48.7 % |
| sustained throughput, every link at readout 6 | 6 cycles per accept | 6.00 | 6.00 |
| accept-to-first-request latency | 6 cycles | 4 | 4 |
| core_clk insertion delay over every sink, slow corner with OCV | 3.30 ns (specification 3.5 ns) | 3.600 ns, not met | 3.152 ns, met (`make check-clock-tree`) |
| core_clk skew, same sinks | 0.50 ns (specification 0.6 ns) | 0.569 ns | 0.540 ns, over the aim, within the specification |
| rx_fclk spread across the 26 capture flops, ss | 0.25 ns (specification 0.3 ns) | 0.044 ns | 0.052 ns |
| busy-return lanes, data against clock, late against early (OCV pairing) | within 0.3 ns at ss and ff | least margin 0.045 ns | within 0.3 ns both ways at ss, tt and ff, least margin 0.047 ns (ss) |
| request lanes, switching time less half a period before `tx_fclk` rises | within 0.30 ns (window 0.4 ns) | -0.246 to +0.018 ns (ss) | -0.244 to +0.022 ns (ss), met at every corner |
| duty distortion from the `core_clk` pin to the `tx_fclk` pin, ss, tt, ff | none set | -0.010, +0.020, +0.027 ns | -0.012, +0.005, +0.010 ns |
| `tx_fclk` high phase after core reset releases, timed netlist | within 0.05 ns of half a period | 6.246 ns (ss), 6.212 ns (ff) | 6.248 ns (ss), 6.227 ns (ff); `make sim-release` passes |
| every path, both modes, three corners | slack 0 | met | met: setup +0.039 ns, hold +0.094 ns (worst over modes and corners); functional mode hold +0.122 ns (ff) |
| clock-pin slew at the typical corner | 150 ps | 136 ps | 144 ps |
| total power on the workload, tt (estimate) | 65.0 mW | 65.20 mW, aim missed | **65.59 mW, aim missed** (clock network 16.99 mW) |
| static IR drop per rail, 3 mW per SRAM (estimate) | 3 % | 0.020 % | 0.020 % (0.362 mV) |
| DRC, LVS, antennas, routing | clean | clean | 0 DRC markers, 0 router violations; LVS and antennas pass |
| mutants caught, all and control | 85 % and 70 % | 96.7 % and 95 % | 96.7 % and 95 % (survivors 30 and 91), at 9d220bd and at cf9643c |
| coverage of lines and branches | 90 % | 99.07 % and 98.40 % | 99.34 % and 98.67 % (cf9643c) |
| scan shift through every chain | all 10 chains | 9,945 flops | 10 chains, 10,070 flops, 0 wrong and 0 unknown bits |
| no control output unknown after reset (four-state simulation) | none | 0 in 299 checks | 0 in 299 checks |
| hand-off views read back and timed | no error | all pass | all pass (`make check-handoff`) |
| every testbench run at bench seeds 1 to 20 | | 240 of 240 | 240 of 240, and `frames` and `frames_resets` again at 1 to 20 after the scoreboard correction of 18342fe |

The [pin table](doc/pins.rst) and the [lane report](doc/lane_report.rst) are
generated from the new database.

## What is closed and what is open

Closed in release 1.6, at both levels and bench seeds 1 to 20 where the
testbench measures it:

- **A long loss of busy-return frames** (T1) no longer lets a slower front
  end run past its depth unseen: the first busy frame after a loss that
  overflowed a link's pending count holds every accept until the link's
  front end reports itself idle. Losses of 252 to 1,200 `rx_fclk` cycles
  keep a front end of 7 cycles at readout 6 at or below 60 events.
- **Agreeing front ends at readouts of 1 to 3 cycles** (T2) count no
  correction and no mismatch, with the busy-throughout history and the new
  busy-any window.
- **The `core_clk` insertion delay** is 3.152 ns (`rrs`, skew 0.540 ns) and
  3.215 ns (`rrs48`, skew 0.544 ns) against 3.5 ns (`make check-clock-tree`).
- **Mutant 105** of `rrs48` (`lane_balance[k] != 8'hff` inverted in bank 5)
  is caught by the new case `loss_at_dispatch` in `frames` (release 1.6's
  draw of `rrs48`).
- **Mutant 33** of `rrs` (a bit of the push window's lower bound in bank 0),
  a survivor of the first release run, is caught by fourteen lone-link
  patterns of `short_events` at round trips of 3 and 8 to 11 frames, in the
  whole draw of the runs at 9d220bd and cf9643c, as is the same change (32) in the draw of `rrs48` at cf9643c.
- **One layout of both levels from one commit:** a clean clone of b47fe25
  rebuilds both final DEFs, the hand-off LEF, Liberty and netlist exactly
  (the GDS and SPEF differ only in their dates), and every own check passes
  on the rebuild. `make report-cells` runs again, with release 1.6's
  registers, and the specification gives its counts (77,401 and 92,992
  routed cells).
- **Loss and window cases:** `idle_return` (in `kills_frame_losses`) covers
  a not-busy first frame after an overflowing loss, `frames` stops the frames
  for one and two frames on running balances, and six lone-link patterns of
  `short_events` fix the phases of `rx_fclk` and of the core reset so that a
  push bit lost from window entry *r* - 1 is caught (run record
  [runs/28-release-1.6.rst](runs/28-release-1.6.rst), Loss cases and Outer
  entries of the push window).
- **A stop of `rx_fclk` in traffic**: the interface and the integration
  notes now say that it can make an agreeing link count corrections and
  falls of its balance until the balance is next cleared.
- **The port clocks** of both final layouts are measured and in the
  integration notes.

Open:

- **Neither level is signed off.** The die-area goals are open at both
  levels (`signoff/pending`): 5,446,218 um2 against 5,190,000 (`rrs`,
  2,418.22 x 2,252.16 um) and 6,212,744 um2 against 5,950,000 (`rrs48`,
  2,583.82 x 2,404.48 um). The goals are the L at 46 % starting utilization
  of the netlist at RTL freeze, and the link model of releases 1.5 and 1.6
  adds about 22 % of standard-cell area (0.483 to 0.590 mm2 synthesized at
  40 links, 0.702 mm2 at 48); the layouts keep the required 46 %.
- **Nothing is held during a loss.** With no frames the model runs on time
  alone, since a loss and stopped frames look the same at the pins and the
  vector cases fix the frameless behaviour. A front end slower than its
  model gains its lag unseen while frames are lost, and a loss long enough
  for that lag to pass the margin is covered by nothing (specification,
  Frame gaps). After a busy first frame at most one accept issues, decided
  at that frame's own edge.
- **A round trip set one frame short** of the true one can make an agreeing
  link count falls of its balance (seen in the bank's unit testbench at a
  sample delay of 19 cycles with `rtt` 4, and in a testbench probe with
  `rtt` 3 against a true round trip of 4 frames, 15 mismatches on one link
  at one of four seeds); `rtt` must be the rounded true round trip
  (integration notes, Margin and the link counters).
- **Thin margins:** `rrs48`'s least busy-return lane margin is 0.015 ns at
  ss, and its `core_clk` tree came from one build of the clock-tree stage,
  whose trials on the same placement ranged from 3.215 to 3.565 ns.
- **The testbench's scoreboard** judges the overflow hold only where the
  front end follows the model: on links with a faulty front end and in
  relaxed runs such a hold is allowed and never required. The 30-frame loss
  of `frames` overflows every link. Stops of one and two frames in `frames`
  read the restarted balances in traffic, but none leaves three drained
  periods pending at bench seed 1, so a count that overflows at three is
  caught only by the 30-period stop of `rx_fclk`. The case `idle_return` (in
  `kills_frame_losses`) has a not-busy first frame after an overflowing loss,
  alone and next to a busy link, and reads the arming again only after the
  traffic, not at the dispatch that arms.
- **The case for mutant 105** reaches it only while the word without a frame
  follows the last good frame by one or two cycles.
- **The push window of busy-any:** the lone-link patterns catch a push bit
  lost from entries *r* and *r* + 1 (mutant 33 among them) and, since the
  patterns that set the phases of `rx_fclk` and of the core reset, from entry
  *r* - 1 at `rtt` 3 and 8 (bits 2 and 7 of bank 0's window). The push bit of
  entry *r* + 2 acts alone only for a busy sample taken more than 4*r* + 4
  cycles before its dispatch. The testbench's ideal clocks keep that lag
  below 4*r* + 4, and only a synchronizer that resolves a cycle late adds
  the missing cycle, so no pattern aims at it (with bits 5 and 13 forced,
  `reconcile` before these patterns passes; the new ones were not run on
  them).
  Bits 0 and 1 matter only at round trips of 1 and 2 frames, shorter than the
  testbench's. Only one pattern catches mutant 33 at every seed.
- **Reset paths through set and clear arcs** are not timed by any check (at
  ss up to 19.4 ns after the reset pin on release 1.5's layouts, inside the
  24.95 ns window of an assertion); the excused class at
  `u_ring_if.core_clear` rests on the simulator, which models no
  metastability (run record of release 1.5, Violations of the timed release
  simulation).
- **Margin 0** (review Q1, Q4): a front end can hold one event more than the
  full term counts for at most a frame, so a margin of 1 or more is needed
  to keep every derandomizer within its depth; no run covers margin 0 with
  these cases. A done kill at persistence 1 (Q3) has no run either.
- **An agreeing front end** can count a correction after a stretched
  `rx_fclk` period, when two intact frames each sample a short idle; the
  frame-loss case allows and counts these.
- Still open from earlier releases: the state gate's reset-term survivor
  (G10) and the consecutive-dispatch survivor (91), the history read that
  meets its write (L2), `rrs`'s clock network power over release 1.1's
  12.83 mW and its total power over release 1.2's aim of 65.0 mW
  (65.59 mW), the runt pulse at an assertion (G9, M6), the closing pulse
  that rests on the kit's netlist (G1, G5), one delay per arc in the timed
  release simulation, review rows F14 and F18, and the testbench's
  processor time over the sign-off's aim of 40 s.
- **Not run at the final commit:** the seed sweep (the runs that changed
  after commit b47fe25 passed at bench seeds 1 to 5 at both levels, every
  run at 1 to 20 on earlier commits of release 1.6), and a whole sign-off of
  `rrs` (its run at 9d220bd reads the same layout files, and its bench,
  coverage and mutant checks ran at cf9643c).

## Releases

Release 1.6 is commit 5d44efb for both layouts, laid out from synthesis;
it is not signed off. Its first sign-off runs started at 5d44efb (`rrs`) and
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

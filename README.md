# Florissant-RRS

Florissant-RRS is the readout request scheduler of a trigger interface chip.
It takes trigger accepts, keeps a model of the derandomizer of each
front-end link, holds an accept that would overfill an enabled link (and
raises `throttle`), and sends every other accept as a readout request to
all enabled links. Busy and done flags returned by the links correct the
model. The block is one flat sky130hd level at 80.16 MHz (12.475 ns) on an
L-shaped outline with a notch for the link transceiver. One checkout builds
two levels from the same RTL:

- `rrs48`, 48 links in six occupancy banks with eight SRAMs, laid out in
  release 1.3 and signed off in release 1.3.1,
- `rrs`, 40 links in five banks with seven SRAMs, signed off in release 1.2
  and again, unchanged, in releases 1.3 and 1.3.1.

![Routed layout of rrs48](doc/rrs48_layout.png)

*Routed layout of `rrs48`, release 1.3, drawn by `make LEVEL=rrs48
doc-picture` from the database of its release run; release 1.3.1's routed
DEF is the same line for line. The picture of `rrs` is
[doc/rrs_layout.png](doc/rrs_layout.png).*

## Release 1.3.1

Both levels are **signed off** in release 1.3.1, commit f152059. Each was
rebuilt from a clean clone with the lock folder beside it, one after the
other, with `make LEVEL=... signoff SIGNOFF_FLAGS=--release` (run record
[runs/21-release-1.3.1.rst](runs/21-release-1.3.1.rst)):

```
f152059  SIGNOFF PASS rrs48: 30 passed; not applicable: frozen, rebuilt, levels, faults
f152059  SIGNOFF PASS rrs: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

Every project check passed on both release databases. `signoff/pending` is
empty. Release 1.3.1 changes only the testbench: the RTL, constraints, flow
and layout are release 1.3's, both synthesized netlists are release 1.3's
byte for byte and both routed DEFs line for line, and every figure equals
the record.

The testbench changed because its reconcile run failed at 48 links (review
K12): it read a phantom's occupancy in the fourth of four ring reads, and
each ring read takes one `ring_clk` cycle more with a sixth bank node on the
ring, so the read came after the 300-cycle phantom had drained. The
testbench now measures the longest ring read of each run (86 core cycles at
48 links, 82 at 40) and derives every wait and readout that ring reads must
fit in from it, with one read of margin, and a check whose reads end after
the state that they read fails the run. Its per-link faults (phantom,
stale, faster, slower, and lost and extra done flags) take links in every
bank that the block reports, and a new run, `last_bank`, takes the last
bank's links from accept through admission, the request lanes, their frame
bits and reconciliation to ring reads (review K4). Tests were added for the
survivors of the sign-off's draw and for the history's collision bypass,
which is now reached (run record
[runs/20-testbench-1.3.1.rst](runs/20-testbench-1.3.1.rst)).

| figure | release 1.2 (`rrs`) | `rrs` | `rrs48` |
|---|---|---|---|
| mutants caught, all and control (bars 85 % and 70 %) | 96.7 % and 95 % | 96.7 % (29 of 30) and 95 % (19 of 20) | 96.7 % (29 of 30) and 95 % (19 of 20) |
| survivors | state gate's reset term, consecutive dispatch pulse | the same two (24 and 91) | the same two (23 and 91) |
| coverage of lines and branches (bar 90 %) | 98.7 % and 98.0 % | 99.0 % (710 of 717) and 98.3 % (337 of 343) | 99.0 % (709 of 716) and 98.3 % (337 of 343) |
| history collision bypass | not reached | reached | reached |
| processor time of the testbench runs | 52.4 s, ten runs | 57.9 s, eleven runs | 77.9 s, eleven runs |

## `rrs48`, 48 links

Every figure below comes from the release run of `rrs48` at commit f152059
(run record [runs/21-release-1.3.1.rst](runs/21-release-1.3.1.rst)), whose
layout equals release 1.3's (commit e89a53d, run record
[runs/19-release-1.3.rst](runs/19-release-1.3.rst)) line for line, unless
its row names another run. The figures equal the ones recorded with
`--record` at commit 705a069. SRAM timing rests on the kit's
typical-only SRAM views with a 10 % derate, and SRAM power on their typical
Liberty with 3 mW added per macro, so every figure that includes an SRAM is
an estimate. The aims of release 1.2 are tighter than the specification's
limits, and the table gives both.

| target | specification | release 1.2's aim | `rrs48` |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | | SIGNOFF PASS with the release bars, 30 checks, `signoff/pending` empty |
| sustained throughput, every link at readout 6 | 6 cycles per accept | | 6.00 |
| accept-to-first-request latency, accepts not held | 6 cycles | | 4 |
| core_clk insertion delay over every sink, slow corner with OCV | 3.5 ns | 3.30 ns | 3.436 ns, **aim not met** |
| core_clk skew, same sinks | 0.6 ns | 0.50 ns | 0.578 ns, **aim not met** |
| rx_fclk spread across the 26 capture flops, ss and ff | 0.3 ns | 0.25 ns | 0.240 ns, 0.132 ns |
| busy-return lanes, pin-to-flop data delay less clock insertion, ss and ff | within 0.3 ns | | -0.067 to +0.194 ns, -0.053 to +0.139 ns |
| request lanes, switching time less half a period before `tx_fclk` rises | within 0.4 ns | within 0.30 ns at ss, tt and ff | -0.286 to -0.017 ns (ss), -0.186 to -0.053 ns (tt), -0.134 to -0.048 ns (ff) |
| request lanes against the falling edge of `tx_fclk`, sign-off | slack 0 | +0.02 ns at every corner | setup +0.045, +0.075, +0.072 ns and hold +0.088, +0.194, +0.244 ns at ss, tt, ff |
| `core_clk` high phase at the pin that keeps every lane in the window | | 0.1 ns either way | up to 0.114 ns longer and 0.417 ns shorter than half a period |
| duty distortion from the `core_clk` pin to the `tx_fclk` pin | | | +0.024, +0.031, +0.028 ns at ss, tt, ff |
| every other path, both modes, three corners | slack 0 | | worst register setup +0.403 ns (ss), worst hold +0.136 ns (ff) |
| hold at ff | positive | no exception beyond those of `rrs` | +0.136 ns, the same 14 exceptions as `rrs` |
| enables of the 2,268 register and SRAM gates and the `tx_fclk` gate, both modes | slack 0 | positive | setup +2.496 ns (ss), hold +0.297 ns (ff), `make check-gates` on release 1.3's database, which release 1.3.1's equals |
| clock-pin slew at the typical corner | 150 ps | | 140 ps |
| total power on the workload, tt | | 74.5 mW (1.551 mW a link) | 72.02 mW (estimate) |
| static IR drop per rail, 3 mW per SRAM | 3 % | | 0.020 % on either rail (estimate, typical SRAM views) |
| die area, the L at 46 % starting utilization | 5,950,000 um2 | | 5,848,589 um2 (2,506.08 x 2,333.76 um) |
| utilization over the L at the start | 46 % | | 46.6 % at the start, 48.8 % routed |
| DRC, LVS, antennas, routing | clean | | 0 DRC markers, clean LVS, 0 antenna faults, 0 router violations |
| mutants caught, all and control | 85 % and 70 % | release 1.2's 96.7 % and 95 % | 96.7 % and 95 % (one survivor each, listed above) |
| coverage of lines and branches | 90 % | release 1.2's 98.7 % and 98.0 % | 99.0 % (709 of 716) and 98.3 % |
| scan shift through every chain | all 10 chains | | 10 chains, 11,559 flops, 0 wrong and 0 unknown bits |
| no control output unknown after reset (four-state simulation) | none | | 0 unknown in 299 checks of six control outputs |
| timing violations in the timed release simulation, ss and ff | none outside a listed class | | 19, 703 and 18 at ss, 0, 256 and 4 at ff (before the first release, within two periods of an assertion, at synchronizer flops), none outside; `tx_fclk` high phases 6.215 ns steady at ss, every release and assertion passing |
| hand-off views read back and timed at every corner and mode | no error, no negative slack, same slack as sign-off | | all pass; every group's worst slack equals the sign-off's within 0.5 ps at every corner and mode |

Power by part, from the sign-off's power check (tt, the locked workload):

| part | `rrs48` | `rrs`, release 1.2 | specification's estimate for `rrs48` |
|---|---|---|---|
| SRAMs (estimate) | 30.60 mW | 26.57 mW | 30.7 mW |
| registers | 11.18 mW | 9.55 mW | 11.5 mW |
| clock network | 18.35 mW | 15.93 mW | 19.1 mW |
| combinational | 11.89 mW | 9.99 mW | 12.0 mW |
| total | 72.02 mW | 62.04 mW | 73 mW |

The tree method of `rrs` carried over, with figures derived for this die
(*Florissant-RRS specification*, The 48-link configuration). With the trunk
of `rrs` the builder's tree below the tap was six levels deep, and the routed
tree read 3.913 ns of insertion and 0.824 ns of skew. Inverters at the
trunk's head and tap took it to five levels, the launch branch keeps its
three delay stages, and the ECO swaps one trim cell for a `clkbuf_4` on the
routed database to take the `tx_fclk` duty distortion from +0.061 to
+0.024 ns at ss. The late arrivals still spread over 0.37 ns, from gates of
one or two registers near the tap to gates of eight in the far banks, and
the three trees tried (run record
[runs/18-rrs48-layout.rst](runs/18-rrs48-layout.rst)) leave release 1.2's
aims of 3.30 and 0.50 ns unmet.

The pin order is that of `rrs` (`flow/pin_order.cfg`); the [pin
table](doc/rrs48_pins.rst) and the [lane report](doc/rrs48_lane_report.rst)
are generated from the release database, and the [integration
notes](doc/integration.rst) give the chip team the outline, pins, power,
clocks, duty and mismatch budgets and views of `rrs48` in their own section.
The hand-off views are built by `make LEVEL=rrs48 handoff` in
`build/rrs48/views/`: GDS, LEF with the L outline, Liberty and SPEF at ss,
tt and ff, the netlist, and the SDC of each mode at each corner.

## `rrs`, 40 links

`rrs` is **signed off** in release 1.3.1 as in releases 1.2 and 1.3. A
clean clone of commit f152059 with the lock folder beside it was rebuilt with
`make LEVEL=rrs signoff SIGNOFF_FLAGS=--release` and gave SIGNOFF PASS with
the release bars (30 checks), with `signoff/pending` empty, every figure
equal to its record to the last digit and every project check passing. Its
synthesized netlist is release 1.2's byte for byte and its routed DEF line
for line.

The figures of `rrs` below are those of release 1.2 (commit 795cf2c, run
record [runs/17-release-1.2.rst](runs/17-release-1.2.rst)), which the
release 1.3.1 run repeats, unless a row names another run. The mutants and
coverage rows are release 1.3.1's (run record
[runs/21-release-1.3.1.rst](runs/21-release-1.3.1.rst)).

| target | limit | measured | release 1.1 |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed, `signoff/pending` empty, in release 1.2 and again at f152059 (release 1.3.1) | SIGNOFF PASS, 30 checks |
| total power on the workload, tt | 65.0 mW | 62.04 mW | 85.36 mW |
| SRAM power | 27.5 mW | 26.57 mW (estimate) | 45.31 mW |
| register power | 14.5 mW | 9.55 mW | 18.31 mW |
| clock network power | no higher than 12.83 mW | **15.93 mW, not met** (1,875 clock gates at about 4 uW each, see below) | 12.83 mW |
| request lanes against the falling edge of `tx_fclk` at the pins, 0.35 ns setup and 0.05 ns hold uncertainty, 5 % OCV | slack +0.02 ns | setup +0.041 ns, +0.073 ns, +0.071 ns and hold +0.095 ns, +0.198 ns, +0.246 ns at ss, tt, ff | setup +0.042, +0.073, +0.071 ns, hold +0.094, +0.197, +0.246 ns |
| request lanes, switching time less half a period before `tx_fclk` rises, ss, tt and ff | within 0.30 ns (window 0.4 ns) | -0.229 to -0.020 ns (ss), -0.154 to -0.025 ns (tt), -0.119 to -0.034 ns (ff) | -0.232 to +0.030 ns (ss) |
| duty distortion from the `core_clk` pin to the `tx_fclk` pin | none set | -0.027 ns, +0.002 ns, +0.015 ns at ss, tt, ff | -0.024, +0.001, +0.016 ns |
| `core_clk` high phase at the pin that keeps every lane in the window | at least 0.1 ns either way | up to 0.171 ns longer and 0.367 ns shorter than half a period | 0.168 ns longer, 0.370 ns shorter |
| every other path, both modes, three corners | slack 0 | met; worst register setup +0.289 ns (ss), worst hold +0.139 ns (ff) | +0.420 ns, +0.136 ns |
| enables of the 1,893 register and SRAM clock gates, by the cells' own setup and hold, both modes | slack 0 | setup +1.823 ns (ss), hold +0.284 ns (ff), read by the router's timer on the hand-off SPEF | new |
| enable of the `tx_fclk` clock gate, both modes | slack 0 | setup +4.115 ns (ss), hold +6.522 ns (ff) | +4.166, +6.449 ns |
| sustained throughput, every link at readout 6 | 6 cycles per accept | 6.00 | 6.00 |
| accept-to-first-request latency, accepts not held | 6 cycles | 4 | 4 |
| core_clk insertion delay over every sink, SRAM clock pins behind their gates included, slow corner with OCV | 3.30 ns (specification 3.5 ns) | 3.175 ns | 3.280 ns |
| core_clk skew, same sinks | 0.50 ns (specification 0.6 ns) | 0.480 ns | 0.458 ns |
| rx_fclk spread across the 26 capture flops | 0.25 ns (specification 0.3 ns) | 0.236 ns (ss), 0.130 ns (ff) | 0.242, 0.134 ns |
| busy-return lanes, pin-to-flop data delay less clock insertion, slow and fast | within 0.3 ns | -0.053 to +0.201 ns (ss), -0.048 to +0.142 ns (ff) | -0.058 to +0.207, -0.052 to +0.143 ns |
| clock-pin slew at the typical corner | 150 ps | 131 ps | 143 ps |
| static IR drop per rail, 3 mW per SRAM | 3 % | 0.019 % on either rail (estimate, typical SRAM views) | 0.037 % |
| die area, the L at 46 % starting utilization | 5,190,000 um2 | 5,137,462 um2 (2,349.2 x 2,186.9 um) | 5,137,462 um2 |
| utilization over the L at the start | 46 % | 46.6 % at the start, 48.6 % routed | 46.6 %, 48.1 % routed |
| DRC, LVS, antennas, routing | clean | 0 markers, clean LVS, 0 antenna faults, 0 router violations | clean |
| mutants caught, all and control | 85 % and 70 % | 96.7 % and 95 % (one survivor each, listed above), release 1.3.1's testbench | 100 % and 95 % |
| coverage of lines and branches | 90 % | 99.0 % (710 of 717) and 98.3 %, release 1.3.1's testbench (98.7 % and 98.0 % in release 1.2) | 98.8 % and 97.7 % |
| scan shift through every chain | all 10 chains | 10 chains, 9,924 flops, 0 wrong and 0 unknown bits | 10 chains, 9,924 flops |
| no control output unknown after reset (four-state simulation) | none | 0 unknown in 299 checks of six control outputs | 0 of 299 |
| `tx_fclk` high phases after 33 core reset releases and at 33 assertions, timed netlist, ss and ff | within 0.05 ns of half a period, none cut | steady 6.263 ns (ss) and 6.222 ns (ff), every release and assertion passing | 6.259, 6.222 ns |
| timing violations in the timed release simulation, ss and ff | none outside a listed class, check and cell role | 2, 528 and 12 at ss, 0, 154 and 4 at ff (before the first release, within two periods of an assertion, at synchronizer flops), none outside | 4, 65, 13 and 0, 33, 4, then not classified |
| hand-off views read back and timed at every corner and mode | no error, no negative slack, same slack as sign-off | release 1.2's views: all pass, but the accept-port hold read 6.3 ps (tt) and 7.4 ps (ff) below the sign-off's, since each mode had one SDC written at the slow corner; release 1.3 writes one SDC per mode and corner, and the read-back holds every group to 1.5 ps (rebuild of e89a53d: every group within 0.5 ps of the sign-off) | all pass |

The limits of 0.30 ns on the request lanes, 3.30 ns of insertion, 0.50 ns of
skew, 0.25 ns of rx_fclk spread and the four power figures are this
release's own aims, tighter than the specification's, so that the chip keeps
at least 0.1 ns of `core_clk` duty error either way, the clock network has
margin and the power recovery is measured.

Power by part, from the sign-off's power check (tt, the locked workload, the
same window for both releases):

| part | release 1.1 | release 1.2 | what changed |
|---|---|---|---|
| SRAMs | 45.31 mW | 26.57 mW | each port's clock pin pulses only when the port is selected; the 21 mW that the sign-off adds stays |
| registers | 18.31 mW | 9.55 mW | 762 registers are clocked every cycle, against 3,680 |
| clock network | 12.83 mW | 15.93 mW | 7.55 mW of clock gates, 8.38 mW of tree buffers |
| combinational | 8.91 mW | 9.99 mW | gate enables and the copies' enable wiring |
| total | 85.36 mW | 62.04 mW | |

The least slack of the design is a request lane against the falling edge
of `tx_fclk` at the slow corner (release run, 795cf2c):

```
2.9718 ^ u_req_tx.launch.lane[0].flop/CLK (sdfrtp_1), from tx_launch_leaf
4.0037 v tx_data[0] (out), through lane[0].port (clkbuf_2)                data arrival
3.7122 v tx_fclk (out), from tx_launch_leaf through fclk_invert (clkinv_2),
         fclk_gate (dlclkp_2), fclk_delay (clkdlybuf4s18_1), fclk_stage (clkbuf_1), fclk_port (clkbuf_2)
-0.3500 uncertainty   +0.2825 reconvergence credit   +0.4000 output delay
0.0410  slack (MET)
```

## What is closed and what is open

Closed in release 1.3.1:

- `rrs48` is signed off with the release bars on release 1.3's layout, and
  `rrs` again, both from commit f152059.
- The testbench's ring reads follow the block's ring length at either link
  count (review K12), and the last bank's links are under test from accept
  to ring read (review K4, run `last_bank`).
- The history's collision bypass is reached and checked against the words
  issued, and survivors of the sign-off's draw at 48 links got tests of
  their own, so `rrs48` catches as many mutants as `rrs`.

Open, and listed in the design review or the run records:

- **Frames lost in traffic leave the done balance off** (review L1, found in
  this release by runs of the testbench at other seeds). While no frame is
  dispatched, each link's drained periods become pending and the count stops
  at three, so the first frame after a gap leaves every busy link's balance
  two or three below the truth until the link next idles. Its full flag then
  holds accepts early, never late, and its mismatch counter counts a
  mismatch at each done that lands a frame away from its drain: the frames
  run fails at bench seeds 2, 5, 6, 8 and 9 at both levels (`+seed=N`) with
  33 to 52 mismatches a link where two are allowed, and the resets run at
  seed 2 at 48 links. The sign-off's seed passes. The fix changes the
  specification's Dispatch rule and the bank, and this release's RTL and
  layout are frozen, so it stays open with its proposed fix in the review.
- The surviving mutant of the state gate's reset term (G10) is not killed.
  Every run now starts in reset without a falling edge, and the resets run
  reads every link's reset state after that power-up, but the sign-off runs
  mutants with every register at one, so the core reset synchronizer's own
  output falls at the first clock edge and clears the link's registers,
  gate or no gate. The consecutive dispatch pulse (mutant 91) stays
  unreachable.
- A history read that meets its write but is sent to the macro returns the
  earlier word, which the ports cannot tell from a read one edge sooner
  (review L2).
- `rrs48` misses release 1.2's clock aims: insertion 3.436 ns against
  3.30 ns and skew 0.578 ns against 0.50 ns, after three trees (review K7,
  K8). The specification's 3.5 and 0.6 ns are met, with 0.022 ns of skew to
  spare, and the tree builder's result moved by 0.03 ns with any change of
  cells before routing.
- For `rrs`, every other item that release 1.2 left open stands: the clock
  network's 15.93 mW over release 1.1's 12.83 mW, the runt pulse at an
  assertion (G9, M6), the closing pulse that rests on the kit's netlist
  (G1, G5), the trim dependence (M2, M7), one delay per arc in the timed
  release simulation, review rows F14 and F18, and the cell count against
  the plan.
- The testbench runs take 78 s of processor time together, over the
  sign-off's aim of 40 s, which it notes; the gate-level runs and mutants
  take longer with them.

## Releases

Release 1.3.1 is commit f152059, for both levels: the testbench changed,
and nothing that builds the layouts. Commits after it change only documents
and the run records. Release 1.3 was commit e89a53d
([runs/19-release-1.3.rst](runs/19-release-1.3.rst)), with `rrs48` laid out
and not signed off, release 1.2 commit
795cf2c ([runs/17-release-1.2.rst](runs/17-release-1.2.rst)), release 1.1
commit 9f33591 ([runs/15-release-1.1.rst](runs/15-release-1.1.rst)), release
1.0.1 commit 5d77a57 ([runs/12-release-1.0.1.rst](runs/12-release-1.0.1.rst)),
and release 1.0 commit 733913c ([runs/08-release.rst](runs/08-release.rst)).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test and the unit testbenches, then for each level
side by side the sign-off's lock, design, testbench, coverage and mutant
checks, the flow through global and detailed placement with its floorplan
and flow checks, equivalence of the placed netlist with the RTL, and the
early sign-off on the placed design. The testbench has eleven runs, given
in each level's design description; `+seed=N` sets other phases of
`rx_fclk` and `ring_clk`, and `+phantom_readout=N` sets the former fixed
phantom readout, which fails the reconcile run at 48 links.

Every target takes `LEVEL=rrs` (the default) or `LEVEL=rrs48`, and builds
into `build/LEVEL/`.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | synthesis and the layout through detailed placement |
| `make cts`, `route`, `final` | clock trees, routing with the ECO stage, the final database and GDS |
| `make handoff` | GDS, LEF with the L outline, Liberty and SPEF per corner, netlist, SDC per mode and corner in `build/LEVEL/views/` |
| `make check-handoff` | reads every view back and times the netlist with each corner's SPEF and SDCs (`CHECK_VIEWS_DIR` for other views) |
| `make check-gates` | the worst enable slack of every clock gate at each corner and mode |
| `make sim-release` | timed simulation of the routed netlist through 33 core reset releases and assertions at ss and ff (`RELEASE_LATE_ENABLE` and `RELEASE_LATE_RISE` test the check) |
| `make signoff` | rebuilds every stage, runs the whole sign-off (`SIGNOFF_FLAGS` adds `--record` or `--release`) and the project's own checks |
| `make signoff-checks` | the own checks alone: clock tree, rx spread, lane report, clock slew, utilization, reset, scan and timed release simulations, hand-off read-back and timing |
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
KLayout and the tools listed in [tools/README.rst](tools/README.rst), which
names the synthesis, layout, simulation and equivalence tools with their
versions and the step each one runs.

## Documents

- [Specification](doc/spec.rst): the design, link model, pipeline, clocks, resets, floorplan and sizes, and the 48-link configuration.
- [Interface](doc/interface.rst): ports, registers, frames and every same-cycle rule.
- [Integration notes](doc/integration.rst): outline, pins, supplies, clocks, resets, constraints, scan and lane routing for the chip team, with the pin tables and lane reports of [`rrs`](doc/pins.rst), [`rrs`](doc/lane_report.rst), [`rrs48`](doc/rrs48_pins.rst) and [`rrs48`](doc/rrs48_lane_report.rst).
- [Design review](doc/design_review.rst): the faults found in the plan and in later changes, with their fixes and covering runs.
- [Runs](runs/runs.rst): the table of runs and a record of each run that decided something.

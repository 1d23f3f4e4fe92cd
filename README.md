# Florissant-RRS

Florissant-RRS is the readout request scheduler of a trigger interface chip.
It takes trigger accepts, keeps a model of the derandomizer of each
front-end link, holds an accept that would overfill an enabled link (and
raises `throttle`), and sends every other accept as a readout request to
all enabled links. Busy and done flags returned by the links correct the
model. The block is one flat sky130hd level, `rrs`, at 80.16 MHz
(12.475 ns), an L-shaped outline with a notch for the link transceiver,
and 40 modeled links in five occupancy banks, with seven SRAMs in all.

![Routed layout](doc/rrs_layout.png)

*Routed layout of release 1.1 (commit 9f33591), drawn by `make doc-picture`
from the database of its sign-off run. The notch at the northeast corner is
kept free for the link transceiver.*

## Targets and results

Every figure comes from the clean rebuild and sign-off of commit 9f33591
(`make signoff SIGNOFF_FLAGS=--release`, run record
[runs/15-release-1.1.rst](runs/15-release-1.1.rst)), unless its row names
another run. SRAM timing rests on the kit's typical-only SRAM views with a
10 % derate, so every figure that includes an SRAM path is an estimate.

| target | limit | measured | release 1.0.1 |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed, `signoff/pending` empty | SIGNOFF PASS, 30 checks |
| request lanes against the falling edge of `tx_fclk` at the pins, 0.35 ns setup and 0.05 ns hold uncertainty, 5 % OCV | slack +0.02 ns | setup +0.042 ns, +0.073 ns, +0.071 ns and hold +0.094 ns, +0.197 ns, +0.246 ns at ss, tt, ff | setup +0.063, +0.077, +0.071 ns, hold +0.071, +0.194, +0.246 ns |
| request lanes, switching time less half a period before `tx_fclk` rises, ss, tt and ff | within 0.30 ns (window 0.4 ns) | -0.232 to +0.030 ns (ss), -0.153 to -0.024 ns (tt), -0.119 to -0.035 ns (ff) | -0.383 to -0.109 ns (ss), -0.208 to -0.116 ns (ff) |
| duty distortion from the `core_clk` pin to the `tx_fclk` pin (fall-to-rise less rise-to-fall) | none set | -0.024 ns, +0.001 ns, +0.016 ns at ss, tt, ff | +0.105, +0.103, +0.104 ns |
| `core_clk` high phase at the pin that keeps every lane in the window | at least 0.1 ns either way | up to 0.168 ns longer and 0.370 ns shorter than half a period | 0.017 ns longer, 0.50 ns shorter |
| every other path, both modes, three corners | slack 0 | met; worst register setup +0.420 ns (ss), worst hold +0.136 ns (ff) | +0.180 ns, +0.128 ns |
| enable of the `tx_fclk` clock gate, by the cell's own setup and hold, both modes | slack 0 | setup +4.166 ns (ss), hold +6.449 ns | setup +4.403 ns, hold +0.328 ns (data checks on the `nor2b_1`) |
| sustained throughput, every link at readout 6 | 6 cycles per accept | 6.00 | 6.00 |
| accept-to-first-request latency, accepts not held | 6 cycles | 4 | 4 |
| core_clk insertion delay over every sink, SRAM clock pins included, slow corner with OCV | 3.30 ns (specification 3.5 ns) | 3.280 ns | 3.500 ns |
| core_clk skew, same sinks | 0.50 ns (specification 0.6 ns) | 0.458 ns | 0.586 ns |
| rx_fclk spread across the 26 capture flops | 0.25 ns (specification 0.3 ns) | 0.242 ns (ss), 0.134 ns (ff) | 0.239, 0.132 ns |
| busy-return lanes, pin-to-flop data delay less clock insertion, slow and fast | within 0.3 ns | -0.058 to +0.207 ns (ss), -0.052 to +0.143 ns (ff) | -0.057 to +0.208, -0.051 to +0.144 ns |
| clock power and total power on the workload, tt | at most 2 % over 1.0.1 | 12.83 mW (+1.9 %) and 85.36 mW (+0.2 %) | 12.59, 85.20 mW |
| clock-pin slew at the typical corner | 150 ps | 143 ps | 144 ps |
| static IR drop per rail, 3 mW per SRAM | 3 % | 0.037 % (estimate, typical SRAM views) | 0.037 % |
| die area, the L at 46 % starting utilization | 5,190,000 um2 | 5,137,462 um2 (2,349.2 x 2,186.9 um) | 5,137,462 um2 |
| utilization over the L at the start | 46 % | 46.6 % at the start, 48.1 % routed | 46.6 %, 48.2 % routed |
| DRC, LVS, antennas, routing | clean | 0 markers, clean LVS, 0 antenna faults, 0 router violations | clean |
| mutants caught, all and control | 85 % and 70 % | 100 % and 95 % | 100 % and 95 % |
| coverage of lines and branches | 90 % | 98.8 % and 97.7 % | 98.8 % and 97.7 % |
| scan shift through every chain | all 10 chains | 10 chains, 9,924 flops, 0 wrong and 0 unknown bits | 10 chains, 9,924 flops |
| no control output unknown after reset (four-state simulation) | none | 0 unknown in 299 checks of six control outputs | 0 of 299 |
| `tx_fclk` high phases after 33 core reset releases and at 33 assertions, timed netlist, ss and ff | within 0.05 ns of half a period, none cut | steady 6.259 ns (ss) and 6.222 ns (ff), and every release and assertion passes at both corners | first pulses full; last pulse could be cut |
| hand-off views read back and timed at every corner and mode | no error, no negative slack, same slack as sign-off | all pass; slacks equal the sign-off's but the `rx_fclk` scan input in shift at tt and ff (22 and 16 ps less) | all pass |

The limits of 0.30 ns on the request lanes, 3.30 ns of insertion, 0.50 ns of
skew and 0.25 ns of rx_fclk spread are this release's own aims, tighter than
the specification's, so that the chip keeps at least 0.1 ns of `core_clk`
duty error either way and the clock network has margin.

The least slack of the design is a request lane against the falling edge
of `tx_fclk` at the slow corner (release run, 9f33591):

```
2.8533 ^ tx_launch_leaf/X (clkbuf_8), early, toward tx_fclk
3.1537 ^ tx_launch_leaf/X (clkbuf_8), late, toward the lane
3.9464 v u_req_tx.launch.lane[4].flop/Q (sdfrtp_1)
4.1965 v tx_data[4] (out), through lane[4].port (clkbuf_2)                data arrival
3.8879 v tx_fclk (out), through fclk_invert (clkinv_2), fclk_gate (dlclkp_2),
         fclk_delay (clkdlybuf4s18_1), fclk_stage (clkbuf_1), fclk_port (clkbuf_2)
-0.3500 uncertainty   +0.3004 reconvergence credit   +0.4000 output delay
0.0418  slack (MET)
```

## What is closed and what is open

The block is **signed off** as release 1.1. A clean clone of commit 9f33591
was rebuilt from its committed files and `signoff run signoff/rrs.toml
--release` gave SIGNOFF PASS with `signoff/pending` empty, and every project
check passed (`make signoff-checks`). The figures of `runs/signoff.csv` were
recorded by the whole run of commit 7d43cf5 from a clean clone, whose layout
the release rebuilt unchanged. Excerpts of the reports are in
[runs/15-release-1.1.rst](runs/15-release-1.1.rst).

Closed in release 1.1:

- `tx_fclk` keeps the duty cycle of `core_clk` within 0.024 ns at every
  corner, where release 1.0.1 shortened its high phase by 0.10 ns. It is
  `core_clk` inverted by a `clkinv_2`, gated by an integrated clock gate
  (`dlclkp_2`) and delayed by a `clkdlybuf4s18_1` and a `clkbuf_1`, all with
  matched edges, in place of a `nor2b_1` and two delay cells. The launch leaf
  hangs on a branch of fixed cells from the tap buffer, in which four `buf_8`
  take back the trunk's slower rising edge
  ([runs/14-forwarded-clock-duty.rst](runs/14-forwarded-clock-duty.rst)).
  `make tx-duty` and the lane report give the distortion cell by cell.
- The lanes are placed as late as the sign-off's setup slack allows, so the
  chip may run `core_clk` with a high phase up to 0.168 ns longer
  and 0.370 ns shorter than half a period (review L2). The lane
  report judges the request lanes at ss, tt and ff against 0.30 ns.
- The clock gate finishes the high phase under way at a core reset, so the
  last pulse is no longer cut short (review L1), and its enable is timed by
  the cell's own setup and hold in both modes. `make sim-release` checks every
  high phase after 33 releases and at 33 assertions against half a period
  within 0.05 ns, the room that the lane report leaves on the short side.
- `core_clk` insertion and skew have margin again: the tap sits at the
  centroid of the clock sinks, clock gates whose registers spread wider than
  a leaf cluster are copied, and SRAM clock pins that lead the registers by
  0.1 ns are delayed. `make check-clock-tree` prints the paths of the latest
  and earliest sinks ([runs/13-core-clock-tree.rst](runs/13-core-clock-tree.rst)).

Open, and listed in the review table or the run records:

- The request lanes sit at -0.232 to +0.030 ns at the slow corner, so the
  early lanes are 0.068 ns inside the 0.30 ns aim. The sign-off's setup
  bound and its asymmetric uncertainty hold them 0.1 to 0.25 ns before the
  falling edge of `tx_fclk`, and the chip's `core_clk` high phase may be at
  most 0.168 ns longer than half a period (review L2).
- The duty correction rests on four `buf_8` that take back the slower rising
  edge of the trunk, the tap buffer and the branch wire. A change of any of
  them moves the distortion (review M2); the lane report measures it on every
  build and fails a lane beyond 0.30 ns.
- A core reset assertion that meets the clock gate's latch in its setup and
  hold window can leave it metastable and cut the last high phase of
  `tx_fclk` (M6), and the lane bits at the last rising edge before a reset
  are not defined (M7). Neither is covered by a run.
- `core_clk` insertion (3.280 ns against this release's 3.30 ns), the
  `rx_fclk` spread (0.242 against 0.25 ns) and the clock power (+1.9 %
  against +2 %) are met with small margins. The tree builder's choice moves
  from build to build ([runs/13-core-clock-tree.rst](runs/13-core-clock-tree.rst)).
- The `rx_fclk` tree is deeper than on release 1.0.1 (mean register arrival
  2.356 against 1.862 ns at ss), so the `rx_fclk` port registers sit
  0.356 ns from their mean against 0.5 ns. Its frame FIFO entry gates were
  not split as the `core_clk` gates were.
- The timed release simulation takes one delay per arc and no OCV.
- Mutant 91 survives: it acts only on dispatch pulses in consecutive
  cycles, which the specified `rx_fclk` cannot produce.
- Review row F14 is covered only in part and F18 not at all.
- The routed design has 55,732 placed cells against the plan's 37,000 at
  48 links; the specification gives the cells by unit, as counted on the
  final sign-off run of 212d16f, and where the estimate went wrong.

## Release 1.1

Release 1.1 is commit 9f33591. Its clean rebuild (`make signoff
SIGNOFF_FLAGS=--release`) produced the GDS, the hand-off views
(`make handoff`: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF per
corner, SDC per mode), the lane report and every figure above. The pin order
of both lane groups is `flow/pin_order.cfg`; the [pin table](doc/pins.rst)
and the [lane report](doc/lane_report.rst) are generated from the release
database, and the [integration notes](doc/integration.rst) give the chip
team the outline, supplies, clocks, resets, constraints, scan chains and the
`core_clk` duty and lane-to-clock mismatch budgets. Release 1.0.1 was commit
5d77a57 ([runs/12-release-1.0.1.rst](runs/12-release-1.0.1.rst)), and release
1.0 commit 733913c ([runs/08-release.rst](runs/08-release.rst)).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off's lock, design, testbench, coverage and mutant checks,
the model's self-test, the unit testbenches, the flow through global and
detailed placement with its floorplan and flow checks, equivalence of the
placed netlist with the RTL, and the early sign-off on the placed design.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | synthesis and the layout through detailed placement |
| `make cts`, `route`, `final` | clock trees, routing with the ECO stage, the final database and GDS |
| `make handoff` | GDS, LEF with the L outline, Liberty and SPEF per corner, netlist, SDC per mode in `build/views/` |
| `make check-handoff` | reads every view back and times the netlist with each corner's SPEF and each mode's SDC (`CHECK_VIEWS_DIR` for other views) |
| `make sim-release` | timed simulation of the routed netlist through 33 core reset releases and assertions at ss and ff (`RELEASE_LATE_ENABLE` and `RELEASE_LATE_RISE` test the check) |
| `make signoff` | rebuilds every stage, runs the whole sign-off (`SIGNOFF_FLAGS` adds `--record` or `--release`) and the project's own checks |
| `make signoff-checks` | the own checks alone: clock tree, rx spread, lane report, clock slew, utilization, reset, scan and timed release simulations, hand-off read-back and timing |
| `make check-lanes`, `doc-lanes` | the per-lane report at every corner, with the `core_clk` duty budget and the `tx_fclk` duty distortion, and its copy into `doc/lane_report.rst` |
| `make tx-duty` | the duty distortion of `tx_fclk` cell by cell at every corner (`DUTY_DB`, `DUTY_VIEWS` for another database) |
| `make check-clock-tree` | core_clk insertion and skew over every sink, with the paths of the latest and earliest sink |
| `make pin-table`, `doc-pins` | every pin by edge from the final DEF, and its copy into `doc/pins.rst` |
| `make port-clocks`, `report-cells` | clock insertion at the pins, and cells by unit for the specification |
| `make unit` | the unit testbenches of the bank, the receiver, the ring port and the datapath |
| `make model-test` | the reference model's self-test and the check of the golden vector files |

Each stage reruns only when the content of its inputs changes, and leaves
a database and a DEF in `build/`, which should be a link to a folder
outside the checkout (for example `ln -s /var/cache/rrs-build build`).

The project needs these tools, installed on the machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME`,
the sky130A PDK with its SRAM macros at `$PDK_ROOT`, Verilator, OpenROAD,
KLayout and the tools listed in [tools/README.rst](tools/README.rst), which
names the synthesis, layout, simulation and equivalence tools with their
versions and the step each one runs.

## Documents

- [Specification](doc/spec.rst): the design, link model, pipeline, clocks, resets, floorplan and sizes.
- [Interface](doc/interface.rst): ports, registers, frames and every same-cycle rule.
- [Integration notes](doc/integration.rst): outline, pins, supplies, clocks, resets, constraints, scan and lane routing for the chip team, with the [pin table](doc/pins.rst) and the [lane report](doc/lane_report.rst).
- [Design review](doc/design_review.rst): the faults found in the plan and in later changes, with their fixes and covering runs.
- [Runs](runs/runs.rst): the table of runs and a record of each run that decided something.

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

*Routed layout of release 1.0.1 (commit 5d77a57), drawn by `make doc-picture`
from the database of its sign-off run. The notch at the northeast corner is
kept free for the link transceiver.*

## Targets and results

Every figure comes from the clean rebuild and sign-off of commit 5d77a57
(`make signoff SIGNOFF_FLAGS=--release`, run record
[runs/12-release-1.0.1.rst](runs/12-release-1.0.1.rst)), unless its row names
another run. SRAM timing rests on the kit's typical-only SRAM views with a
10 % derate, so every figure that includes an SRAM path is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed, `signoff/pending` empty | release run, 5d77a57 |
| request lanes against the falling edge of `tx_fclk` at the pins, 0.35 ns setup and 0.05 ns hold uncertainty, 5 % OCV | slack 0 | setup +0.063, +0.077, +0.071 ns and hold +0.071, +0.194, +0.246 ns at ss, tt, ff | release run, 5d77a57 |
| every other path, both modes, three corners | slack 0 | met; worst register setup +0.180 ns (ss), worst register hold +0.128 ns (ff) | release run, 5d77a57 |
| enable of the `tx_fclk` gate against both edges of `core_clk` at the gate | slack 0 | setup +4.403 ns (ss), hold +0.328 ns (ff), both modes | release run, 5d77a57 |
| sustained throughput, every link at readout 6 | 6 cycles per accept | 6.00 | testbench `workload`, release run |
| accept-to-first-request latency, accepts not held | 6 cycles | 4 | testbench `workload`, release run |
| core_clk skew over every sink, SRAM clock pins included, slow corner with OCV | 0.6 ns | 0.586 ns | `make check-clock-tree`, release run |
| core_clk insertion delay, same sinks | 3.5 ns | 3.500 ns | `make check-clock-tree`, release run |
| rx_fclk spread across the 26 capture flops | 0.3 ns | 0.239 ns (ss), 0.132 ns (ff) | `make check-lanes`, release run |
| busy-return lanes, pin-to-flop data delay less clock insertion, slow and fast | within 0.3 ns | -0.057 to +0.208 ns (ss), -0.051 to +0.144 ns (ff) | `make check-lanes`, release run |
| request lanes, switching time less half a period before `tx_fclk` rises, slow and fast | within 0.4 ns | -0.383 to -0.109 ns (ss), -0.208 to -0.116 ns (ff) | `make check-lanes`, release run |
| clock-pin slew at the typical corner | 150 ps | 144 ps | release run, 5d77a57 |
| static IR drop per rail, 3 mW per SRAM | 3 % | 0.037 % (estimate, typical SRAM views) | release run, 5d77a57 |
| die area, the L at 46 % starting utilization | 5,190,000 um2 | 5,137,462 um2 (2,349.2 x 2,186.9 um) | release run, 5d77a57 |
| utilization over the L at the start | 46 % | 46.6 % at the start, 48.2 % routed | `make check-utilization`, release run |
| DRC, LVS, antennas, routing | clean | 0 markers, clean LVS, 0 antenna faults, 0 router violations | release run, 5d77a57 |
| mutants caught, all and control | 85 % and 70 % | 100 % and 95 % | release run, 5d77a57 |
| coverage of lines and branches | 90 % | 98.8 % and 97.7 % | release run, 5d77a57 |
| scan shift through every chain | all 10 chains | 10 chains, 9,924 flops, 0 wrong and 0 unknown bits | `make sim-scan`, release run |
| no control output unknown after reset (four-state simulation) | none | 0 unknown in 299 checks of six control outputs | `make sim-reset`, release run |
| full first pulse of `tx_fclk` after each core reset release, timed netlist | all releases | 33 of 33 at ss and at ff | `make sim-release`, release run |
| hand-off views read back and timed at every corner and mode | no error, no negative slack, same slack as sign-off | all pass; slacks equal the sign-off's | `make check-handoff`, release run |

The least slack of the design is a request lane against the falling edge
of `tx_fclk` at the slow corner (release run, 5d77a57):

```
3.3776 ^ tx_launch_leaf/X (clkbuf_8)
4.1601 v u_req_tx.launch.lane[11].flop/Q (sdfrtp_1)
4.4107 v tx_data[11] (out), through lane[11].port (clkbuf_2)        data arrival
4.1020 v tx_fclk (out), through fclk_gate (nor2b_1), fclk_delay, fclk_trim, fclk_port
-0.3500 uncertainty   +0.3217 reconvergence credit   +0.4000 output delay
0.0630  slack (MET)
```

## What is closed and what is open

The block is **signed off** as release 1.0.1. A clean clone of commit 5d77a57
was rebuilt from its committed files and `signoff run signoff/rrs.toml
--release` gave SIGNOFF PASS with `signoff/pending` empty, and every project
check passed (`make signoff-checks`). The figures of `runs/signoff.csv` were
recorded by the whole run of commit 1bcd474, whose layout the release rebuilt
unchanged. Excerpts of the reports are in
[runs/12-release-1.0.1.rst](runs/12-release-1.0.1.rst).

Closed since release 1.0:

- Hand-off views: each corner's SPEF and timing model now come from
  OpenROAD's extraction of the final DEF, as in the sign-off, and the mode
  SDC is written with the slow corner's wires. The router's own extraction
  had 9.5 % more capacitance and made the views read a bank path 0.055 ns
  short ([runs/09-handoff-extraction.rst](runs/09-handoff-extraction.rst)).
  `make check-handoff` now times the delivered netlist with each corner's
  SPEF and each mode's SDC and fails on negative slack or on a group that
  differs from the project's constraints; it was seen to fail on views with a
  lost wire, with lost derates, and on the views of release 1.0.
- The `tx_fclk` gate takes its enable from the core reset synchronizer in
  both modes, and two data checks in both modes' constraints time the
  release at the gate (review L3). `make sim-release`, a timed simulation of
  the routed netlist, shows full first pulses at ss and ff.
- The request-lane window is centred at the slow corner by a `nor2b_1` gate:
  setup and hold slack differ by 8 ps
  ([runs/10-launch-centring.rst](runs/10-launch-centring.rst)). The chip may
  spend 63 ps (12 fF) of lane-to-clock mismatch one way and 71 ps (13 fF) the
  other (integration notes).
- The testbench time in `design.json` is 100 s, from runs on a loaded machine
  ([runs/11-bench-timeout.rst](runs/11-bench-timeout.rst)). The sign-off's
  bench check was seen to pass with 1 s there, so no load can fail it
  through that value.
- The constraints say why the request window's `-min` lies over `-max`.
- Review row F14 states what the bursts run covers.

Open, and listed in the review table or the run records:

- The request lanes meet ±0.4 ns against the rising edge of `tx_fclk` by
  only 17 ps at the slow corner, so the chip's `core_clk` may have a high
  phase at most 17 ps longer than half a period at the pin. The cause is the
  clock tree's falling edge against its rising edge at the launch leaf
  (+0.118 ns on this layout, -0.197 ns on release 1.0), which the sign-off's
  check of the falling edge of `tx_fclk` does not see (review L2).
- core_clk insertion (3.500 against 3.5 ns) and skew (0.586 against 0.6 ns)
  pass with almost no margin; the tree was rebuilt by this release's changes
  and not tuned again.
- The rx_fclk spread rose to 0.239 ns (limit 0.3) with the fence's
  `clkbuf_1` stage, which was needed for the rx port skew check.
- A core reset can cut the last high phase of `tx_fclk` short (L1); the
  interface states it.
- Mutant 91 survives: it acts only on dispatch pulses in consecutive
  cycles, which the specified `rx_fclk` cannot produce.
- Review row F14 is covered only in part and F18 not at all.
- The routed design has 56,236 placed cells against the plan's 37,000 at
  48 links; the specification gives the cells by unit, as counted on the
  final sign-off run of 212d16f, and where the estimate went wrong.

## Release 1.0.1

Release 1.0.1 is commit 5d77a57. Its clean rebuild (`make signoff
SIGNOFF_FLAGS=--release`) produced the GDS, the hand-off views
(`make handoff`: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF per
corner, SDC per mode), the lane report and every figure above. The pin order
of both lane groups is `flow/pin_order.cfg`; the [pin table](doc/pins.rst)
and the [lane report](doc/lane_report.rst) are generated from the release
database, and the [integration notes](doc/integration.rst) give the chip
team the outline, supplies, clocks, resets, constraints, scan chains and the
views' slack beside the sign-off's. Release 1.0 was commit 733913c
([runs/08-release.rst](runs/08-release.rst)).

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
| `make check-lanes`, `doc-lanes` | the per-lane report at every corner, and its copy into `doc/lane_report.rst` |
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

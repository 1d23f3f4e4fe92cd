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

*Routed layout of release 1.0 (commit 733913c), drawn by `make doc-picture`
from the database of its sign-off run. The notch at the northeast corner is
kept free for the link transceiver.*

## Targets and results

Every figure comes from the clean rebuild and sign-off of commit 733913c
(`make signoff SIGNOFF_FLAGS=--release`, run record
[runs/08-release.rst](runs/08-release.rst)), unless its row names another
run. SRAM timing rests on the kit's typical-only SRAM views with a 10 %
derate, so every figure that includes an SRAM path is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed, `signoff/pending` empty | release run, 733913c |
| request lanes against the falling edge of `tx_fclk` at the pins, 0.35 ns setup and 0.05 ns hold uncertainty, 5 % OCV | slack 0 | setup +0.036, +0.060, +0.060 ns and hold +0.098, +0.209, +0.257 ns at ss, tt, ff | release run, 733913c |
| every other path, both modes, three corners | slack 0 | met; worst register setup +0.212 ns (ss), worst register hold +0.142 ns (ff) | release run, 733913c |
| sustained throughput, every link at readout 6 | 6 cycles per accept | 6.00 | testbench `workload`, release run |
| accept-to-first-request latency, accepts not held | 6 cycles | 4 | testbench `workload`, release run |
| core_clk skew over every sink, SRAM clock pins included, slow corner with OCV | 0.6 ns | 0.478 ns | `make check-clock-tree`, release run |
| core_clk insertion delay, same sinks | 3.5 ns | 3.230 ns | `make check-clock-tree`, release run |
| rx_fclk spread across the 26 capture flops | 0.3 ns | 0.104 ns (ss), 0.106 ns (ff) | `make check-lanes`, release run |
| busy-return lanes, pin-to-flop data delay less clock insertion, slow and fast | within 0.3 ns | +0.085 to +0.189 ns (ss), -0.025 to +0.126 ns (ff) | `make check-lanes`, release run |
| request lanes, switching time less half a period before `tx_fclk` rises, slow and fast | within 0.4 ns | -0.042 to +0.245 ns (ss), -0.076 to +0.014 ns (ff) | `make check-lanes`, release run |
| clock-pin slew at the typical corner | 150 ps | 139 ps | release run, 733913c |
| static IR drop per rail, 3 mW per SRAM | 3 % | 0.037 % (estimate, typical SRAM views) | release run, 733913c |
| die area, the L at 46 % starting utilization | 5,190,000 um2 | 5,137,462 um2 (2,349.2 x 2,186.9 um) | release run, 733913c |
| utilization over the L at the start | 46 % | 46.6 % at the start, 48.1 % routed | `make check-utilization`, release run |
| DRC, LVS, antennas, routing | clean | 0 markers, clean LVS, 0 antenna faults, 0 router violations | release run, 733913c |
| mutants caught, all and control | 85 % and 70 % | 100 % and 95 % | release run, 733913c |
| coverage of lines and branches | 90 % | 98.8 % and 97.7 % | release run, 733913c |
| scan shift through every chain | all 10 chains | 10 chains, 9,924 flops, 0 wrong and 0 unknown bits | `make sim-scan`, release run |
| no control output unknown after reset (four-state simulation) | none | 0 unknown in 299 checks of six control outputs | `make sim-reset`, release run |
| hand-off views read back | no error | GDS, LEF, Liberty, netlist, SPEF and SDC clean; no shape in the notch | `make check-handoff`, release run |

The least slack of the design is a request lane against the falling edge
of `tx_fclk` at the slow corner (release run, 733913c):

```
3.1293 ^ tx_launch_leaf/X (clkbuf_8)
3.9253 v u_req_tx.launch.lane[4].flop/Q (sdfrtp_1)
4.1758 v u_req_tx.launch.lane[4].port/X (clkbuf_2)        data arrival
3.8636 v tx_fclk (out), through fclk_gate, fclk_delay, fclk_trim, fclk_port
-0.3500 uncertainty   +0.2980 reconvergence credit   +0.4000 output delay
0.0358  slack (MET)
```

## What is closed and what is open

The block is **signed off**. A clean clone of commit 733913c was rebuilt from
its committed files and `signoff run signoff/rrs.toml --release` gave
SIGNOFF PASS with `signoff/pending` empty, and every project check passed
(`make signoff-checks`). The figures of `runs/signoff.csv` were recorded by
the whole run of commit cfcd6a2 (SIGNOFF PASS, 28 checks), whose layout
differs from the release only by the metal fill in the notch. Excerpts of
both reports are in [runs/08-release.rst](runs/08-release.rst).

Closed since the last landing:

- Request lanes: `tx_fclk` is now `core_clk` inverted by a gate on the lane
  flops' leaf buffer with a delay stage in place of their clock-to-Q, and
  every lane and `tx_fclk` leave through one port buffer cell, so the window
  is met at every corner ([runs/07-request-launch.rst](runs/07-request-launch.rst)).
  The baseline sign-off of 989612a had failed it by 0.65 ns
  ([runs/06-baseline-signoff.rst](runs/06-baseline-signoff.rst)).
- Port buffers, rx_fclk port skew and the typical clock slew: closed.
- core_clk insertion: 3.230 ns with leaf clusters of up to 200 um, 0.27 ns
  inside the limit, the same figure on the trial build, on cfcd6a2 and on
  the release.
- Ring handshake (design review F6): each side follows the other side's
  clear through a four-phase handshake, so no access repeats whatever the
  reset length; the ring unit testbench covers it.
- Every surviving mutant but one has a test (all 100 %, control 95 %,
  [runs/05-mutants.rst](runs/05-mutants.rst)).
- Metal fill is kept out of the notch, and the hand-off Liberty views carry
  the routed wires.
- Lane report, pin table, integration notes and the read-back of every
  hand-off view.

Open, and listed in the review table or the run records:

- core_clk skew keeps 0.12 ns of margin against 0.6 ns, short of the
  0.25 ns aimed at. OCV of 5 % on the 2.2 ns of tree below the common tap
  takes about 0.2 ns of the measured figure. Cluster size, cluster span and
  the tree builder's skew bound were tried and did not lower it.
- The request lanes keep 0.036 ns of setup slack at the slow corner, so the
  chip has almost no load mismatch to spend between a lane and `tx_fclk`
  (integration notes).
- A core reset can cut the last high phase of `tx_fclk` short (L1), the
  release of the gate's reset input is not timed by any check (L3), and the
  request window needs `core_clk` within 0.15 ns of a 50 % duty cycle at its
  pin (L2). The interface states the first and the last.
- Mutant 91 survives: it acts only on dispatch pulses in consecutive
  cycles, which the specified `rx_fclk` cannot produce.
- Review rows F14 and F18 have no covering test.
- The testbench's ten runs took 33.7 s in the release run but up to 50 s on
  a loaded machine, against the 40 s that `design.json` gives them.
- The routed design has 55,880 placed cells against the plan's 37,000 at
  48 links; the specification gives the cells by unit and where the estimate
  went wrong.
- Timing of the hand-off views (their own extraction) reads one bank path
  0.055 ns short at the slow corner, where the sign-off meets it.

## Release 1.0

Release 1.0 is commit 733913c. Its clean rebuild (`make signoff
SIGNOFF_FLAGS=--release`) produced the GDS, the hand-off views
(`make handoff`: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF per
corner, SDC per mode), the lane report and every figure above. The pin order
of both lane groups is `flow/pin_order.cfg`; the [pin table](doc/pins.rst)
and the [lane report](doc/lane_report.rst) are generated from the release
database, and the [integration notes](doc/integration.rst) give the chip
team the outline, supplies, clocks, resets, constraints and scan chains.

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
| `make handoff` | GDS, LEF with the L outline, Liberty per corner, netlist, SPEF and SDC per mode in `build/views/` |
| `make signoff` | rebuilds every stage, runs the whole sign-off (`SIGNOFF_FLAGS` adds `--record` or `--release`) and the project's own checks |
| `make signoff-checks` | the own checks alone: clock tree, rx spread, lane report, clock slew, utilization, reset and scan simulations, hand-off read-back |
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

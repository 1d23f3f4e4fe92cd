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

*Routed layout, drawn by `make doc-picture` from the routed database of
the final sign-off run (commit 212d16f). The hatched notch at the northeast corner is kept free for
the link transceiver.*

## Targets and results

Figures come from the run named in each row. SRAM timing rests on the
kit's typical-only SRAM views with a 10 % derate, so every figure that
includes an SRAM path is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | SIGNOFF FAIL (26 checks pass; slack, clocks and electrical fail), OPEN against `signoff/pending`; 9 items open in 3 checks (request-lane window, request-port buffers, rx port skew and typical clock slew) | final sign-off, 212d16f |
| sustained throughput, every link at readout 6 | 6 cycles per accept | 6.00 | testbench `workload`, CI at 212d16f |
| accept-to-first-request latency, accepts not held | 6 cycles | 4 | testbench `workload`, CI at 212d16f |
| core_clk skew over every sink, SRAM clock pins included, slow corner with OCV | 0.6 ns | 0.463 ns | `make check-clock-tree`, 212d16f |
| core_clk insertion delay, same sinks | 3.5 ns | 3.169 ns | `make check-clock-tree`, 212d16f |
| rx_fclk spread across the 26 capture flops | 0.3 ns | 0.204 ns | `make check-rx-spread`, 212d16f |
| busy-return lanes, pin-to-flop data delay less clock insertion, slow and fast | within 0.3 ns | -0.129 to +0.081 ns (slow), -0.061 to +0.002 ns (fast) | `make check-lanes`, 212d16f |
| request lanes, switching time less half a period before tx_fclk rises, slow and fast | within 0.4 ns | -0.208 to +0.252 ns (slow), -0.044 to +0.101 ns (fast) | `make check-lanes`, 212d16f |
| request lanes at sign-off, with 0.35 ns setup uncertainty and OCV | slack 0 | setup -0.500 ns, hold -0.327 ns (slow corner) | final sign-off, 212d16f |
| placed slack at the trial netlist, slow corner, scan and OCV in | -0.62 ns or better | +0.209 ns | trial placement, fd1208e |
| routed setup slack of core_clk paths, slow corner | 0 | met (worst lane-free path +1.3 ns at 7881e1d) | first whole sign-off |
| static IR drop per rail, 3 mW per SRAM | 3 % | 0.037 % (estimate, typical SRAM views) | final sign-off, 212d16f |
| utilization over the L at the start | 46 % | 46.5 % at the start, 48.2 % routed | `make check-utilization`, 212d16f |
| mutants caught, all and control | 85 % and 70 % | 86.7 % and 85 % | CI at 212d16f |
| coverage of lines and branches | 90 % | 98.7 % and 97.7 % | CI at 212d16f |
| scan shift through every chain | all 10 chains | 10 chains, 9,930 flops, 0 wrong and 0 unknown bits | `make sim-scan`, 212d16f |
| no control output unknown after reset (four-state simulation) | none | 0 unknown in 299 checks of six control outputs | `make sim-reset`, 212d16f |

## What is closed and what is open

Every figure above comes from commit 212d16f unless its row names another.
The project's own checks (`make signoff-checks`) all passed on that run.

The design is **not signed off**. The final sign-off run (commit 212d16f,
`signoff run signoff/rrs.toml --record`) gave SIGNOFF FAIL (26 checks pass; slack, clocks and electrical fail), OPEN against `signoff/pending`: every check passes
but `slack`, `clocks` and `electrical`, and their items stand in
`signoff/pending` with their figures, so the same run is OPEN against that
list. Excerpts of the report are in [runs/04-final-signoff.rst](runs/04-final-signoff.rst).

Closed:

- RTL of every unit at full size with 40 links (`LINKS` chosen from the first
  synthesis count, see [runs/01-first-synthesis.rst](runs/01-first-synthesis.rst)),
  the reference model, the specification, the interface and the review table.
- Testbench: ten runs passing in Verilator and in the simulator; gate-level
  runs on the synthesized and final netlists (20 of 20); coverage and mutants
  above their bars; unit testbenches of four units.
- Layout: routed GDS with 0 router violations, 0 DRC markers and a clean LVS,
  antennas, grid, IR drop, power, equivalence and the RTL comparison all pass;
  hand-off views are built by `make handoff`.
- Core timing: every core_clk, rx_fclk and ring_clk path meets setup and hold at
  all three corners after extraction.

Open (each listed in `signoff/pending`):

- Request-lane window: the lanes miss the sign-off's window against the falling
  edge of `tx_fclk` by up to 0.50 ns (setup) and 0.33 ns (hold) at the slow
  corner. Measured without uncertainty, the lanes sit within the
  specification's 0.4 ns at both corners (-0.208 to +0.252 ns (slow), -0.044 to +0.101 ns (fast)). The specification's
  0.35 ns setup uncertainty, applied between `tx_fclk` and the core_clk flops
  that launch both it and the lanes, leaves a window of -0.35 to +0.05 ns;
  we list this as open and question that limit for a clock forwarded from the
  same source.
- Port buffers: the 13 request lanes are driven by their launch XOR cells.
- rx_fclk port skew: the 26 capture flops are clocked 1.27 ns ahead of the
  rx_fclk registers' mean arrival (limit 0.5 ns). A fence with a buffer stage
  on the clock and every lane landed after the run (commits 74bcd2c and later,
  up to af04d25) and is not signed off.
- Clock slew at the typical corner: 170.7 ps against 150 ps on 1,905 clock pins.

Commits after the final run (3700216 to af04d25) add a matched buffer at every
request port, lower the tree's slew aim and rework the rx fence. A partial
sign-off (`--only slack,electrical,clocks,routing,antenna,placement`) of a
rebuild from the working tree after af04d25, which held uncommitted files of
the time, passed electrical, clocks, routing, antenna and placement; the
request lanes still failed slack (setup -0.646 ns at ss, -0.328 ns at tt,
-0.192 ns at ff; hold -0.439 ns at ss, -0.052 ns at tt). That rebuild is not
a sign-off of any commit, so `signoff/pending` keeps the rows of the final run.
Its own checks passed with core_clk insertion 3.369 ns, only 0.13 ns inside
the limit.

Known weaknesses, also listed in the review table:

- The ring handshake relies on resets of at least 200 ns with every clock
  running; below about 165 ns a core-side repeat of the last access is
  possible (design review F6).
- Three control mutants and four others survive (reconciliation lanes,
  dispatch scheduling and a ring-reset corner); the testbench's runs take
  about 40 s together in Verilator, at the edge of the budget.
- The routed design has 55,608 placed cells against the plan's 37,000 (the
  banks' reconciliation logic), so the die is larger than the plan's box.


## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off's lock, design and testbench checks, the model's
self-test, the unit testbenches, the flow through global and detailed
placement with its floorplan and flow checks, equivalence of the placed
netlist with the RTL, and the early sign-off on the placed design.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | synthesis and the layout through detailed placement |
| `make cts`, `route`, `final` | clock trees, routing with the ECO stage, the final database and GDS |
| `make handoff` | GDS, LEF with the L outline, Liberty per corner, netlist, SPEF and SDC per mode in `build/views/` |
| `make signoff` | rebuilds every stage, runs the whole sign-off and the project's own checks |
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
- [Design review](doc/design_review.rst): the faults found in the plan, with their fixes and covering runs.
- [Runs](runs/runs.rst): the table of runs and a record of each run that decided something.

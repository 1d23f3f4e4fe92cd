# Florissant-RRS

Florissant-RRS is the readout request scheduler of a trigger interface chip.
It takes trigger accepts, keeps a model of the derandomizer of each
front-end link, holds an accept that would overfill an enabled link (and
raises `throttle`), and sends every other accept as a readout request to
all enabled links. Busy and done flags returned by the links correct the
model. The block is one flat sky130hd level, `rrs`, at 80.16 MHz
(12.475 ns), an L-shaped outline with a notch for the link transceiver,
and 40 modeled links in five occupancy banks, with seven SRAMs in all.
Release 1.2 gates the clocks of the SRAM ports and of the idle register
groups, which takes the block's power on the workload from 85.36 to
62.04 mW.

![Routed layout](doc/rrs_layout.png)

*Routed layout of release 1.2 (commit 795cf2c), drawn by `make doc-picture`
from the database of its sign-off run. The notch at the northeast corner is
kept free for the link transceiver.*

## Targets and results

Every figure comes from the clean rebuild and sign-off of commit 795cf2c
(`make signoff SIGNOFF_FLAGS=--release`, run record
[runs/17-release-1.2.rst](runs/17-release-1.2.rst)), unless its row names
another run. SRAM timing rests on the kit's typical-only SRAM views with a
10 % derate, and SRAM power on their typical Liberty with 3 mW added per
macro, so every figure that includes an SRAM is an estimate.

| target | limit | measured | release 1.1 |
|---|---|---|---|
| sign-off in both modes at the slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed, `signoff/pending` empty | SIGNOFF PASS, 30 checks |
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
| mutants caught, all and control | 85 % and 70 % | 96.7 % and 95 % (one survivor each, listed below) | 100 % and 95 % |
| coverage of lines and branches | 90 % | 98.7 % (708 of 717) and 98.0 % | 98.8 % and 97.7 % |
| scan shift through every chain | all 10 chains | 10 chains, 9,924 flops, 0 wrong and 0 unknown bits | 10 chains, 9,924 flops |
| no control output unknown after reset (four-state simulation) | none | 0 unknown in 299 checks of six control outputs | 0 of 299 |
| `tx_fclk` high phases after 33 core reset releases and at 33 assertions, timed netlist, ss and ff | within 0.05 ns of half a period, none cut | steady 6.263 ns (ss) and 6.222 ns (ff), every release and assertion passing | 6.259, 6.222 ns |
| timing violations in the timed release simulation, ss and ff | none outside a listed class, check and cell role | 2, 528 and 12 at ss, 0, 154 and 4 at ff (before the first release, within two periods of an assertion, at synchronizer flops), none outside | 4, 65, 13 and 0, 33, 4, then not classified |
| hand-off views read back and timed at every corner and mode | no error, no negative slack, same slack as sign-off | all pass; slacks equal the sign-off's but the hold into the queue's port register at ff and in shift at tt (5 and 7 ps less) | all pass |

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

The block is **signed off** as release 1.2. A clean clone of commit 795cf2c
was rebuilt from its committed files and `signoff run signoff/rrs.toml
--release` gave SIGNOFF PASS with `signoff/pending` empty, and every project
check passed (`make signoff-checks`). The figures of `runs/signoff.csv` were
recorded by the whole run of commit 11a1fb7 from a clean clone, whose layout
the release rebuilt unchanged. One aim of the release is not met: the clock
network's power (below). Excerpts of the reports are in
[runs/17-release-1.2.rst](runs/17-release-1.2.rst).

Closed in release 1.2:

- Power on the workload fell from 85.36 to 62.04 mW. Each SRAM wrapper
  clocks each port through a gate enabled when the port is selected, and
  port 1's gate also in the cycle after each read, which closes the row that
  the kit's macros keep open while their clock is low (review G1). The ring
  node stages, the bank links' state and reconciliation registers, the read
  pipelines, the queue entries, the history log and the ring launch and
  reply are gated by the conditions under which they load
  (*Florissant-RRS specification*, Power and clock gating). The power table
  of release 1.1 that set the plan is in
  [runs/16-power-recovery.rst](runs/16-power-recovery.rst); `make
  power-table` writes it for any sign-off run.
- The `core_clk` tree holds release 1.1's aims with most registers behind
  gates: every gate drives at most eight registers itself, the SRAM port
  gates sit at their pins, and the launch branch's delay and trim are set
  once the tree stands, since the tree builder's result moved by up to 0.3 ns
  with any change of the cells around it.
- `make check-clock-tree` takes its sinks from the netlist (every register,
  latch and SRAM clock pin), traces each back through buffers, inverters and
  gates, fails on one that reaches no clock port, and times a pin behind
  odd inversions from the falling edge. It fails on a copy of the release
  1.1 database with a leaf input cut, where the former check passed.
- The timed release simulation excuses a timing violation only by its
  class, check and cell role, each with a reason, and fails on any other
  (the classes and their cells are in the run record).

Open, and listed in the review table or the run records:

- The clock network takes 15.93 mW against release 1.1's 12.83 mW. Direct
  drive by the gates, which the tree needs to stay within 3.30 ns, takes a
  gate for every eight registers to keep the pin slew under 150 ps, and each
  of the 1,875 gates is clocked every cycle. A clkbuf_16 behind each gate
  would serve 25 registers but took insertion over the specification's
  3.5 ns on every layout tried (review G8).
- Mutants and coverage: one mutant of the new gates survives (a link's state
  gate with its reset term inverted, which shows only in a simulation that
  starts in reset without a falling reset edge), and the history's collision
  bypass, now clocked only on a collision, is a line that no run reaches, so
  line coverage reads 98.7 % against 98.8 %. The testbench is locked.
- A core reset assertion opens every SRAM port gate asynchronously; one
  caught in its latch's window can give a macro a runt clock pulse (review
  G9), as the `tx_fclk` gate can cut its last pulse (M6). Neither is
  covered, since the simulator models no metastability.
- The kit's SRAM macros hold a row open while their clock is low. The
  closing pulse of port 1 rests on the kit's netlist and a transistor-level
  case of the review, not on a run of the project; the testbench's models do
  not model the word line (review G1, G5).
- The duty correction rests on the trim cells taking back what the trunk,
  the tap buffer and the branch head add to the rising edge (review M2), and
  the lane bits at the last rising edge before a reset are not defined (M7).
- The timed release simulation takes one delay per arc and no OCV.
- Review row F14 is covered only in part and F18 not at all; mutant 91 of the
  control draw survives as before.
- The routed design has 56,796 placed cells against the plan's 37,000 at 48
  links; the specification gives the cells by unit, as counted on the final
  sign-off run of 212d16f, and where the estimate went wrong.

## Release 1.2

Release 1.2 is commit 795cf2c. Its clean rebuild (`make signoff
SIGNOFF_FLAGS=--release`) produced the GDS, the hand-off views
(`make handoff`: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF per
corner, SDC per mode), the lane report and every figure above. The pin order
of both lane groups is `flow/pin_order.cfg`; the [pin table](doc/pins.rst)
and the [lane report](doc/lane_report.rst) are generated from the release
database, and the [integration notes](doc/integration.rst) give the chip
team the outline, supplies, clocks, resets, constraints, scan chains, power
and the `core_clk` duty and lane-to-clock mismatch budgets. Release 1.1 was
commit 9f33591 ([runs/15-release-1.1.rst](runs/15-release-1.1.rst)), release
1.0.1 commit 5d77a57 ([runs/12-release-1.0.1.rst](runs/12-release-1.0.1.rst)),
and release 1.0 commit 733913c ([runs/08-release.rst](runs/08-release.rst)).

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
| `make power-table` | power by part, unit, SRAM port and register group from a sign-off run's power and activity (`POWER_DIR`) |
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

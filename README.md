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
{{PICTURE_RUN}}. The hatched notch at the northeast corner is kept free for
the link transceiver.*

## Targets and results

Figures come from the run named in each row. SRAM timing rests on the
kit's typical-only SRAM views with a 10 % derate, so every figure that
includes an SRAM path is an estimate.

{{TARGET_TABLE}}

## What is closed and what is open

{{STATUS}}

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

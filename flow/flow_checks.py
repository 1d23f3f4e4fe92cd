#!/usr/bin/env python3
import pathlib
import re
import sys

# Holds the placed design to the flow's own bars: every endpoint constrained, every constraint
# matching something, every SRAM legal and every supply pin and net connected.
netlist, checks_file, report_log, *flow_logs = sys.argv[1:]
faults = []

values = {}
for line in pathlib.Path(checks_file).read_text().splitlines():
    key, _, rest = line.partition(" ")
    if key in ("illegal_macro", "unconnected_supply"):
        faults.append(line)
    else:
        values[key] = rest
for key in ("placement_violations", "macros", "illegal_macros", "unconnected_supply_pins"):
    if key not in values:
        faults.append(f"{checks_file}: no {key} line")
srams = len(re.findall(r"^\s*sky130_sram_\w+\s", pathlib.Path(netlist).read_text(), re.M))
if values.get("macros") != str(srams):
    faults.append(f"expected the netlist's {srams} SRAMs, found {values.get('macros')}")
for key in ("placement_violations", "illegal_macros", "unconnected_supply_pins"):
    if values.get(key, "0") != "0":
        faults.append(f"{key} {values[key]}")

report = pathlib.Path(report_log).read_text()
setup = re.search(r"== check_setup\n(.*?)== end check_setup", report, re.S)
grid = re.search(r"== check_power_grid\n(.*?)== end check_power_grid", report, re.S)
if not setup or not grid:
    faults.append(f"{report_log}: check_setup or check_power_grid section missing")
else:
    # A port that carries a generated clock is that clock's source, not a data endpoint, though
    # the router's check_setup lists it as an output without a delay. Every other line counts.
    clock_ports = set()
    for sdc in pathlib.Path("constraints").glob("*.sdc"):
        text = sdc.read_text().replace("\\\n", " ")
        for command in re.findall(r"^\s*create_generated_clock\b.*$", text, re.M):
            target = re.search(r"\[get_ports\s+\{?([\w\[\]]+)\}?\]\s*$", command)
            if target:
                clock_ports.add(target.group(1))
    blocks = re.findall(r"^(\S.*)\n((?:[ \t]+\S.*\n?)*)", setup.group(1), re.M)
    for heading, names in blocks:
        listed = names.split()
        if listed and set(listed) <= clock_ports:
            continue
        faults += [f"check_setup: {heading}"] + [f"check_setup:   {name}" for name in listed]
    for net in ("VDD", "VSS"):
        if f"All shapes on net {net} are connected" not in grid.group(1):
            faults.append(f"supply net {net} is not one connected grid")

unmatched = re.compile(r"(STA-0349|STA-0351|STA-0363|STA-0366|STA-0471)\]|not found|does nothing")
for log in [report_log] + flow_logs:
    for line in pathlib.Path(log).read_text().splitlines():
        if unmatched.search(line):
            faults.append(f"{pathlib.Path(log).name}: {line.strip()}")

for fault in faults:
    print(f"flow check: {fault}")
print(f"flow checks: {len(faults)} faults")
sys.exit(1 if faults else 0)

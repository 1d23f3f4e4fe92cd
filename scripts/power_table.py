#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import json
import os
import re
import sys
import tomllib

PARTS = ["macro", "sequential", "clock", "combinational"]
FIGURES = {"total": "power_mw", "macro": "macro_power_mw", "sequential": "sequential_power_mw",
           "clock": "clock_power_mw", "combinational": "combinational_power_mw"}
REPAIR_CELLS = re.compile(r"^(rebuffer|load_slew|hold|max_cap|input|output|split|wire|antbuf|antload)\d+$")
RESET_UNITS = re.compile(r"^u_(core|rx|ring)_reset$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOKENS = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},.;:=])|(\S)")
MATCH_PERCENT = 1.0


class Fault(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Fault(f"missing file {path}")
    return path


# SIGN-OFF REPORT AND CONFIGURATION

def read_report(path):
    with open(need(path)) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    missing = [key for key in list(FIGURES.values()) + ["workload_ns"] if key not in figures]
    if missing:
        raise Fault(f"{path}: no figure {', '.join(missing)}")
    return report


def macro_adders(config):
    """Power that the sign-off configuration adds to each instance of a macro, in W."""
    adders = {}
    pending = [config]
    while pending:
        path = pending.pop()
        with open(need(path), "rb") as handle:
            data = tomllib.load(handle)
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else include
        for cell, milliwatts in data.get("power", {}).get("macro_mw", {}).items():
            adders[cell] = float(milliwatts) * 1e-3
    return adders


# LIBERTY

def read_liberty(path, cells):
    """Pin directions, clock pins, register and clock gate flags, and clock-pin energies per cell."""
    stack = []
    cell = None
    units = {"voltage": None, "capacitance": None}
    in_comment = False
    with open(need(path)) as handle:
        for line in handle:
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            line = re.sub(r"/\*.*?\*/", "", line)
            if "/*" in line:
                line, in_comment = line.split("/*", 1)[0], True

            header = re.match(r"\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{", line)
            if header:
                group, argument = header.group(1), header.group(2).strip().strip('"')
                stack.append((group, argument))
                if group == "cell":
                    cell = cells.setdefault(argument, {"pins": {}, "clock_pins": set(), "register": False,
                                                       "clock_gate": False, "gate_clock_pin": None,
                                                       "energy": collections.defaultdict(list), "units": units})
                elif group in ("ff", "latch") and len(stack) >= 2 and stack[-2][0] == "cell":
                    cell["register"] = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if line.strip().startswith("}"):
                if stack:
                    stack.pop()
                continue

            groups = [group for group, _ in stack]
            attribute = re.match(r'\s*([A-Za-z_]\w*)\s*:\s*"?([^";]*?)"?\s*;', line)
            complex_attribute = re.match(r"\s*([A-Za-z_]\w*)\s*\((.*)\)\s*;", line)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "voltage_unit" and groups == ["library"]:
                    units["voltage"] = value
                elif key == "clock_gating_integrated_cell" and groups[-1:] == ["cell"]:
                    cell["clock_gate"] = True
                elif groups[-1:] in (["pin"], ["bus"]) and "cell" in groups:
                    pin = stack[-1][1]
                    if groups[-1] == "pin" and groups[-2:-1] == ["bus"]:
                        pin = stack[-2][1]
                    if key == "direction":
                        cell["pins"][pin] = value
                    elif key == "clock" and value == "true":
                        cell["clock_pins"].add(pin)
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell["gate_clock_pin"] = pin
            elif complex_attribute:
                key, value = complex_attribute.group(1), complex_attribute.group(2)
                if key == "capacitive_load_unit" and groups == ["library"]:
                    units["capacitance"] = value.replace('"', "").replace(" ", "")
                elif key == "values" and groups[-3:-1] == ["pin", "internal_power"] and \
                        groups[-1] in ("rise_power", "fall_power"):
                    pin = stack[-3][1]
                    numbers = re.findall(r"[-+0-9.eE]+", value)
                    if len(numbers) == 1:
                        cell["energy"][pin].append(float(numbers[0]))
                    else:
                        cell["energy"][pin].append(None)
    if stack:
        raise Fault(f"{path}: groups left open at the end")


def energy_unit(units):
    """Joules per unit of internal energy, from the library's voltage and capacitance units."""
    volts = {"1V": 1.0, "1mV": 1e-3}.get(units["voltage"])
    farads = {"1,pF": 1e-12, "1,ff": 1e-15, "1,fF": 1e-15, "1,nF": 1e-9}.get(units["capacitance"])
    if volts is None or farads is None:
        return None
    return volts * farads


# NETLIST

def read_netlist(path):
    """Instances with their pin connections, and the module's ports with their directions."""
    with open(need(path)) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = []
    for escaped, name, number, mark, other in TOKENS.findall(text):
        if other:
            raise Fault(f"{path}: unexpected character {other!r}")
        if escaped or name:
            tokens.append(("name", escaped or name))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("mark", mark))
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("end", "")

    def take(text=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (text is not None and token[1] != text):
            raise Fault(f"{path}: expected {text or 'a token'} near token {position}, found {token[1]!r}")
        position += 1
        return token

    def bits(base):
        if peek()[1] != "[":
            return [base]
        take("[")
        high = int(take()[1])
        low = high
        if peek()[1] == ":":
            take(":")
            low = int(take()[1])
        take("]")
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            nets = expression()
            while peek()[1] == ",":
                take(",")
                nets += expression()
            take("}")
            return nets
        if kind == "name":
            take()
            return bits(value)
        if kind == "number":
            take()
            return ["<constant>"]
        return []

    instances = {}
    ports = {}
    aliases = {}
    take("module")
    top = take()[1]
    while take()[1] != ";":
        pass
    while peek()[1] != "endmodule":
        keyword = take()[1]
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                width = (high, low)
            while True:
                name = take()[1]
                if keyword != "wire":
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for index in range(width[0], width[1] + step, step):
                            ports[f"{name}[{index}]"] = keyword
                    else:
                        ports[name] = keyword
                if take()[1] == ";":
                    break
        elif keyword == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Fault(f"{path}: assign of unequal widths near token {position}")
            aliases.update(zip(left, right))
        else:
            name = take()[1]
            pins = {}
            take("(")
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = expression()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            instances[name] = (keyword, pins)

    def canonical(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            pins[pin] = [canonical(net) for net in nets]
    ports = {canonical(port): direction for port, direction in ports.items()}
    return top, instances, ports


# ACTIVITY AND POWER

def read_activity(path):
    """Toggle rate (transitions per second) and duty of every pin, by plain pin name."""
    activity = {}
    trailer = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue

            # The figures are followed by the loop that applies them, which marks a whole file.
            if not line.startswith('set "::so::activity('):
                if not activity:
                    raise Fault(f"{path}:{number}: unreadable line: {line[:120]}")
                trailer.append(line)
                continue
            match = ACTIVITY_LINE.match(line)
            if not match or trailer:
                raise Fault(f"{path}:{number}: unreadable line: {line[:120]}")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Fault(f"{path}:{number}: unreadable figures: {line[:120]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not any("::so::activity($name)" in line for line in trailer):
        raise Fault(f"{path}: cut short, no activity or no loop that applies it")
    return activity


def read_instances(path):
    power = {}
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise Fault(f"{path}: header {header}, expected {expected}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != 6:
                raise Fault(f"{path}:{number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Fault(f"{path}:{number}: unreadable figures")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise Fault(f"{path}:{number}: parts do not add up to the total")
            power[fields[0]] = {"cell": fields[1], "internal": internal, "total": total}
    if not power:
        raise Fault(f"{path}: no instances")
    return power


# CLOCK NETWORK

def trace_clocks(instances, ports, cells, clock_ports):
    """Roots and gating of every clock net, walked forward from the clock ports."""
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = cells[cell]["pins"]
        for pin, nets in pins.items():
            if directions.get(pin) == "input":
                for net in nets:
                    sinks[net].append((name, pin))

    reached = {}
    pending = []
    for port in clock_ports:
        if ports.get(port) != "input":
            raise Fault(f"clock port {port} is not an input of the netlist")
        reached[port] = (port, False)
        pending.append(port)
    network = set()
    while pending:
        net = pending.pop()
        root, gated = reached[net]
        for name, pin in sinks[net]:
            cell, pins = instances[name]
            library = cells[cell]
            if library["clock_gate"]:
                if pin != library["gate_clock_pin"]:
                    continue
                onward = True
            elif library["register"] or library["macro"]:
                continue
            else:
                onward = gated
            network.add(name)
            for output, nets in pins.items():
                if library["pins"].get(output) != "output":
                    continue
                for next_net in nets:
                    if next_net in reached:
                        if reached[next_net][0] != root:
                            raise Fault(f"net {next_net} carries both {reached[next_net][0]} and {root}")
                        continue
                    reached[next_net] = (root, onward)
                    pending.append(next_net)
    return reached, network


def clock_of(name, instances, cells, reached):
    """Clock port and gating of each clock pin of an instance."""
    cell, pins = instances[name]
    found = []
    for pin in sorted(cells[cell]["clock_pins"]):
        nets = pins.get(pin, [])
        if len(nets) != 1 or nets[0] not in reached:
            raise Fault(f"{name}: clock pin {pin} is not reached from a clock port")
        found.append((pin,) + reached[nets[0]])
    if not found:
        raise Fault(f"{name}: cell {cell} has no clock pin in the Liberty")
    return found


# TABLES

def table(headers, rows, align=None):
    """A reStructuredText simple table."""
    align = align or ["<"] + [">"] * (len(headers) - 1)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in cells)) if cells else len(headers[index])
              for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:{side}{width}}" for header, side, width in zip(headers, align, widths)),
             rule]
    for row in cells:
        lines.append("  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def group_of(name, fold):
    stem = re.sub(r"\$_\w+$", "", name)
    stem = re.sub(r"\[\d+\]$", "", stem)
    return re.sub(r"\[\d+\]", "[*]", stem) if fold else stem


def unit_of(name, part):
    if "." in name:
        prefix = name.split(".", 1)[0]
        return "reset synchronizers" if RESET_UNITS.match(prefix) else prefix
    if part == "clock":
        return "clock tree and hand-built clock cells"
    if REPAIR_CELLS.match(name):
        return "repair buffers"
    if name.startswith("ANTENNA"):
        return "antenna diodes"
    return "unnamed logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of the design")
    parser.add_argument("--netlist", help="final netlist (default: layout/final.v of the folder)")
    parser.add_argument("--liberty", nargs="+", help="Liberty of the standard cells, then of the macros "
                        "(default: the kit's typical views)")
    parser.add_argument("--config", default="signoff/rrs.toml", help="sign-off configuration, for macro_mw")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "rx_fclk", "ring_clk"])
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--run", default="", help="name of the run, for the first paragraph")
    parser.add_argument("--threshold-mw", type=float, default=0.05, help="least power of a listed group")
    parser.add_argument("--no-fold", action="store_true", help="one group per bank, link and lane")
    arguments = parser.parse_args()

    folder = arguments.folder
    report = read_report(os.path.join(folder, "report.json"))
    figures = {part: float(report["figures"][key]) * 1e-3 for part, key in FIGURES.items()}
    power = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    adders = macro_adders(arguments.config)

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    libraries = arguments.liberty or [os.path.join(kit, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")] \
        + sorted(glob.glob(os.path.join(kit, "sky130_sram_macros", "lib", "sky130_sram_*_TT_1p8V_25C.lib")))
    cells = {}
    for index, path in enumerate(libraries):
        before = set(cells)
        read_liberty(path, cells)
        for name in set(cells) - before:
            cells[name]["macro"] = index > 0

    top, instances, ports = read_netlist(arguments.netlist or os.path.join(folder, "layout", "final.v"))
    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if unknown:
        raise Fault(f"cells without Liberty: {', '.join(unknown[:5])}")
    reached, network = trace_clocks(instances, ports, cells, arguments.clocks)

    core = activity.get(arguments.core_clock)
    if not core or core[0] <= 0:
        raise Fault(f"no activity on the clock port {arguments.core_clock}")
    frequency = core[0] / 2

    # PARTS
    part_of = {}
    physical = 0
    for name, entry in power.items():
        if name in instances:
            library = cells[instances[name][0]]
            if library["macro"]:
                part_of[name] = "macro"
            elif name in network:
                part_of[name] = "clock"
            elif library["register"]:
                part_of[name] = "sequential"
            else:
                part_of[name] = "combinational"
        elif entry["total"] == 0.0:
            physical += 1
        else:
            raise Fault(f"{name} ({entry['cell']}) is in the power report but cannot be classified")
    missing = sorted(set(instances) - set(power))
    if missing:
        raise Fault(f"{len(missing)} instances of the netlist have no power, {missing[0]} first")

    sums = collections.Counter()
    for name, part in part_of.items():
        sums[part] += power[name]["total"]
    added = sum(adders.get(power[name]["cell"], 0.0) for name, part in part_of.items() if part == "macro")
    sums["macro"] += added
    sums["total"] = sum(sums[part] for part in PARTS)

    lines = []
    out = lines.append
    title = f"Power of {top} by part, unit, SRAM port and register group"
    out(title)
    out("=" * len(title))
    out("")
    run = f" of {arguments.run}" if arguments.run else ""
    out(f"These tables were written by scripts/power_table.py from the sign-off output{run} in {folder} "
        f"(verdict {report.get('verdict', 'unknown')}). The power is the sign-off's, at the typical corner "
        f"with the activity of the locked workload over {float(report['figures']['workload_ns']):,.0f} ns. "
        f"The core clock ran at {frequency / 1e6:.2f} MHz in that workload. SRAM figures rest on the "
        f"typical-only SRAM models and are estimates. The sign-off notes on its power figures:")
    out("")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    if not notes:
        raise Fault("the report has no notes on its power check")
    for note in notes:
        out(f"- {note}")
    out("")

    out("Power by part")
    out("-------------")
    out("")
    out("We classify every instance of the power report by the final netlist. Macros are the SRAM "
        "instances, with the power that the sign-off configuration adds to each macro "
        f"({', '.join(f'{value * 1e3:.1f} mW per {cell}' for cell, value in sorted(adders.items())) or 'none'}). "
        "Clock cells are those that a clock reaches from a clock port through buffers, inverters and the "
        "clock input of a clock gate, the clock gates included. Sequential cells are the other flops and "
        f"latches, and every other cell is combinational. The {physical:,} instances of the power report "
        "that the netlist does not hold (taps and fill) have no power and are left out.")
    out("")
    rows = [[part, milliwatts(figures[part])] for part in ["total"] + PARTS]
    out(table(["part", "sign-off (mW)"], rows))
    out("")
    out("The parts are the sign-off's own figures. The unit table below splits the instances by the rule "
        "above, which the sign-off's figures are not checked against.")
    out("")

    # UNITS
    out("Power by unit")
    out("-------------")
    out("")
    out("A cell belongs to the unit named by the first part of its instance name. Synthesis is flat, so only "
        "registers, clock gates, SRAMs and instantiated cells keep that name, and the logic of every unit "
        "stands in the rows of unnamed logic and repair buffers. The clock tree row holds the clock cells "
        "without a unit name.")
    out("")
    columns = ["macro", "sequential", "clock gates", "clock buffers", "logic"]
    units = collections.defaultdict(collections.Counter)
    for name, part in part_of.items():
        library = cells[power[name]["cell"]]
        watts = power[name]["total"]
        if part == "macro":
            column = "macro"
            watts += adders.get(power[name]["cell"], 0.0)
        elif part == "clock":
            column = "clock gates" if library["clock_gate"] else "clock buffers"
        elif part == "sequential":
            column = "sequential"
        else:
            column = "logic"
        units[unit_of(name, part)][column] += watts
    rows = []
    for unit in sorted(units, key=lambda unit: (-sum(units[unit].values()), unit)):
        total = sum(units[unit].values())
        rows.append([unit] + [milliwatts(units[unit][column]) for column in columns] +
                    [milliwatts(total), f"{100 * total / sums['total']:.1f}"])
    rows.append(["total"] + [milliwatts(sum(units[unit][column] for unit in units)) for column in columns] +
                [milliwatts(sums["total"]), "100.0"])
    out(table(["unit"] + [f"{column} (mW)" for column in columns] + ["total (mW)", "share (%)"], rows))
    out("")

    # SRAM PORTS
    out("SRAM ports")
    out("----------")
    out("")
    out("A port is selected in a cycle in which its chip select is low, so the selection rate is one less "
        "the duty of its chip select. Clock pulses are counted per core cycle. The clock pin's internal "
        "power is the Liberty's energy per clock edge times the pin's toggle rate, and it is shown where "
        "the Liberty gives one energy whatever the chip select and the port powers add up to the macro's "
        "internal power within 1 %. The macro column holds the Liberty power of the instance without the "
        "configuration's addition.")
    out("")
    rows = []
    for name in sorted(name for name in instances if cells[instances[name][0]]["macro"]):
        cell = cells[instances[name][0]]
        unit = energy_unit(cell["units"])
        port_power = {}
        for pin in sorted(cell["clock_pins"]):
            energies = cell["energy"].get(pin, [])
            key = f"{name}.{pin}"
            if key not in activity:
                raise Fault(f"no activity on the SRAM clock pin {key}")
            if unit and energies and None not in energies and max(energies) - min(energies) <= 1e-9 * max(energies):
                port_power[pin] = activity[key][0] * energies[0] * unit
        separable = len(port_power) == len(cell["clock_pins"]) and \
            abs(sum(port_power.values()) - power[name]["internal"]) <= 0.01 * power[name]["internal"]
        clocks = {pin: (root, gated) for pin, root, gated in clock_of(name, instances, cells, reached)}
        for pin in sorted(cell["clock_pins"]):
            port = re.sub(r"^\D*", "", pin)
            select = f"{name}.csb{port}"
            if select not in activity:
                raise Fault(f"no activity on the SRAM chip select {select}")
            rows.append([name, port, f"{1.0 - activity[select][1]:.3f}",
                         f"{activity[f'{name}.{pin}'][0] / (2 * frequency):.2f}",
                         "yes" if clocks[pin][1] else "no", clocks[pin][0],
                         milliwatts(port_power[pin]) if separable else "not separable",
                         milliwatts(power[name]["total"])])
    out(table(["instance", "port", "selected", "clock pulses", "gated", "domain", "clock pin (mW)", "macro (mW)"],
              rows))
    out("")

    # REGISTER GROUPS
    out("Register groups")
    out("---------------")
    out("")
    out("A group is a register name with its bit index removed" +
        (", and the indices of banks, links, lanes and entries folded." if not arguments.no_fold else ".") +
        " The clock rate is the number of clock pulses per core cycle, and the change rate the number of "
        "output changes per core cycle, so 1.00 means every cycle. A register is gated when a clock gate "
        "lies between it and its clock port, and the domain is that port. Power is that of the registers "
        f"alone, without their clock gates. Groups above {arguments.threshold_mw:.2f} mW are listed, "
        "largest first.")
    out("")
    groups = {}
    registers = []
    for name, (cell, pins) in instances.items():
        library = cells[cell]
        if not library["register"] or library["macro"] or library["clock_gate"]:
            continue
        (pin, root, gated), = clock_of(name, instances, cells, reached)
        clock = activity.get(f"{name}.{pin}")
        if clock is None:
            raise Fault(f"no activity on the clock pin {name}.{pin}")
        outputs = [output for output, direction in sorted(library["pins"].items())
                   if direction == "output" and f"{name}.{output}" in activity]
        if not outputs:
            raise Fault(f"no activity on any output of {name}")
        change = activity[f"{name}.{outputs[0]}"][0] / frequency
        register = {"name": name, "clock": clock[0] / (2 * frequency), "change": change, "root": root,
                    "gated": gated, "power": power[name]["total"]}
        registers.append(register)
        key = group_of(name, not arguments.no_fold)
        groups.setdefault(key, []).append(register)

    def gating(members):
        count = sum(member["gated"] for member in members)
        return "yes" if count == len(members) else "no" if count == 0 else f"{count} of {len(members)}"

    rows = []
    listed = 0.0
    for key, members in sorted(groups.items(), key=lambda item: (-sum(member["power"] for member in item[1]), item[0])):
        watts = sum(member["power"] for member in members)
        if watts * 1e3 <= arguments.threshold_mw:
            continue
        listed += watts
        domains = "+".join(sorted({member["root"] for member in members}))
        count = len(members)
        rows.append([key, count, f"{sum(member['clock'] for member in members) / count:.2f}",
                     f"{sum(member['change'] for member in members) / count:.3f}", milliwatts(watts),
                     f"{watts * 1e6 / count:.2f}", gating(members), domains])
    out(table(["group", "registers", "clock rate", "change rate", "power (mW)", "uW per register", "gated",
               "domain"], rows))
    out("")
    total = sum(register["power"] for register in registers)
    out(f"The {len(rows)} groups listed take {listed * 1e3:.2f} mW of the {total * 1e3:.2f} mW of all "
        f"{len(registers):,} registers in {len(groups)} groups.")
    out("")

    rows = []
    for domain in arguments.clocks:
        every = [register for register in registers if register["root"] == domain and register["clock"] >= 0.99]
        quiet = [register for register in every if register["change"] < 0.04]
        if not every:
            continue
        rows.append([domain, len(every), milliwatts(sum(register["power"] for register in every)), len(quiet),
                     milliwatts(sum(register["power"] for register in quiet))])
    out("Registers clocked in every core cycle (clock rate of at least 0.99), and those of them whose "
        "output changes in fewer than 4 % of the cycles:")
    out("")
    out(table(["domain", "clocked every cycle", "power (mW)", "change under 4 %", "power (mW)"], rows))
    out("")

    rows = []
    for label, gated in (("ungated", False), ("gated", True)):
        idle = [register for register in registers
                if register["root"] == arguments.core_clock and register["gated"] == gated and register["change"] == 0]
        if idle:
            rows.append([f"idle {label} {arguments.core_clock} register", len(idle),
                         f"{sum(register['clock'] for register in idle) / len(idle):.3f}",
                         f"{sum(register['power'] for register in idle) * 1e6 / len(idle):.2f}"])
        else:
            rows.append([f"idle {label} {arguments.core_clock} register", 0, "-", "-"])
    out("An idle register is one whose output never changed in the workload. Its mean power:")
    out("")
    out(table(["register", "count", "clock rate", "uW per register"], rows))

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Fault, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as fault:
        sys.exit(f"power_table: {fault}")

import argparse
import collections
import re
import sys

FLOPS = re.compile(r"__s?e?df")
CLOCK_GATES = re.compile(r"__s?dlclkp")
CLOCK_CELLS = re.compile(r"^(clkbuf_|clkload|core_clk_|rx_fclk_|tx_launch_|tx_branch_|tx_fclk_|.*_clk\d+_delay\d+$)")
REPAIR_CELLS = re.compile(r"^(rebuffer|load_slew|hold|max_cap|input|output|split|wire|antbuf|antload)\d+$")
UNIT_NAMES = re.compile(r"^(g_bank\[(\d)\]\.u_bank|u_[a-z_]+)\.")

# BANK PARTS
# Register stems of rrs_bank, indices removed.
BANK_PARTS = {
    "link model": r"now|push_active|push_slot_q|slot_count|margin_q|occupancy|push_mask|flag|"
                  r"link\.(head|next|tail)_(time|valid|gate)|link\.state_gate",
    "SRAM side": r"held_(time|gate)|write_(busy|pair)|fetch|link\.in_flight|read[01]_|read_gate|load[01]|capture[01]|sram\.",
    "reconciliation and frame history": r"balance|kill|blank|persist|pending|settle|armed|unconfirmed|quiet_cycles|rtt_|"
                                        r"link\.(busy_line|drain_line|drained|empty_seen|history_gate)|"
                                        r"push_history|period_push|frame_(busy|done)_q|frame_gate|high_|"
                                        r"serve_high|low_waiting|mismatch|dispatch",
    "ring node and link configuration": r"ring_node|enabled|enable_gate|config_link",
}

UNITS = {
    "u_reconcile": "reconciliation",
    "u_busy_rx": "busy-return receiver and frame FIFO",
    "u_frame_fifo": "busy-return receiver and frame FIFO",
    "u_queue": "accept queue and throttle",
    "u_admit": "admission",
    "u_req_tx": "request transmitter",
    "u_history": "event history",
    "u_ring_if": "ring interface and reset synchronizers",
    "u_core_reset": "ring interface and reset synchronizers",
    "u_rx_reset": "ring interface and reset synchronizers",
    "u_ring_reset": "ring interface and reset synchronizers",
}

ROWS = [f"banks, {part}" for part in BANK_PARTS] + list(dict.fromkeys(UNITS.values())) + [
    "clock tree", "repair buffers and inverters", "antenna diodes"]


def unit_of(name):
    """Row and instance of a cell that carries the RTL hierarchy in its name, else None."""
    match = UNIT_NAMES.match(name)
    if not match:
        return None
    if match.group(2) is None:
        if match.group(1) not in UNITS:
            sys.exit(f"cell of an unknown unit: {name}")
        return UNITS[match.group(1)], match.group(1)
    stem = re.sub(r"\[\d+\]", "", name[match.end():])
    for part, pattern in BANK_PARTS.items():
        if re.match(pattern, stem):
            return f"banks, {part}", f"bank {match.group(2)}"
    sys.exit(f"bank cell of no part: {name}")


def read_netlist(path):
    cells = {}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    skipped = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "S":
            skipped = int(fields[1])
            continue
        if fields[0] != "C" or len(fields) != 5:
            sys.exit(f"{path}: unreadable line: {line.strip()}")
        name = fields[1].replace("\\", "")
        cells[name] = (fields[2], fields[3])
        for pin in fields[4].split():
            _, direction, net = pin.split(":", 2)
            (drivers if direction == "OUTPUT" else loads)[net].append(name)
    if not cells or skipped is None:
        sys.exit(f"{path}: no cells, or the dump is cut short")
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net, names in drivers.items():
        for name in names:
            outputs[name].append(net)
    for net, names in loads.items():
        for name in names:
            inputs[name].append(net)
    return cells, drivers, loads, outputs, inputs, skipped


def kind_of(name, master, master_type):
    if master_type == "BLOCK":
        return "macro"
    if "__diode" in master:
        return "antenna diodes"
    if unit_of(name):
        return "named"
    if CLOCK_CELLS.match(name):
        return "clock tree"
    if REPAIR_CELLS.match(name):
        return "repair buffers and inverters"
    return "logic"


def count(path):
    """Cells, flops and clock gates by row, and the cells left out."""
    cells, drivers, loads, outputs, inputs, skipped = read_netlist(path)
    kinds = {name: kind_of(name, *cells[name]) for name in cells}
    sys.setrecursionlimit(len(cells) + 1000)

    # Logic and repair cells belong to the named cells that they drive, through other
    # unnamed cells, and to those that drive them where they drive none.
    def reach(name, edges, neighbours, memo):
        if name not in memo:
            memo[name] = frozenset()
            found = set()
            for net in edges[name]:
                for other in neighbours.get(net, []):
                    if kinds[other] == "named":
                        found.add(unit_of(other))
                    elif kinds[other] in ("logic", "repair buffers and inverters"):
                        found |= reach(other, edges, neighbours, memo)
            memo[name] = frozenset(found)
        return memo[name]

    forward = {}
    backward = {}
    shares = collections.Counter()
    flops = collections.Counter()
    gates = collections.Counter()
    shared = collections.Counter()
    unplaced = 0
    repair_in_banks = 0.0
    for name, kind in kinds.items():
        master = cells[name][0]
        if kind == "named":
            row = unit_of(name)[0]
            shares[row] += 1
            flops[row] += bool(FLOPS.search(master))
            gates[row] += bool(CLOCK_GATES.search(master))
        elif kind == "logic":
            labels = reach(name, outputs, loads, forward) or reach(name, inputs, drivers, backward)
            if not labels:
                unplaced += 1
                continue
            if len({instance for _, instance in labels}) > 1:
                shared["units"] += 1
            elif len(labels) > 1:
                shared["parts"] += 1
            for row, _ in labels:
                shares[row] += 1.0 / len(labels)
        elif kind != "macro":
            shares[kind] += 1
        if kind == "repair buffers and inverters":
            labels = reach(name, outputs, loads, forward) or reach(name, inputs, drivers, backward)
            if labels:
                repair_in_banks += sum(row.startswith("banks") for row, _ in labels) / len(labels)

    # Shared cells are split evenly, and the rows rounded so that they add up.
    whole = {row: int(value) for row, value in shares.items()}
    short = round(sum(shares.values())) - sum(whole.values())
    for row in sorted(shares, key=lambda row: whole[row] - shares[row])[:short]:
        whole[row] += 1
    return whole, flops, gates, shared, unplaced, skipped, round(repair_in_banks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="STAGE=PATH of a cell netlist")
    arguments = parser.parse_args()
    stages = [item.split("=", 1) for item in arguments.netlists]
    results = [count(path) for _, path in stages]

    width = max(len(row) for row in ROWS) + 2
    print("unit".ljust(width) + "".join(f"{stage:>10}" for stage, _ in stages) + f"{'flops':>10}{'gates':>10}")
    for row in ROWS:
        cells = "".join(f"{result[0].get(row, 0):>10,}" for result in results)
        print(row.ljust(width) + cells + f"{results[-1][1][row]:>10,}{results[-1][2][row]:>10,}")
    totals = "".join(f"{sum(result[0].values()):>10,}" for result in results)
    print("total".ljust(width) + totals + f"{sum(results[-1][1].values()):>10,}{sum(results[-1][2].values()):>10,}")
    for (stage, _), result in zip(stages, results):
        print(f"{stage}: {result[3]['units']:,} logic cells shared between units and {result[3]['parts']:,} between "
              f"the parts of a bank, split evenly, {result[5]:,} taps and fill left out")
        print(f"{stage}: {result[6]:,} of {result[0]['repair buffers and inverters']:,} repair cells in the fan-out "
              f"of the banks")

    # A logic cell that reaches no unit either way is a fault of the name rules.
    failed = [stage for (stage, _), result in zip(stages, results) if result[4]]
    for stage in failed:
        print(f"{stage}: logic cells that reach no unit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

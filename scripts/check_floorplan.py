#!/usr/bin/env python3
import argparse
import collections
import re
import sys

NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.35
START_UTILIZATION = (0.45, 0.47)
PLACED_UTILIZATION_MAX = 0.62
MACRO_GAP = 60.0
EDGE_GAP = 40.0
FLUSH_BELOW = 14.0
TOP_GRID = 6.9
TOP_OFFSET = 0.8
CLOCK_PIN_TOLERANCE = 100.0
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
ALLOWED_ORIENT = {"R0", "MX", "MY", "R180"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
CHAIN_CLOCKS = ["core_clk"] * 8 + ["rx_fclk", "ring_clk"]
BANK_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
HISTORY_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCK_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|bufbuf|sdlclkp|dlclkp)_\d+$")
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__se?df")

faults = []


def fault(text):
    faults.append(text)


# VIEWS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                block = bool(re.search(r"CLASS\s+BLOCK", body)) and not re.match(r"sky130_(fd|ef)_sc_", name)
                sizes[name] = (float(found.group(1)), float(found.group(2)), block)
    return sizes


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def read_pin_order(path):
    edges = {}
    edge = None
    for line in open(path):
        line = line.split("#")[0].strip()
        if line.endswith(":"):
            edge = line[:-1]
            edges[edge] = []
        elif line:
            edges[edge].append(line)
    return edges


# DEF
def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((float(x) / scale, float(y) / scale, (float(x) + int(count) * float(step)) / scale))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name] = (master, status, float(x) / scale, float(y) / scale, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            fault(f"component not placed: {entry.split()[1]}")
    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place:
            pins[name.group(1)] = (float(place.group(1)) / scale, float(place.group(2)) / scale, layer.group(1))
        elif name:
            fault(f"pin not placed: {name.group(1)}")
    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rect:
            box = tuple(float(v) / scale for v in rect.groups())
            kind = "placement" if "PLACEMENT" in entry else re.search(r"LAYER (\S+)", entry).group(1)
            blockages.append((kind, "SOFT" in entry, box))
    supply = []
    for entry in section(text, "SPECIALNETS").split(";"):
        for part in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            tokens = re.match(r"\s*(\S+)\s+(\d+)", part)
            if not tokens:
                continue
            layer, width = tokens.group(1), float(tokens.group(2)) / scale
            points = []
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", part):
                x = points[-1][0] if px == "*" else float(px) / scale
                y = points[-1][1] if py == "*" else float(py) / scale
                points.append((x, y))
            if points:
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                # A path is drawn over its end points, widened across its direction only.
                across_x = width / 2 if min(xs) == max(xs) else 0.0
                across_y = width / 2 if min(ys) == max(ys) else 0.0
                supply.append((layer, (min(xs) - across_x, min(ys) - across_y, max(xs) + across_x, max(ys) + across_y)))
    nets = {}
    for entry in section(text, "NETS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "supply": supply, "nets": nets}


def overlaps(a, b):
    # Boxes that only abut do not overlap; the tolerance absorbs the DEF's rounding to microns.
    tolerance = 1e-3
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def bank_index(name):
    found = re.search(r"bank\D{0,8}?(\d+)", name)
    return int(found.group(1)) if found else None


# CHECKS
def check_outline(layout, netlist_area, sizes):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 2.72)
    notch_blocks = [b for kind, soft, b in layout["blockages"] if kind == "placement" and not soft and b[2] >= die[2] - 1e-3 and b[3] >= die[3] - 1e-3]
    if len(notch_blocks) != 1:
        fault(f"expected one hard placement blockage at the northeast corner, found {len(notch_blocks)}")
        return core, None
    notch = notch_blocks[0]
    if abs((notch[2] - notch[0]) / width - NOTCH_WIDTH) > 0.01 or abs((notch[3] - notch[1]) / height - NOTCH_HEIGHT) > 0.01:
        fault(f"notch {notch[2] - notch[0]:.1f} x {notch[3] - notch[1]:.1f} um is not {NOTCH_WIDTH:.0%} by {NOTCH_HEIGHT:.0%} of the die")
    for layer in ("met1", "met2", "met3", "met4", "met5"):
        if not any(kind == layer and b == notch for kind, _, b in layout["blockages"]):
            fault(f"notch has no routing blockage on {layer}")
    for x0, y, x1 in rows:
        if overlaps((x0, y, x1, y + 2.72), notch):
            fault(f"row at y {y:.2f} reaches into the notch")
            break
    for name, (master, status, x, y, orient) in layout["components"].items():
        w, h, _ = sizes[master]
        if overlaps((x, y, x + w, y + h), notch):
            fault(f"cell {name} lies in the notch")
    for layer, box in layout["supply"]:
        if overlaps(box, notch):
            fault(f"supply shape on {layer} lies in the notch")
            break
    # Via stacks leave short pads on the layers between; a strap or rail elsewhere is a fault.
    for layer, box in layout["supply"]:
        if layer not in SUPPLY_LAYERS and max(box[2] - box[0], box[3] - box[1]) > 10:
            fault(f"supply strap on {layer}, outside met1, met4 and met5")
            break

    l_area = (core[2] - core[0]) * (core[3] - core[1]) - max(0, core[2] - notch[0]) * max(0, core[3] - notch[1])
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in layout["components"].values() if sizes[m][2])
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in layout["components"].values() if not sizes[m][2])
    start = (netlist_area + macro_area) / l_area
    placed = (cell_area + macro_area) / l_area
    print(f"outline: die {width:.1f} x {height:.1f} um, L core {l_area / 1e6:.3f} mm2, notch {notch[2] - notch[0]:.1f} x {notch[3] - notch[1]:.1f} um")
    print(f"utilization over the L: synthesized {start:.1%}, placed {placed:.1%}")
    if not START_UTILIZATION[0] <= start <= START_UTILIZATION[1]:
        fault(f"synthesized utilization over the L is {start:.1%}, outside {START_UTILIZATION[0]:.0%} to {START_UTILIZATION[1]:.0%}")
    if placed > PLACED_UTILIZATION_MAX:
        fault(f"placed utilization over the L is {placed:.1%}, above {PLACED_UTILIZATION_MAX:.0%}")
    return core, notch


def check_macros(layout, sizes, core, notch):
    macros = {}
    for name, (master, status, x, y, orient) in layout["components"].items():
        if sizes[master][2]:
            w, h, _ = sizes[master]
            macros[name] = (master, (x, y, x + w, y + h), ORIENT.get(orient, orient), status)
    banks = {bank_index(n): n for n, m in macros.items() if m[0] == BANK_SRAM}
    history = sorted((n for n, m in macros.items() if m[0] == HISTORY_SRAM), key=lambda n: macros[n][1][1])
    if sorted(banks) not in (list(range(5)), list(range(6))) or len(history) != 2:
        fault(f"expected banks 0 to 4 or 0 to 5 and two history SRAMs, found banks {sorted(k for k in banks if k is not None)} and {len(history)} history")
        return macros
    for name, (master, box, orient, status) in macros.items():
        if status != "FIXED":
            fault(f"SRAM {name} is {status}, not FIXED")
        if orient not in ALLOWED_ORIENT:
            fault(f"SRAM {name} in {orient}")
        top = box[3] - TOP_OFFSET
        if abs(top / TOP_GRID - round(top / TOP_GRID)) * TOP_GRID > 0.05:
            fault(f"SRAM {name} top edge {box[3]:.3f} is not {TOP_OFFSET} um above a multiple of {TOP_GRID} um")
        for gap, side in ((box[0] - core[0], "west"), (core[2] - box[2], "east"), (box[1] - core[1], "south"), (core[3] - box[3], "north")):
            if FLUSH_BELOW <= gap < EDGE_GAP - 0.5 or 0 < gap < FLUSH_BELOW:
                fault(f"SRAM {name} is {gap:.1f} um from the {side} core edge, neither flush nor {EDGE_GAP:.0f} um")
        if notch and box[2] > notch[0] and box[3] > notch[1] - EDGE_GAP + 0.5:
            fault(f"SRAM {name} is within {EDGE_GAP:.0f} um of the notch")
    names = list(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            ba, bb = macros[a][1], macros[b][1]
            dx = max(bb[0] - ba[2], ba[0] - bb[2])
            dy = max(bb[1] - ba[3], ba[1] - bb[3])
            if max(dx, dy) < MACRO_GAP - 0.5:
                fault(f"SRAMs {a} and {b} are {max(dx, dy):.1f} um apart, under {MACRO_GAP:.0f} um")
            elif max(dx, dy) <= 2 * MACRO_GAP:
                channel = (max(ba[0], bb[0]), min(ba[3], bb[3]), min(ba[2], bb[2]), max(ba[1], bb[1])) if dy >= dx else \
                    (min(ba[2], bb[2]), max(ba[1], bb[1]), max(ba[0], bb[0]), min(ba[3], bb[3]))
                covered = any(kind == "placement" and overlaps(box, channel) for kind, _, box in layout["blockages"])
                if not covered:
                    fault(f"channel between {a} and {b} has no placement blockage")

    # Places from the data flow: banks 0 to 2 in a column at the east edge with bank 0 nearest the
    # receive pins, the history pair up the west edge from the southwest corner, bank 3 above it,
    # banks 4 and 5 along the north edge of the west arm.
    box = {k: macros[v][1] for k, v in banks.items()}
    column_x = {round(box[k][0], 1) for k in (0, 1, 2)}
    if len(column_x) != 1 or core[2] - box[0][2] > EDGE_GAP + 1:
        fault("banks 0 to 2 are not one column at the east edge")
    if not box[0][1] > box[1][1] > box[2][1]:
        fault("bank 0 is not the top of the east column, nearest the receive pins")
    west = [macros[history[0]][1], macros[history[1]][1], box[3]]
    if any(b[0] - core[0] > EDGE_GAP + 1 for b in west) or not west[0][1] < west[1][1] < west[2][1]:
        fault("history 0, history 1 and bank 3 are not stacked up the west edge in that order")
    if west[0][1] - core[1] > EDGE_GAP + TOP_GRID + 1:
        fault("history 0 does not start at the southwest corner")
    north = [box[k] for k in (4, 5) if k in box]
    if notch and not all(b[3] > notch[1] and b[2] <= notch[0] and core[3] - b[3] <= EDGE_GAP + TOP_GRID + 1 for b in north):
        fault("banks 4 and 5 are not along the north edge of the west arm")
    print(f"SRAMs: {len(macros)} placed, orientations {dict(collections.Counter(m[2] for m in macros.values()))}")
    return macros


def check_pins(layout, edges, notch, sizes, macros):
    die = layout["die"]
    pins = layout["pins"]
    listed = [p for group in edges.values() for p in group]
    for name in pins:
        if name not in listed and name not in ("VDD", "VSS"):
            fault(f"pin {name} is in no group of the pin order")
    cells = [(x + sizes[m][0] / 2, w) for m, s, x, y, o in layout["components"].values() if not sizes[m][2] for w in [sizes[m][0] * sizes[m][1]]]
    centroid_x = sum(x * w for x, w in cells) / sum(w for _, w in cells)
    for edge, group in edges.items():
        previous = None
        for name in group:
            if name not in pins:
                fault(f"pin {name} of the pin order is missing")
                continue
            x, y, layer = pins[name]
            if edge == "south":
                ok, along = abs(y - die[1]) < 3, x
            elif edge == "west":
                ok, along = abs(x - die[0]) < 3, y
            elif edge == "notch_north":
                ok, along = notch and abs(y - notch[1]) < 3 and notch[0] <= x <= notch[2], x
            else:
                ok, along = notch and abs(x - notch[0]) < 3 and notch[1] <= y <= notch[3], y
            if not ok:
                fault(f"pin {name} at ({x:.1f}, {y:.1f}) is not on the {edge} edge")
            if name == "core_clk":
                if abs(x - centroid_x) > CLOCK_PIN_TOLERANCE:
                    fault(f"core_clk at x {x:.1f} is {abs(x - centroid_x):.0f} um from the logic centroid at x {centroid_x:.1f}")
                continue
            if previous is not None and along <= previous:
                fault(f"pin {name} breaks the order of the {edge} edge")
            previous = along
    if edges.get("west") and len(macros) in (7, 8):
        banks = {bank_index(n): m[1] for n, m in macros.items() if m[0] == BANK_SRAM}
        for name in edges["west"]:
            if name in pins and not banks[3][3] <= pins[name][1] <= banks[4][1]:
                fault(f"pin {name} is not between bank 3 and bank 4")
        history_east = max(m[1][2] for m in macros.values() if m[0] == HISTORY_SRAM)
        for name in edges.get("south", []):
            if name in pins and pins[name][0] < history_east:
                fault(f"pin {name} lies under the history pair, not east of it")
    print(f"pins: {len(pins)} placed, logic centroid at x {centroid_x:.1f} um, core_clk at x {pins.get('core_clk', (0,))[0]:.1f} um")


def check_chains(layout):
    components = layout["components"]
    driver = {}
    loads = collections.defaultdict(list)
    pin_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            if pin in ("Q", "Q_N", "X", "Y", "GCLK", "LO", "HI") or (pin.startswith("dout")):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        inverted = False
        for _ in range(64):
            if net is None:
                return None, None
            port = [p for i, p in layout["nets"][net] if i == "PIN"]
            if port:
                return port[0], inverted
            if net not in driver:
                return None, None
            cell, pin = driver[net]
            master = components[cell][0]
            if not CLOCK_CELL.search(master):
                return None, None
            if "inv" in master:
                inverted = not inverted
            net = pin_net.get((cell, "CLK" if "clkp" in master else "A"))
        return None, None

    # Repair may put buffers on a chain or at its ports; they are passed through.
    def reached(net, depth=0):
        found = list(loads.get(net, []))
        for inst, pin in loads.get(net, []):
            if inst in components and BUFFER_CELL.search(components[inst][0]) and depth < 16:
                found += reached(pin_net.get((inst, "X")), depth + 1)
        return found

    def ports_of(net, depth=0):
        found = [p for i, p in layout["nets"].get(net, []) if i == "PIN"]
        for inst, pin in loads.get(net, []):
            if inst in components and BUFFER_CELL.search(components[inst][0]) and depth < 16:
                found += ports_of(pin_net.get((inst, "X")), depth + 1)
        return found

    scan_flops = {n for n, c in components.items() if SCAN_FLOP.search(c[0])}
    on_chain = set()
    for number in range(len(CHAIN_CLOCKS)):
        net = pin_net.get(("PIN", f"scan_in[{number}]"))
        chain = []
        seen_rising = False
        while net is not None:
            nexts = [i for i, p in reached(net) if p == "SCD"]
            if not nexts:
                break
            if len(nexts) > 1:
                fault(f"chain {number}: net {net} feeds {len(nexts)} scan inputs")
            flop = nexts[0]
            if flop in on_chain:
                fault(f"chain {number}: {flop} is on a chain twice")
                break
            on_chain.add(flop)
            chain.append(flop)
            clock, inverted = clock_of(flop)
            falling = bool(inverted) ^ bool(re.search(r"sdf(rtn|bbn)", components[flop][0]))
            if clock != CHAIN_CLOCKS[number]:
                fault(f"chain {number}: {flop} is clocked by {clock}, not {CHAIN_CLOCKS[number]}")
            if falling and seen_rising:
                fault(f"chain {number}: falling-edge flop {flop} follows a rising-edge flop")
            seen_rising = seen_rising or not falling
            net = pin_net.get((flop, "Q"))
        tail = ports_of(net) if net else []
        if f"scan_out[{number}]" not in tail:
            fault(f"chain {number} does not end at scan_out[{number}]")
        print(f"chain {number}: {len(chain)} flops on {CHAIN_CLOCKS[number]}")
    for flop in sorted(scan_flops - on_chain)[:10]:
        fault(f"scan flop {flop} is on no chain")
    for name, component in components.items():
        if re.search(r"(^|\.)stage[12](\$|$)", name) and SCAN_FLOP.search(component[0]):
            fault(f"synchronizer flop {name} is a scan flop")


def check_settings(settings):
    if settings.get("MIN_ROUTING_LAYER") != "met1" or settings.get("MAX_ROUTING_LAYER") != "met4":
        fault(f"signal layers are {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, not met1 to met4")
    print(f"routing layers: {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = read_def(args.def_file)
    unknown = sorted({c[0] for c in layout["components"].values() if c[0] not in sizes})
    if unknown:
        sys.exit(f"check_floorplan: no LEF size for {unknown}")
    netlist = open(args.netlist).read()
    netlist_area = sum(sizes[m][0] * sizes[m][1] for m in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", netlist, re.M))

    core, notch = check_outline(layout, netlist_area, sizes)
    macros = check_macros(layout, sizes, core, notch)
    check_pins(layout, read_pin_order(args.pin_order), notch, sizes, macros)
    check_chains(layout)
    check_settings(read_config(args.config))

    for text in faults:
        print(f"floorplan check: {text}")
    print(f"floorplan checks: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

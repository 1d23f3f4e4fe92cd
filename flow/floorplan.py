#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re
import sys

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
CORE_MARGIN_X = 22 * SITE_WIDTH
CORE_MARGIN_Y = 4 * ROW_HEIGHT

UTILIZATION = 0.46
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.35
PLAN_ASPECT = 2230.0 / 2400.0           # height over width of the planned box

EDGE_GAP = 40.0                          # macro side with pins to the core edge
MACRO_GAP = 60.0                         # between two macros
FLUSH_BELOW = 14.0                       # rows narrower than this get no taps
ACCEPT_GAP = 200.0                       # room for the accept pins and queue between bank 3 and bank 4
TOP_GRID = 6.9                           # SRAM top edges sit TOP_OFFSET above a multiple of this
TOP_OFFSET = 0.8

LANE_PITCH = 8.0
PIN_PITCH = 5.0
CORNER_CLEARANCE = 20.0
CLOCK_CLEARANCE = 20.0
PIN_DEPTH = 2.0
RAIL_CLEARANCE = 0.5                     # the notch starts above the last row's rail

BANK_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
HISTORY_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
ORIENTATIONS = ("R0", "MX", "MY", "R180")


def snap(value, grid, up=False):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid, 4)


# NETLIST AND VIEWS
def read_cell_areas(liberty):
    areas = {}
    name = None
    for line in open(liberty):
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            name = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and name and name not in areas:
            areas[name] = float(found.group(1))
    return areas


def read_instances(netlist):
    instances = []
    text = open(netlist).read()
    for master, name in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        instances.append((master, name.lstrip("\\")))
    return instances


def read_macro_view(lef):
    text = open(lef).read()
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    pins = []
    for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        rect = re.search(r"RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", body)
        x1, y1, x2, y2 = map(float, rect.groups())
        pins.append(((x1 + x2) / 2, (y1 + y2) / 2))
    return {"width": width, "height": height, "pins": pins}


def read_pin_order(path):
    edges = {}
    edge = None
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        if line.endswith(":"):
            edge = line[:-1]
            edges[edge] = []
        else:
            edges[edge].append(line)
    return edges


# MACRO IDENTITY
# Banks are named by their index in the instance path, the history SRAMs by their order in it.
def bank_index(name):
    found = re.search(r"bank\D{0,8}?(\d+)", name)
    if not found:
        sys.exit(f"floorplan: no bank index in SRAM instance {name}")
    return int(found.group(1))


def identify_macros(instances):
    banks = {}
    history = []
    for master, name in instances:
        if master == BANK_SRAM:
            index = bank_index(name)
            if index in banks:
                sys.exit(f"floorplan: bank {index} found twice ({banks[index]}, {name})")
            banks[index] = name
        elif master == HISTORY_SRAM:
            history.append(name)
    # LINKS of 40 leaves out bank 5, whose slot at the north edge then stays empty.
    if sorted(banks) not in (list(range(5)), list(range(6))) or len(history) != 2:
        sys.exit(f"floorplan: expected banks 0 to 4 or 0 to 5 and two history SRAMs, found {sorted(banks)} and {history}")
    history.sort(key=lambda name: [int(n) for n in re.findall(r"\d+", name)] + [name])
    return banks, history


# OUTLINE
def outline(cell_area, macro_area, fits):
    core_l = (cell_area + macro_area) / UTILIZATION
    box = core_l / (1 - NOTCH_WIDTH * NOTCH_HEIGHT)
    width = math.sqrt(box / PLAN_ASPECT)
    height = PLAN_ASPECT * width
    scale = 1.0
    while not fits(width * scale, height * scale):
        scale += 0.005
    core_width = snap(width * scale, SITE_WIDTH, up=True)
    core_height = snap(height * scale, ROW_HEIGHT, up=True)
    return core_width, core_height, scale


def geometry(core_width, core_height):
    die = (0.0, 0.0, round(core_width + 2 * CORE_MARGIN_X, 4), round(core_height + 2 * CORE_MARGIN_Y, 4))
    core = (CORE_MARGIN_X, CORE_MARGIN_Y, round(CORE_MARGIN_X + core_width, 4), round(CORE_MARGIN_Y + core_height, 4))
    notch_x = CORE_MARGIN_X + snap((1 - NOTCH_WIDTH) * die[2] - CORE_MARGIN_X, SITE_WIDTH)
    notch_y = CORE_MARGIN_Y + snap((1 - NOTCH_HEIGHT) * die[3] - CORE_MARGIN_Y, ROW_HEIGHT) + RAIL_CLEARANCE
    notch = (round(notch_x, 4), round(notch_y, 4), die[2], die[3])
    return die, core, notch


# MACRO SLOTS
def top_on_grid(top, up):
    return snap(top - TOP_OFFSET, TOP_GRID, up=up) + TOP_OFFSET


def edge_gap(gap):
    return 0.0 if gap < FLUSH_BELOW else gap


def east_column(core, notch, bank, count=3):
    height = bank["height"]
    room = notch[1] - core[1] - count * height - 2 * EDGE_GAP - (count - 1) * MACRO_GAP - count * TOP_GRID
    spare = max(room, 0.0) / (count + 1)
    x = core[2] - edge_gap(EDGE_GAP) - bank["width"]
    slots = []
    top = notch[1] - EDGE_GAP - spare
    for _ in range(count):
        top = top_on_grid(top, up=False)
        slots.append((round(x, 4), round(top - height, 4)))
        top = top - height - MACRO_GAP - spare
    return slots, slots[-1][1] - core[1] - EDGE_GAP


def west_stack(core, bank, history):
    x = core[0] + edge_gap(EDGE_GAP)
    slots = []
    bottom = core[1] + edge_gap(EDGE_GAP)
    for view in (history, history, bank):
        top = top_on_grid(bottom + view["height"], up=True)
        slots.append((round(x, 4), round(top - view["height"], 4)))
        bottom = top + MACRO_GAP
    return slots


def north_row(core, bank):
    top = top_on_grid(core[3] - edge_gap(EDGE_GAP), up=False)
    x = core[0] + edge_gap(EDGE_GAP)
    return [(round(x, 4), round(top - bank["height"], 4)),
            (round(x + bank["width"] + MACRO_GAP, 4), round(top - bank["height"], 4))]


def make_fits(bank, history):
    def fits(core_width, core_height):
        die, core, notch = geometry(snap(core_width, SITE_WIDTH, up=True), snap(core_height, ROW_HEIGHT, up=True))
        column, spare_below = east_column(core, notch, bank)
        west = west_stack(core, bank, history)
        north = north_row(core, bank)
        accept_gap = north[0][1] - (west[2][1] + bank["height"])
        west_arm = north[1][0] + bank["width"] + EDGE_GAP <= notch[0]
        south_bar = west[0][0] + history["width"] + 2 * MACRO_GAP <= column[0][0]
        return spare_below >= 0 and accept_gap >= ACCEPT_GAP and west_arm and south_bar
    return fits


# ORIENTATION
# Each SRAM is turned so that the centroid of its signal pins lies nearest the centroid of the logic.
def oriented_pins(view, orient):
    width, height = view["width"], view["height"]
    for x, y in view["pins"]:
        if orient in ("MY", "R180"):
            x = width - x
        if orient in ("MX", "R180"):
            y = height - y
        yield x, y


def choose_orientation(view, slot, target):
    best = None
    for orient in ORIENTATIONS:
        pins = list(oriented_pins(view, orient))
        cx = slot[0] + sum(p[0] for p in pins) / len(pins)
        cy = slot[1] + sum(p[1] for p in pins) / len(pins)
        distance = math.hypot(cx - target[0], cy - target[1])
        if best is None or distance < best[0] - 1e-6:
            best = (distance, orient)
    return best[1]


def logic_centroid(core, notch, boxes, step=10.0):
    total = sx = sy = 0.0
    y = core[1] + step / 2
    while y < core[3]:
        x = core[0] + step / 2
        while x < core[2]:
            inside_notch = x >= notch[0] and y >= notch[1]
            covered = any(b[0] - EDGE_GAP <= x <= b[2] + EDGE_GAP and b[1] - EDGE_GAP <= y <= b[3] + EDGE_GAP for b in boxes)
            if not inside_notch and not covered:
                total += 1
                sx += x
                sy += y
            x += step
        y += step
    return sx / total, sy / total


# CHANNELS
def channels(boxes):
    found = []
    for a in boxes:
        for b in boxes:
            if a is b:
                continue
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            gap_y = b[1] - a[3]
            if overlap_x > 0 and 0 < gap_y <= 2 * MACRO_GAP:
                found.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            gap_x = b[0] - a[2]
            if overlap_y > 0 and 0 < gap_x <= 2 * MACRO_GAP:
                found.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
    return [tuple(round(v, 4) for v in c) for c in found]


# PINS
def pin_places(edges, die, core, notch, west_gap, south_start, clock_x):
    places = []
    x = notch[0] + CORNER_CLEARANCE
    for pin in edges["notch_north"]:
        places.append((pin, "notch_north", "met2", x, notch[1]))
        x += LANE_PITCH
    y = notch[1] + CORNER_CLEARANCE
    for pin in edges["notch_east"]:
        places.append((pin, "notch_east", "met3", notch[0], y))
        y += LANE_PITCH
    span = (len(edges["west"]) - 1) * PIN_PITCH
    y = (west_gap[0] + west_gap[1] - span) / 2
    for pin in edges["west"]:
        places.append((pin, "west", "met3", die[0], y))
        y += PIN_PITCH
    x = south_start
    for pin in edges["south"]:
        if pin == "core_clk":
            places.append((pin, "south", "met2", snap(clock_x, SITE_WIDTH), die[1]))
            continue
        if abs(x - clock_x) < CLOCK_CLEARANCE:
            x = clock_x + CLOCK_CLEARANCE
        places.append((pin, "south", "met2", x, die[1]))
        x += PIN_PITCH
    return [(pin, edge, layer, round(px, 3), round(py, 3)) for pin, edge, layer, px, py in places]


def pin_command(pin, edge, layer, x, y):
    # Pins on the notch lie inside the die rectangle, so each is drawn into the L by its own depth.
    if edge == "notch_north":
        size, centre = (0.28, PIN_DEPTH), (x, y - PIN_DEPTH / 2)
    elif edge == "notch_east":
        size, centre = (PIN_DEPTH, 0.3), (x - PIN_DEPTH / 2, y)
    elif edge == "west":
        size, centre = (PIN_DEPTH, 0.3), (x + PIN_DEPTH / 2, y)
    else:
        size, centre = (0.28, PIN_DEPTH), (x, y + PIN_DEPTH / 2)
    return (f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{centre[0]:.3f} {centre[1]:.3f}}} "
            f"-pin_size {{{size[0]} {size[1]}}}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--history-lef", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    areas = read_cell_areas(args.liberty)
    instances = read_instances(args.netlist)
    bank = read_macro_view(args.bank_lef)
    history = read_macro_view(args.history_lef)
    banks, history_names = identify_macros(instances)

    missing = sorted({m for m, _ in instances if m not in areas and m not in (BANK_SRAM, HISTORY_SRAM)})
    if missing:
        sys.exit(f"floorplan: no Liberty area for {missing}")
    cell_area = sum(areas[m] for m, _ in instances if m in areas)
    macro_area = len(banks) * bank["width"] * bank["height"] + 2 * history["width"] * history["height"]

    core_width, core_height, scale = outline(cell_area, macro_area, make_fits(bank, history))
    die, core, notch = geometry(core_width, core_height)

    column, _ = east_column(core, notch, bank)
    west = west_stack(core, bank, history)
    north = north_row(core, bank)
    slots = {banks[0]: column[0], banks[1]: column[1], banks[2]: column[2],
             history_names[0]: west[0], history_names[1]: west[1], banks[3]: west[2],
             banks[4]: north[0]}
    if 5 in banks:
        slots[banks[5]] = north[1]
    views = {name: (history if name in history_names else bank) for name in slots}
    boxes = {name: (x, y, x + views[name]["width"], y + views[name]["height"]) for name, (x, y) in slots.items()}
    centroid = logic_centroid(core, notch, list(boxes.values()))
    orients = {name: choose_orientation(views[name], slots[name], centroid) for name in slots}

    core_l_area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - notch[0]) * (core[3] - notch[1])
    utilization = (cell_area + macro_area) / core_l_area

    edges = read_pin_order(args.pin_order)
    west_gap = (boxes[banks[3]][3], boxes[banks[4]][1])
    south_start = boxes[history_names[0]][2] + EDGE_GAP
    pins = pin_places(edges, die, core, notch, west_gap, south_start, centroid[0])

    # FLOW SETTINGS
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{v:.4f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.4f}' for v in core)}\n")

    footprint = ["# NOTCH", f"set notch {{{' '.join(f'{v:.4f}' for v in notch)}}}", "source flow/notch.tcl", "",
                 "# REQUEST LAUNCH CELLS", "source flow/launch_keep.tcl", "", "# PINS"]
    footprint += [pin_command(*place) for place in pins]
    (out / "footprint.tcl").write_text("\n".join(footprint) + "\n")

    macros = ["# SRAMS"]
    for name in slots:
        macros.append(f"place_macro -macro_name {{{name}}} -location {{{slots[name][0]:.4f} {slots[name][1]:.4f}}} "
                      f"-orientation {orients[name]} -exact")
    macros += ["", "# CHANNELS"]
    channel_boxes = channels(list(boxes.values()))
    for box in channel_boxes:
        macros.append(f"create_blockage -region {{{' '.join(f'{v:.4f}' for v in box)}}} -soft")
    (out / "macros.tcl").write_text("\n".join(macros) + "\n")

    summary = {
        "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4), "scale": round(scale, 3),
        "die": die, "core": core, "notch": notch, "logic_centroid": [round(v, 1) for v in centroid],
        "macros": {name: {"master": BANK_SRAM if views[name] is bank else HISTORY_SRAM,
                          "box": [round(v, 4) for v in boxes[name]], "orient": orients[name]} for name in slots},
        "roles": {**{f"bank{i}": banks[i] for i in sorted(banks)}, "history0": history_names[0], "history1": history_names[1]},
        "channels": channel_boxes,
        "pins": {pin: {"edge": edge, "layer": layer, "x": x, "y": y} for pin, edge, layer, x, y in pins},
        "limits": {"edge_gap": EDGE_GAP, "macro_gap": MACRO_GAP, "top_grid": TOP_GRID, "top_offset": TOP_OFFSET,
                   "target_utilization": UTILIZATION, "notch_width": NOTCH_WIDTH, "notch_height": NOTCH_HEIGHT},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"floorplan: cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
          f"die {die[2]:.1f} x {die[3]:.1f} um, utilization over the L {utilization:.1%}, scale {scale:.3f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# Mask layers that must stay out of the notch: pins, drawing, cuts and fill. Wells are left out,
# because a cell's n-well reaches 0.19 um past its edge, and so is everything within this distance
# of the notch edge (um).
NOTCH_DATATYPES = {16, 20, 28, 44}
NOTCH_EDGE = 0.5


def read_def(path):
    """Die area, hard placement blockages and pin names from the DEF, up to its blockages."""
    die = None
    units = 1000
    blockages = []
    pins = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = db.Box(min(xs), min(ys), max(xs), max(ys))
            elif re.match(r"(PINS|BLOCKAGES) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                if section == "BLOCKAGES":
                    break
                section = None
            elif section == "PINS" and line.lstrip().startswith("- "):
                pins.append(line.split()[1])
            elif section == "BLOCKAGES" and "PLACEMENT" in line and "SOFT" not in line:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                blockages.append(db.Box(*numbers[:4]))
    return die, blockages, pins, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    errors = []
    die, blockages, pins, units = read_def(args.def_file)
    if die is None or not pins:
        sys.exit(f"{args.def_file}: no die area or no pins")
    notches = [box for box in blockages if box.right == die.right and box.top == die.top]
    if len(notches) != 1:
        errors.append(f"DEF: {len(notches)} hard placement blockages at the northeast corner, 1 expected")

    layout = db.Layout()
    layout.read(args.gds)
    dbu_per_um = round(1 / layout.dbu)

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"GDS: top cells {tops}, {args.top} expected alone")
    top = layout.top_cell()
    print(f"top cell {top.name}, {layout.cells()} cells, dbu {layout.dbu} um")

    # CELLS
    # A cell that is referenced but has no content of its own and no children was not merged.
    hollow = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty()]
    if hollow:
        errors.append(f"{len(hollow)} referenced cells are empty, such as {hollow[0]}")

    # BOUNDING BOX
    box = top.bbox()
    scale = dbu_per_um / units
    expected = db.Box(*(round(value * scale) for value in (die.left, die.bottom, die.right, die.top)))
    print(f"bounding box {box.to_dtype(layout.dbu)} um, DEF die area {expected.to_dtype(layout.dbu)} um")
    if box != expected:
        errors.append(f"bounding box {box.to_dtype(layout.dbu)} differs from the die area {expected.to_dtype(layout.dbu)}")

    # PIN LABELS
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    missing = [pin for pin in pins if pin.replace("\\", "") not in labels]
    print(f"pin labels {len(pins) - len(missing)} of {len(pins)}")
    if missing:
        errors.append(f"{len(missing)} pins without a label, such as {missing[0]}")

    # NOTCH
    for notch in notches:
        inner = db.Box(*(round(value * scale) for value in (notch.left, notch.bottom, notch.right, notch.top)))
        inner = inner.enlarged(-round(NOTCH_EDGE * dbu_per_um), -round(NOTCH_EDGE * dbu_per_um))
        counts = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype not in NOTCH_DATATYPES:
                continue
            shapes = top.begin_shapes_rec_overlapping(index, inner)
            count = 0
            while not shapes.at_end():
                count += 1
                shapes.next()
            if count:
                counts[f"{info.layer}/{info.datatype}"] = count
        print(f"notch {inner.to_dtype(layout.dbu)} um: " + (", ".join(f"{count} on {layer}" for layer, count in counts.items()) or "empty"))
        if counts:
            errors.append(f"{sum(counts.values())} shapes inside the notch on {len(counts)} layers")

    for error in errors:
        print(f"ERROR: {error}")
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

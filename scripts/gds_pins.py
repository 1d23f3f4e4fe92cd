#!/usr/bin/env python3
import sys

import klayout.db as db

# The flow draws pin shapes on datatype 16 alone. A copy on datatype 20 makes them metal, so that
# wires of the next level reach them and the decks count them.
PIN_LAYERS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# The flow streams metal fill under the database's own layer numbers (met1 is 5, met2 7 and so on)
# with the fill datatype, where the kit's fill layers have numbers of their own.
FILL_DATATYPE = 28
FILL_LAYERS = {5: 36, 7: 41, 9: 34, 11: 51, 13: 59}


def main():
    source, target = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    copied = 0
    for number in PIN_LAYERS:
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin_layer)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawing_layer).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit(f"{source}: no pin shapes on datatype {PIN_DATATYPE} in {top.name}")

    moved = 0
    for database_number, kit_number in FILL_LAYERS.items():
        stray_layer = layout.find_layer(database_number, FILL_DATATYPE)
        if stray_layer is None:
            continue
        kit_layer = layout.layer(kit_number, FILL_DATATYPE)
        for cell in layout.each_cell():
            moved += cell.shapes(stray_layer).size()
            cell.shapes(kit_layer).insert(cell.shapes(stray_layer))
            cell.shapes(stray_layer).clear()
        layout.delete_layer(stray_layer)

    layout.write(target)
    print(f"{target}: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}, {moved} fill shapes moved to the kit's fill layers")


if __name__ == "__main__":
    main()

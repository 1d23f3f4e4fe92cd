#!/usr/bin/env python3
import sys

import klayout.db as db

# The flow draws pin shapes on datatype 16 alone. A copy on datatype 20 makes them metal, so that
# wires of the next level reach them and the decks count them.
PIN_LAYERS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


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
    layout.write(target)
    print(f"{target}: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()

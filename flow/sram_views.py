#!/usr/bin/env python3
import pathlib
import re
import sys

GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


# The kit asks 0.04 ns on the address and mask pins, which no cell drives. The copy drops that
# limit and the constraints hold these pins to the design limit instead.
def liberty_copy(text):
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


# The kit's LEF gives no gate area, so antenna repair would pass over the nets into the SRAMs.
def lef_copy(text):
    return re.sub(r"(\n(\s*)DIRECTION INPUT ;\n)", lambda m: m.group(1) + m.group(2) + GATE_AREA + "\n", text)


def main():
    kit, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[3:]:
        lib = (kit / "lib" / f"{name}_TT_1p8V_25C.lib").read_text()
        lef = (kit / "lef" / f"{name}.lef").read_text()
        new_lib = liberty_copy(lib)
        if new_lib.count("max_transition") != lib.count("max_transition") - 3:
            sys.exit(f"{name}: expected three pin limits of 0.04 ns in the Liberty view")
        (out / f"{name}.lib").write_text(new_lib)
        new_lef = lef_copy(lef)
        if GATE_AREA not in new_lef:
            sys.exit(f"{name}: no input pin found in the LEF view")
        (out / f"{name}.lef").write_text(new_lef)


if __name__ == "__main__":
    main()

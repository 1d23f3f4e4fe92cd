#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Fill shapes come out of the DEF reader as LAYER.FILL. The platform's layer map has no such names,
# so without these lines every fill layer is streamed to one wrong layer.
FILL_LAYERS = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
FILL_DATATYPE = 28


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    maps = list(re.finditer(r"<layer-map>layer_map\((.+?)\)</layer-map>", text))
    if not maps:
        sys.exit(f"{source}: no layer map with entries")
    main_map = max(maps, key=lambda match: len(match.group(1)))
    entries = "".join(f";'{layer}.FILL : {number}/{FILL_DATATYPE}'" for layer, number in FILL_LAYERS.items())
    start, end = main_map.span(1)
    text = text[:end] + entries + text[end:]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


if __name__ == "__main__":
    main()

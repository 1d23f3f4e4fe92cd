#!/usr/bin/env python3
import re
import sys

# Copies a netlist with the named output ports turned into plain wires, for a comparison against a
# reference that lacks them (scan outputs, which the RTL ties low).
source, target, *names = sys.argv[1:]
text = open(source).read()
for name in names:
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?{re.escape(name)}\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"drop_ports: no output {name} in {source}")
    text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2)}{name};", text)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    kept = [p for p in ports if p.lstrip("\\").split()[0] != name]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
open(target, "w").write(text)

#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Non-inverting cells that repair may put on a shift path, and the inverting ones.
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf)_?\w*_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def net_name(text):
    return text.strip()


def main():
    netlist, header, count = Path(sys.argv[1]), Path(sys.argv[2]), int(sys.argv[3])
    text = netlist.read_text()
    drivers = {}
    scan_flops = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (cell, name, pins, pin)
        if "SCD" in pins:
            scan_flops[name] = (cell, pins)
    assigns = dict(re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", text, re.M))
    assigns = {net_name(left): net_name(right) for left, right in assigns.items()}
    if not scan_flops:
        sys.exit(f"{netlist}: no scan flops")

    def source(net):
        hops = 0
        while net in assigns and hops < 100:
            net = assigns[net]
            hops += 1
        return net

    chains = []
    seen = set()
    for chain in range(count):
        net = source(f"scan_out[{chain}]")
        length = 0
        inversions = 0
        while True:
            net = source(net)
            if net == f"scan_in[{chain}]":
                break
            if net not in drivers:
                sys.exit(f"chain {chain}: net {net} has no driver and is not scan_in[{chain}]")
            cell, name, pins, output = drivers[net]
            if name in scan_flops:
                if name in seen:
                    sys.exit(f"chain {chain}: {name} is on a chain twice")
                seen.add(name)
                length += 1
                # A flop read from its inverted output passes the bit on inverted.
                if output == "Q_N":
                    inversions += 1
                net = pins["SCD"]
            elif INVERTER.match(cell):
                net = pins["A"]
                inversions += 1
            elif BUFFER.match(cell):
                net = pins["A"]
            else:
                sys.exit(f"chain {chain}: {cell} {name} on the shift path")
        chains.append((length, inversions % 2))
    missing = sorted(set(scan_flops) - seen)
    if missing:
        sys.exit(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    lines = [f"// Scan chains traced from {netlist.name} by sim/scan_chains.py: length and inversion"]
    lines.append(f"localparam int CHAINS = {count};")
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(c[0]) for c in chains) + "};")
    lines.append("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(c[1]) for c in chains) + "};")
    header.parent.mkdir(parents=True, exist_ok=True)
    header.write_text("\n".join(lines) + "\n")
    for index, (length, inverts) in enumerate(chains):
        print(f"chain {index}: {length} flops{', inverting' if inverts else ''}")
    print(f"{len(seen)} scan flops on {count} chains")


if __name__ == "__main__":
    main()

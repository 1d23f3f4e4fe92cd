import re
import sys

# LATE WIRE
# The pin is named as the SDF writes it, with escaped dots. Every value of the chosen edges takes
# the added delay: both edges, or the rising one alone. A wire written with one triple for both
# edges is split into a rising and a falling triple before the rising one is changed.
source, target, pin, added = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
edges = sys.argv[5] if len(sys.argv) > 5 else "both"
if edges not in ("both", "rise"):
    sys.exit(f"edges must be both or rise, not {edges}")

wire = re.compile(r"(\s*\(INTERCONNECT \S+ )(\S+)( .*\))\s*$")
triple = re.compile(r"\([^()]*\)")
value = re.compile(r"-?\d+(\.\d+)?")


def shift(text):
    return value.sub(lambda number: f"{float(number.group(0)) + added:.4f}", text)


count = 0
lines = []
for line in open(source):
    match = wire.match(line)
    if match and match.group(2) == pin:
        if edges == "both":
            delays = shift(match.group(3))
        else:
            triples = triple.findall(match.group(3))
            if len(triples) == 1:
                triples = triples * 2
            if len(triples) != 2 or not value.search(triples[0]):
                sys.exit(f"delays of the wire into {pin} not understood: {match.group(3).strip()}")
            delays = f" {shift(triples[0])} {triples[1]})"
        line = f"{match.group(1)}{match.group(2)}{delays}\n"
        print(f"{pin}: {match.group(3).strip()} -> {delays.strip()}")
        count += 1
    lines.append(line)
if count != 1:
    sys.exit(f"{count} wires end at {pin} in {source}, one expected")
with open(target, "w") as handle:
    handle.writelines(lines)

import re
import sys

# LATE WIRE
# The pin is named as the SDF writes it, with escaped dots. Both edges and every value of their
# triples take the added delay.
source, target, pin, added = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

wire = re.compile(r"(\s*\(INTERCONNECT \S+ )(\S+)( .*\))\s*$")
value = re.compile(r"-?\d+(\.\d+)?")
count = 0
lines = []
for line in open(source):
    match = wire.match(line)
    if match and match.group(2) == pin:
        delays = value.sub(lambda number: f"{float(number.group(0)) + added:.4f}", match.group(3))
        line = f"{match.group(1)}{match.group(2)}{delays}\n"
        print(f"{pin}: {match.group(3).strip()} -> {delays.strip()}")
        count += 1
    lines.append(line)
if count != 1:
    sys.exit(f"{count} wires end at {pin} in {source}, one expected")
with open(target, "w") as handle:
    handle.writelines(lines)

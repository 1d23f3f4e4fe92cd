import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--note", default="")
parser.add_argument("--netlist", required=True, help="the simulated netlist, for the roles of the cells in a violation")
parser.add_argument("--liberty", required=True, help="Liberty of the standard cells, for their pins and functions")
parser.add_argument("runs", nargs="+", help="CORNER:STEM, with STEM.log, STEM.timing and STEM.status")
args = parser.parse_args()

CORE_PERIOD = 12.475
ASSERTION_WINDOW = 2 * CORE_PERIOD

BENCH_LINES = {
    "stage1": re.compile(r"stage1: reset [\d.]+ ns after the pin, clock [\d.]+ ns after the pin, release together at phase [\d.]+ ns"),
    "stage1 failure": re.compile(r"stage1: FAIL .+"),
    "release": re.compile(r"release (\d+) at ([\d.]+) ns, [\d.]+ ns after a rising edge: .*, (PASS|FAIL)"),
    "release failure": re.compile(r"release (\d+): FAIL .+"),
    "assertion": re.compile(r"assertion (\d+) at ([\d.]+) ns, [\d.]+ ns after a rising edge: .+"),
    "assertion failure": re.compile(r"assertion (\d+): FAIL .+"),
    "unknown": re.compile(r"unknown: FAIL .+"),
    "summary": re.compile(r"releases: (\d+), .*, (\d+) failures"),
    "pass": re.compile(r"PASS"),
}
BENCH_START = re.compile(r"(stage1|release|assertion|unknown|releases|PASS|FAIL)\b")
VIOLATION = re.compile(r"violation ([\d.]+) ns (\S+) (\S+) (\S+) short by ([\d.]+) ns")

# EXCUSED VIOLATIONS
# A violation is excused only by a check and a cell role listed under a class whose time window
# holds it. The roles are found in the netlist (CELL ROLES).
EXCUSED = {
    "before the first release": [
        (("setup", "hold"), "core_clk clock gates",
         "Every register starts unknown, and the enables settle from unknown while the core reset spreads "
         "in the first cycles of core_clk. A register behind the gate is then held by its reset or holds "
         "an arbitrary power-up value, whether that edge passes or not."),
        (("setup", "hold"), "core_clk SRAMs",
         "A word holds an arbitrary value until it is first written, and nothing is written before the first release."),
    ],
    "within two periods of an assertion": [
        (("setup", "hold"), "clock gates held on by the core reset",
         "The synchronized core reset falls at any phase of the clock and turns the enable on. The gate is "
         "then open in every cycle of the reset, so a register behind it is held by the reset or loaded "
         "again at the next edge."),
        (("setup", "hold"), "clock gates of registers cleared by the core reset",
         "The enable follows registers that the reset clears at any phase of the clock, and every register "
         "behind the gate is held by the reset until the release, whether the edge passes or not."),
        (("setup", "hold"), "bank SRAMs and their clock gates",
         "The inputs follow registers that the reset clears at any phase of the clock. The reset disables "
         "every link, and a link reads only slots pushed after it is enabled, so a word written or read in "
         "that cycle is never used."),
        (("setup", "hold"), "tx_fclk clock gate",
         "The enable is the synchronized core reset, which falls at any phase of core_clk. The simulator "
         "resolves the latch, and the testbench judges the last high phase. In silicon the latch can stay "
         "metastable and cut that phase short (Florissant-RRS design review, M6)."),
        (("setup", "hold"), "registers without reset one gate behind the core reset",
         "The data comes from a register that the core reset sets or clears, directly or through one gate "
         "whose other inputs the reset does not reach, so it changes once, at any phase of the clock. The "
         "register takes its old or its new value at this edge, as it would for an assertion a little later "
         "or earlier, and the new one at the next. In silicon it can also go metastable at that edge, which "
         "the simulator does not model."),
    ],
    "at synchronizer flops": [
        (("recovery", "removal"), "reset synchronizer flops",
         "A reset pin is released at any phase of the clock, and the testbench sweeps the core release "
         "across the first flop's window. That flop is released at this edge or the next, and the second "
         "flop samples a 0 either way."),
        (("setup", "hold"), "first synchronizer flops",
         "The data comes from a reset pin or another clock and is not timed against this clock. The second "
         "flop leaves a whole period to resolve, and the simulator does not model metastability."),
    ],
}

lines = []
failed = False


def say(text):
    lines.append(text)


def fail(corner, text):
    global failed
    failed = True
    say(f"{corner}: FAIL {text}")


def finish():
    say("FAIL" if failed else "PASS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if args.note:
    say(args.note)

# LIBERTY
# Pin directions of every standard cell and the functions of the combinational ones.
directions = collections.defaultdict(dict)
functions = collections.defaultdict(dict)
sequential = set()
try:
    cell = pin = None
    for line in open(args.liberty):
        match = re.match(r'\s*(cell|pin)\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            if match.group(1) == "cell":
                cell, pin = match.group(2), None
            else:
                pin = match.group(2)
            continue
        match = re.match(r'\s*(direction|function)\s*:\s*"?([^";]+)"?\s*;', line)
        if match and cell and pin:
            if match.group(1) == "direction":
                directions[cell][pin] = match.group(2).strip()
            else:
                functions[cell][pin] = match.group(2).strip()
        elif cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
            sequential.add(cell)
except OSError as error:
    fail("netlist", f"no Liberty {args.liberty}: {error}")
    finish()


# Operators by rising precedence: or, xor, and, not
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'&*|+^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def operand():
        token = take()
        if token == "!":
            node = ("not", operand())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("pin", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = operand()
        while peek() in ("&", "*"):
            take()
            node = ("and", node, operand())
        return node

    def differ():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = differ()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, differ())
        return node

    tree = either()
    if peek() is not None:
        raise ValueError(text)
    return tree


# NETLIST
# Values are 0, 1 or None for unknown. Nets are kept as written, escaped names with their backslash.
try:
    source = open(args.netlist).read()
except OSError as error:
    fail("netlist", f"no netlist {args.netlist}: {error}")
    finish()

ports = {}
for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", source, re.M):
    for name in (name.strip() for name in names.split(",")):
        if width:
            high, low = (int(bound) for bound in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind

aliases = {}
for target, driver in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", source, re.M):
    aliases[target.strip()] = driver.strip()

instances = {}
drivers = {}
loads = collections.defaultdict(list)
unknown_cells = set()
for cell, name, body in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", source, re.M | re.S):
    name = name.lstrip("\\")
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
        pins[pin] = [part.strip() for part in net.strip().strip("{}").split(",")] if "{" in net else net.strip()
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if cell in directions:
            direction = directions[cell].get(pin)
        elif cell.startswith("sky130_sram_"):
            direction = "output" if pin.startswith("dout") else "input"
        else:
            direction = None
        if direction is None:
            unknown_cells.add(cell)
            continue
        for bit in (net if isinstance(net, list) else [net]):
            if direction == "output":
                drivers[bit] = (name, pin)
            else:
                loads[bit].append((name, pin))
if not instances:
    fail("netlist", f"no cells read from {args.netlist}")
    finish()
if unknown_cells:
    fail("netlist", "cells or pins not in the Liberty: " + ", ".join(sorted(unknown_cells)[:5]))
    finish()
for target, driver in aliases.items():
    loads[driver].append((None, target))

trees = {}
for cell in {cell for cell, pins in instances.values()}:
    for pin, text in functions.get(cell, {}).items():
        if cell in sequential:
            continue
        try:
            trees[cell, pin] = parse_function(text)
        except ValueError:
            fail("netlist", f"function of {cell} pin {pin} not understood: {text}")
            finish()

RESET_PINS = {"RESET_B": 0, "SET_B": 1}


def is_gate(name):
    return "GCLK" in instances[name][1]


def is_flop(name):
    cell, pins = instances[name]
    return cell in sequential and "CLK" in pins and ("Q" in pins or "Q_N" in pins) and not is_gate(name)


def is_sram(name):
    return instances[name][0].startswith("sky130_sram_")


buffer_pins = {}


def is_buffer(name):
    # One input, and the output is that input or its inverse
    cell, pins = instances[name]
    if cell not in buffer_pins:
        outputs = [pin for pin, direction in directions.get(cell, {}).items() if direction == "output"]
        inputs = [pin for pin, direction in directions.get(cell, {}).items() if direction == "input"]
        buffer_pins[cell] = None
        if len(outputs) == 1 and len(inputs) == 1 and trees.get((cell, outputs[0])) in (("pin", inputs[0]), ("not", ("pin", inputs[0]))):
            buffer_pins[cell] = (inputs[0], outputs[0])
    return buffer_pins[cell]


# VALUES IN A CORE RESET
# scan_en is low and the core reset pin is asserted. A flop whose reset pin is then asserted holds its
# reset value, and every other flop, latch and pin is unknown.
held = {"scan_en": 0, "core_rst_n": 0}
values = {}
resolving = set()


def value(net):
    net = aliases.get(net, net)
    if net in values:
        return values[net]
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return 1
    if net in ports:
        return held.get(net)
    if net in resolving or net not in drivers:
        return None
    resolving.add(net)
    name, pin = drivers[net]
    cell, pins = instances[name]
    result = None
    if (cell, pin) in trees:
        result = evaluate(trees[cell, pin], pins)
    elif is_flop(name):
        for reset_pin, level in RESET_PINS.items():
            if reset_pin in pins and value(pins[reset_pin]) == 0:
                result = level if pin == "Q" else 1 - level
    resolving.discard(net)
    values[net] = result
    return result


def evaluate(tree, pins):
    if tree[0] == "constant":
        return tree[1]
    if tree[0] == "pin":
        return value(pins[tree[1]]) if tree[1] in pins else None
    if tree[0] == "not":
        inner = evaluate(tree[1], pins)
        return None if inner is None else 1 - inner
    left, right = evaluate(tree[1], pins), evaluate(tree[2], pins)
    if tree[0] == "and":
        return 0 if 0 in (left, right) else 1 if (left, right) == (1, 1) else None
    if tree[0] == "or":
        return 1 if 1 in (left, right) else 0 if (left, right) == (0, 0) else None
    return None if None in (left, right) else left ^ right


# CLOCKS AND SOURCES
def source_of(net):
    # Back through buffers, inverters and clock gates, to a port or to the first other driver
    for _ in range(200):
        net = aliases.get(net, net)
        if net in ports:
            return ("port", net)
        if net not in drivers:
            return ("none", net)
        name, pin = drivers[net]
        through = is_buffer(name)
        if through:
            net = instances[name][1][through[0]]
        elif is_gate(name) and pin == "GCLK":
            net = instances[name][1]["CLK"]
        else:
            return ("cell", name)
    return ("none", net)


def clock_of(name):
    pins = instances[name][1]
    for pin in ("CLK", "clk0", "clk1"):
        if pin in pins:
            kind, where = source_of(pins[pin])
            if kind == "port":
                return where
    return None


def gate_sinks(name):
    # Every pin that the gated clock reaches through buffers, inverters and further gates
    sinks = []
    pending = [instances[name][1]["GCLK"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "output":
            sinks.append(("port", net))
        for load, pin in loads.get(net, []):
            if load is None:
                pending.append(pin)
            elif is_buffer(load):
                pending.append(instances[load][1][is_buffer(load)[1]])
            elif is_gate(load) and pin == "CLK":
                pending.append(instances[load][1]["GCLK"])
            else:
                sinks.append((load, pin))
    return sinks


def reset_held(name):
    pins = instances[name][1]
    return any(reset_pin in pins and value(pins[reset_pin]) == 0 for reset_pin in RESET_PINS)


# CELL ROLES
# A clock gate is held on by the core reset if its enable is 1 in a core reset, whatever the
# unknown registers hold. A flop is a reset synchronizer flop if its reset comes straight from a
# pin, and a first synchronizer flop if it has no reset and its data comes straight from a reset pin
# or from a register of another clock. A flop without reset is one gate behind the core reset if
# its data comes from a register that the core reset sets or clears, through buffers and inverters,
# or through one gate with no other input that the core reset reaches.
BANK_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
role_cache = {}
reset_ports = set()
for name, (cell, pins) in instances.items():
    for pin in RESET_PINS:
        if pin in pins and source_of(pins[pin])[0] == "port":
            reset_ports.add(source_of(pins[pin])[1])

# Nets that an assertion of the core reset changes, through gates and the set and clear arcs of flops
core_reached = set()
pending = ["core_rst_n"]
while pending:
    net = pending.pop()
    if net in core_reached:
        continue
    core_reached.add(net)
    for load, pin in loads.get(net, []):
        if load is None:
            pending.append(pin)
            continue
        cell, pins = instances[load]
        if is_flop(load):
            if pin not in RESET_PINS:
                continue
        elif cell in sequential or is_sram(load):
            continue
        for output, direction in directions[cell].items():
            if direction == "output" and isinstance(pins.get(output), str):
                pending.append(pins[output])
if "core_rst_n" not in ports or len(core_reached) < 2:
    fail("netlist", "the core reset pin reaches no cell")
    finish()


def set_by_core_reset(name):
    pins = instances[name][1]
    return is_flop(name) and any(pin in pins and pins[pin] in core_reached for pin in RESET_PINS)


def behind_core_reset(name):
    cell, pins = instances[name]
    if any(pin in pins for pin in RESET_PINS) or "D" not in pins:
        return False
    kind, driver = source_of(pins["D"])
    if kind != "cell":
        return False
    if set_by_core_reset(driver):
        return True
    driver_cell, driver_pins = instances[driver]
    if driver_cell in sequential or is_sram(driver):
        return False
    reached = [net for pin, net in driver_pins.items()
               if directions[driver_cell].get(pin) == "input" and net in core_reached]
    if len(reached) != 1:
        return False
    kind, source = source_of(reached[0])
    return kind == "cell" and set_by_core_reset(source)


def roles_of(name):
    if name in role_cache:
        return role_cache[name]
    cell, pins = instances[name]
    roles = set()
    clock = clock_of(name)
    if is_gate(name):
        sinks = gate_sinks(name)
        if clock == "core_clk":
            roles.add("core_clk clock gates")
        if ("port", "tx_fclk") in sinks:
            roles.add("tx_fclk clock gate")
        elif value(pins["GATE"]) == 1:
            roles.add("clock gates held on by the core reset")
        elif sinks and all(sink != "port" and is_flop(sink) and pin == "CLK" and reset_held(sink) for sink, pin in sinks):
            roles.add("clock gates of registers cleared by the core reset")
        elif sinks and all(sink != "port" and instances[sink][0] == BANK_SRAM for sink, pin in sinks):
            roles.add("bank SRAMs and their clock gates")
    elif is_sram(name):
        if clock == "core_clk":
            roles.add("core_clk SRAMs")
        if cell == BANK_SRAM:
            roles.add("bank SRAMs and their clock gates")
    elif is_flop(name):
        reset_sources = [source_of(pins[pin]) for pin in RESET_PINS if pin in pins]
        if reset_sources and all(kind == "port" for kind, where in reset_sources):
            roles.add("reset synchronizer flops")
        if behind_core_reset(name):
            roles.add("registers without reset one gate behind the core reset")
        if not reset_sources and "D" in pins:
            kind, where = source_of(pins["D"])
            if kind == "port" and where in reset_ports:
                roles.add("first synchronizer flops")
            elif kind == "cell" and instances[where][0] in sequential and None not in (clock, clock_of(where)) \
                    and clock_of(where) != clock:
                roles.add("first synchronizer flops")
    role_cache[name] = roles
    return roles


# Cells by role. A violation at one of the other clock gates or SRAMs after the first release always fails.
role_count = collections.Counter()
for name in instances:
    if is_gate(name) or is_sram(name) or is_flop(name):
        roles = roles_of(name) - {"core_clk clock gates", "core_clk SRAMs"}
        for role in roles:
            role_count[role] += 1
        if not roles and is_gate(name):
            role_count["other clock gates"] += 1
        elif not roles and is_sram(name):
            role_count["other SRAMs"] += 1
counted = [role for entries in EXCUSED.values() for checks, role, reason in entries if not role.startswith("core_clk")]
say("cell roles in the netlist: " + ", ".join(f"{role_count[role]} {role}" for role in counted + ["other clock gates", "other SRAMs"]))
for name, entries in EXCUSED.items():
    for checks, role, reason in entries:
        say(f"excused {name}: {' and '.join(checks)} at {role}. {reason}")


def group_of(instance):
    return re.sub(r"_part\d+\b", "_part*", re.sub(r"\[\d+\]", "[*]", instance))


for run in args.runs:
    corner, stem = run.split(":", 1)

    # SIMULATOR
    try:
        exit_code = int(open(f"{stem}.status").read().strip())
    except (OSError, ValueError):
        exit_code = None
    if exit_code != 0:
        fail(corner, f"the simulator exited with {exit_code}")
    try:
        timing = open(f"{stem}.timing").read().splitlines()
    except OSError:
        timing = []
        fail(corner, f"no digest {stem}.timing of the simulator's log")
    violations = []
    annotated = False
    for line in timing:
        if line.startswith("annotation: "):
            annotated = True
            say(f"{corner}: {line}")
        elif VIOLATION.fullmatch(line):
            violations.append(VIOLATION.fullmatch(line).groups())
        elif line.startswith("error: "):
            fail(corner, line[len("error: "):])
        elif not re.fullmatch(r"violations: \d+", line):
            fail(corner, f"digest line not understood: {line}")
    if not annotated:
        fail(corner, "no SDF annotation in the digest")

    # TESTBENCH
    releases = {}
    assertions = {}
    summary = None
    passed = False
    try:
        bench = open(f"{stem}.log", errors="replace").read().splitlines()
    except OSError:
        bench = []
        fail(corner, f"no log {stem}.log")
    for line in bench:
        if not BENCH_START.match(line):
            continue
        kind = next((name for name, pattern in BENCH_LINES.items() if pattern.fullmatch(line)), None)
        if kind is None:
            fail(corner, f"testbench line not understood: {line}")
            continue
        say(f"{corner}: {line}")
        if kind == "release":
            releases[int(re.match(r"release (\d+)", line).group(1))] = line.endswith("PASS")
        elif kind == "release failure":
            releases[int(re.match(r"release (\d+)", line).group(1))] = False
        elif kind == "assertion":
            assertions[int(re.match(r"assertion (\d+)", line).group(1))] = float(BENCH_LINES["assertion"].fullmatch(line).group(2))
        elif kind in ("stage1 failure", "assertion failure", "unknown"):
            failed = True
        elif kind == "summary":
            summary = [int(value) for value in BENCH_LINES["summary"].fullmatch(line).groups()]
        elif kind == "pass":
            passed = True
    if summary is None:
        fail(corner, "the testbench gave no summary")
    else:
        count, failures = summary
        if count == 0 or sorted(releases) != list(range(count)) or sorted(assertions) != list(range(count)):
            fail(corner, f"the testbench reported {len(releases)} releases and {len(assertions)} assertions of {count}")
        if failures or not all(releases.values()) or not passed:
            fail(corner, f"{failures} failures in the testbench")

    # VIOLATIONS
    first_release = min((float(m.group(2)) for m in (BENCH_LINES["release"].fullmatch(l) for l in bench) if m), default=None)
    windows = {
        "at synchronizer flops": lambda time: True,
        "before the first release": lambda time: first_release is not None and time < first_release,
        "within two periods of an assertion": lambda time: any(0.0 <= time - at <= ASSERTION_WINDOW for at in assertions.values()),
    }
    excused = {name: collections.defaultdict(list) for name in EXCUSED}
    refused = 0
    for time, check, instance, cell, short in violations:
        time = float(time)
        if instance not in instances or instances[instance][0] != cell:
            fail(corner, f"timing violation at {time:.3f} ns: {check} of {instance} ({cell}), a cell not found in the netlist")
            refused += 1
            continue
        roles = roles_of(instance)
        entry = next(((name, checks, role) for name, entries in EXCUSED.items() if windows[name](time)
                      for checks, role, reason in entries if check in checks and role in roles), None)
        if entry is None:
            fail(corner, f"timing violation at {time:.3f} ns: {check} of {instance} ({cell}, "
                         f"{', '.join(sorted(roles)) or 'no listed role'}), short by {short} ns, not excused")
            refused += 1
            continue
        name, checks, role = entry
        excused[name][check, role].append(instance)
    say(f"{corner}: timing violations: " + ", ".join(f"{sum(len(found) for found in excused[name].values())} {name}" for name in EXCUSED)
        + f", {refused} not excused")
    for name in EXCUSED:
        for (check, role), found in sorted(excused[name].items()):
            groups = collections.Counter(group_of(instance) for instance in found)
            say(f"{corner}: {name}, {check} at {role}: {len(found)} on {len(set(found))} cells, "
                + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())))

finish()

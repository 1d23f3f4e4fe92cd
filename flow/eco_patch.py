#!/usr/bin/env python3
"""Functional patch of a routed database from a resynthesized netlist."""
import argparse
import hashlib
import subprocess
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find('{', position)
                close = text.find('}', position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            pins = {}
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                pins[pin.group(1)] = direction.group(1) if direction else 'input'
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split('pin (')[0].split('pin(')[0])
                if function and pins[pin.group(1)] == 'output':
                    functions[pin.group(1)] = re.sub(r'\s+', '', function.group(1))
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[bus.end():bus.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                width = re.search(r'bus_type\s*:\s*"?\w*?(\d+)"?', chunk)
                pins[bus.group(1)] = direction.group(1) if direction else 'input'
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            macro = bool(re.search(r'\bbus\s*\(', body)) or 'memory' in body[:2000]
            cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential or macro}
    return cells


def is_output(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        return False
    base = re.sub(r'\[\d+\]$', '', pin)
    return cell['pins'].get(pin, cell['pins'].get(base)) == 'output'


# NETLISTS
class Netlist:
    def __init__(self):
        self.insts = {}          # name -> [master, {pin: net}]
        self.ports = {}          # port net -> direction
        self.driver = {}         # net -> (inst, pin)
        self.loads = defaultdict(list)

    def index(self, cells):
        self.driver.clear()
        self.loads.clear()
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if is_output(cells, master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def plain(name):
    return name.replace('\\', '')


def read_dump(path):
    netlist = Netlist()
    current = None
    for line in open(path):
        fields = line.split()
        if fields[0] == 'T':
            netlist.ports[plain(fields[3])] = fields[2].lower()
        elif fields[0] == 'I':
            current = [fields[2], {}]
            netlist.insts[plain(fields[1])] = current
        elif fields[0] == 'P':
            current[1][fields[1]] = plain(fields[2])
    return netlist


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(),;.\[\]:={}]")


def verilog_name(token):
    return token[1:].strip() if token.startswith('\\') else token


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    for statement in text.split(';'):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ('input', 'output', 'inout'):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == '[':
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ',':
                    continue
                name = verilog_name(token)
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        netlist.ports[f'{name}[{bit}]'] = head
                else:
                    netlist.ports[name] = head
        elif head in ('module', 'endmodule', 'wire', 'reg', 'assign'):
            if head == 'assign':
                raise SystemExit(f'eco_patch: assign statements are not supported: {statement.strip()[:80]}')
            continue
        elif len(tokens) > 2 and tokens[2] == '(':
            master = tokens[0]
            name = verilog_name(tokens[1])
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] == '.':
                    pin = tokens[position + 1]
                    net_tokens = []
                    position += 3
                    depth = 1
                    while depth:
                        token = tokens[position]
                        if token == '(':
                            depth += 1
                        elif token == ')':
                            depth -= 1
                            if depth == 0:
                                break
                        net_tokens.append(token)
                        position += 1
                    if net_tokens and net_tokens[0] == '{':
                        bits = [verilog_name(t) for t in net_tokens[1:-1] if t != ',']
                        for index, bit in enumerate(bits):
                            pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                    elif net_tokens:
                        net = verilog_name(net_tokens[0])
                        if len(net_tokens) == 4 and net_tokens[1] == '[':
                            net = f'{net}[{net_tokens[2]}]'
                        pins[pin] = net
                position += 1
            netlist.insts[name] = [master, pins]
    return netlist


# SIGNATURES
# Every net gets the values of one random simulation of 1,024 patterns, with register outputs, ports
# and SRAM outputs as the free variables, named alike in both netlists. Synthesis of the new RTL
# maps unchanged logic differently, so nets are matched by these values, not by structure; the
# equivalence proof of the patched netlist then settles what the simulation suggests.
WIDTH = 1024
MASK = (1 << WIDTH) - 1
MARGIN = 64
CLASS_SIZE = 12
RESOURCE_LIMIT = 200000000
UNDECIDED = [0]


def variable(*names):
    digest = hashlib.sha256('/'.join(names).encode()).digest()
    return int.from_bytes(digest, 'little') & MASK


def compile_function(function):
    expression = function.replace('!', '~')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    return eval(f'lambda v: ({expression}) & {MASK}')


def smt_function(function, inputs):
    # Liberty's operators: ! not, & and, | or, ^ xor, with parentheses
    tokens = re.findall(r'[A-Za-z_]\w*|[!&|^()01]', function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(not {primary()})'
        if token == '(':
            inner = disjunction()
            take()
            return inner
        if token in ('0', '1'):
            return 'false' if token == '0' else 'true'
        return inputs[token]

    def conjunction():
        terms = [primary()]
        while peek() == '&':
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f'(and {" ".join(terms)})'

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        result = terms[0]
        for term in terms[1:]:
            result = f'(xor {result} {term})'
        return result

    def disjunction():
        terms = [exclusive()]
        while peek() == '|':
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f'(or {" ".join(terms)})'

    return disjunction()


class Signatures:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[master]['functions'][pin])
        return self.compiled[key]

    def leaf(self, net):
        return net in self.netlist.ports or net not in self.netlist.driver or self.is_register(net)

    def is_register(self, net):
        inst, pin = self.netlist.driver[net]
        master = self.netlist.insts[inst][0]
        return self.cells[master]['sequential'] or pin not in self.cells[master]['functions']

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                self.memo[current] = MASK if current.endswith('1') else 0
                stack.pop()
                continue
            if current in self.netlist.ports and self.netlist.ports[current] == 'input':
                self.memo[current] = variable('port', current)
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = variable('undriven', current)
                stack.pop()
                continue
            inst, pin = driver
            master, pins = self.netlist.insts[inst]
            if self.is_register(current):
                base = re.sub(r'_part\d+$', '', inst)
                if pin == 'Q_N':
                    self.memo[current] = ~variable('register', base, 'Q') & MASK
                else:
                    self.memo[current] = variable('register', base, pin)
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not is_output(self.cells, master, p)}
            waiting = [n for n in inputs.values() if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = self.function(master, pin)({p: self.memo[n] for p, n in inputs.items()})
            stack.pop()
        return self.memo[net]

    def leaf_name(self, net):
        if re.fullmatch(r"1'b[01]", net):
            return None
        if net in self.netlist.ports or net not in self.netlist.driver:
            return f'port {net}'
        inst, pin = self.netlist.driver[net]
        base = re.sub(r'_part\d+$', '', inst)
        return f'register {base} {pin}'

    def support(self, net, limit=400):
        # Leaves of the cone, or None beyond the limit
        seen = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > 4 * limit:
                return None
            if self.leaf(current):
                name = self.leaf_name(current)
                if name:
                    leaves.add(name)
                    if len(leaves) > limit:
                        return None
                continue
            inst, pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[inst]
            stack.extend(n for p, n in pins.items() if not is_output(self.cells, master, p))
        return frozenset(leaves)

    def smt(self, net, prefix, definitions, leaves):
        # Definitions of the cone of net, in order, with leaves shared by name
        done = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                done[current] = 'true' if current.endswith('1') else 'false'
                stack.pop()
                continue
            if self.leaf(current):
                name = self.leaf_name(current)
                symbol = 'v_' + hashlib.sha1(name.encode()).hexdigest()[:16]
                if name.endswith(' Q_N'):
                    base = name[:-4] + ' Q'
                    symbol = 'v_' + hashlib.sha1(base.encode()).hexdigest()[:16]
                    leaves.add(symbol)
                    done[current] = f'(not {symbol})'
                else:
                    leaves.add(symbol)
                    done[current] = symbol
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[inst]
            inputs = {p: n for p, n in pins.items() if not is_output(self.cells, master, p)}
            waiting = [n for n in inputs.values() if n not in done]
            if waiting:
                stack.extend(waiting)
                continue
            symbol = f'{prefix}{len(definitions)}'
            expression = smt_function(self.cells[master]['functions'][pin], {p: done[n] for p, n in inputs.items()})
            definitions.append(f'(define-fun {symbol} () Bool {expression})')
            done[current] = symbol
            stack.pop()
        return done[net]


def proved_equal(first, first_net, second, candidates, solver, inverted=False):
    # One miter per candidate, settled by the SMT solver; anything but unsat is no proof.
    definitions = []
    leaves = set()
    a = first.smt(first_net, 'a', definitions, leaves)
    others = [second.smt(candidate, f'b{index}_', definitions, leaves) for index, candidate in enumerate(candidates)]
    # A resource limit, not a time limit, keeps the answers the same on a loaded machine.
    script = [f'(set-option :rlimit {RESOURCE_LIMIT})'] + [f'(declare-const {leaf} Bool)' for leaf in sorted(leaves)] + definitions
    for other in others:
        target = f'(not {other})' if inverted else other
        script += ['(push)', f'(assert (not (= {a} {target})))', '(check-sat)', '(pop)']
    result = subprocess.run([solver, '-in'], input='\n'.join(script), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(candidates) or any(answer not in ('sat', 'unsat', 'unknown') for answer in answers):
        raise SystemExit(f'eco_patch: the solver gave {result.stdout.strip()[:200]!r} {result.stderr.strip()[:200]!r}')
    UNDECIDED[0] += answers.count('unknown')
    return [answer == 'unsat' for answer in answers]


def register_inputs(cells, master, pins):
    return sorted(p for p in pins if not is_output(cells, master, p) and p not in ('CLK', 'SCD', 'SCE'))


SCAN_MASTER = {'dfrtp': 'sdfrtp', 'dfxtp': 'sdfxtp', 'dfstp': 'sdfstp', 'dfbbp': 'sdfbbp'}


def scan_master(master):
    match = re.fullmatch(r'(sky130_fd_sc_hd__)(\w+?)_(\d+)', master)
    if not match or match.group(2) not in SCAN_MASTER:
        raise SystemExit(f'eco_patch: no scan twin for {master}')
    return f'{match.group(1)}{SCAN_MASTER[match.group(2)]}_1'


def tcl_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='dump of the routed database')
    parser.add_argument('--netlist', required=True, help='resynthesized netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--clock-port', default='core_clk')
    parser.add_argument('--inverter', default='sky130_fd_sc_hd__inv_1')
    parser.add_argument('--buffer', default='sky130_fd_sc_hd__buf_2')
    parser.add_argument('--solver', default='z3')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    routed = read_dump(args.routed)
    new = read_verilog(args.netlist)
    for netlist in (routed, new):
        unknown = {m for m, _ in netlist.insts.values() if m not in cells and not re.search(r'__(fill|tap|decap|diode)', m)}
        if unknown:
            raise SystemExit(f'eco_patch: cells without Liberty: {sorted(unknown)[:5]}')
        netlist.insts = {n: v for n, v in netlist.insts.items() if v[0] in cells}
        netlist.index(cells)

    routed_values = Signatures(routed, cells)
    new_values = Signatures(new, cells)
    by_value = defaultdict(list)
    for net in list(routed.driver) + [p for p, d in routed.ports.items() if d == 'input']:
        by_value[routed_values.value(net)].append(net)

    # Registers of the new netlist whose inputs differ, or read a new register, and new registers
    added_registers = sorted(n for n, (m, _) in new.insts.items() if cells[m]['sequential'] and n not in routed.insts)
    added_names = set(added_registers)
    reads_new = {}

    def new_support(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_new:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                reads_new[current] = False
                stack.pop()
                continue
            if new_values.is_register(current):
                reads_new[current] = driver[0] in added_names
                stack.pop()
                continue
            master, pins = new.insts[driver[0]]
            inputs = [n for p, n in pins.items() if not is_output(cells, master, p)]
            waiting = [n for n in inputs if n not in reads_new]
            if waiting:
                stack.extend(waiting)
                continue
            reads_new[current] = any(reads_new[n] for n in inputs)
            stack.pop()
        return reads_new[net]

    changed = []
    for name, (master, pins) in sorted(new.insts.items()):
        if not cells[master]['sequential'] or name in added_names:
            continue
        routed_pins = routed.insts[name][1]
        for pin in register_inputs(cells, master, pins):
            if pin not in routed_pins or new_support(pins[pin]) or \
                    routed_values.value(routed_pins[pin]) != new_values.value(pins[pin]):
                changed.append((name, pin))
    # The tree builder clones clock gates as NAME_partN.
    missing = [n for n, (m, _) in routed.insts.items() if cells[m]['sequential'] and n not in new.insts
               and re.sub(r'_part\d+$', '', n) not in new.insts]
    if missing:
        raise SystemExit(f'eco_patch: registers of the routed database missing from the new netlist: {missing[:5]}')

    # Copy of the new cones
    # A cone is copied from the new netlist down to nets whose values a routed net already has,
    # or has inverted, and new registers' outputs.
    created_nets = {}
    created_insts = []
    register_nets = set()
    inverter = args.inverter

    classes = {}
    depths = {}

    def depth(net):
        # Gates between the registers or ports and the net, buffers included
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            driver = routed.driver.get(current)
            if driver is None or current in routed.ports or routed_values.is_register(current):
                depths[current] = 0
                stack.pop()
                continue
            master, pins = routed.insts[driver[0]]
            inputs = [n for p, n in pins.items() if not is_output(cells, master, p)]
            waiting = [n for n in inputs if n not in depths]
            if waiting:
                stack.extend(waiting)
                continue
            depths[current] = 1 + max((depths[n] for n in inputs), default=0)
            stack.pop()
        return depths[net]

    def sized(master, old_driver):
        # The new driver of a kept net takes the drive of the one that it replaces.
        match = re.fullmatch(r'(\w+)_(\d+)', master)
        old = re.fullmatch(r'\w+_(\d+)', routed.insts[old_driver][0])
        if not match or not old:
            return master
        sizes = sorted(int(m.rsplit('_', 1)[1]) for m in cells if re.fullmatch(rf'{match.group(1)}_\d+', m))
        fitting = [size for size in sizes if size <= int(old.group(1))]
        return f'{match.group(1)}_{fitting[-1] if fitting else sizes[0]}'

    def add_cell(master, connections, origin):
        name = f'eco_cell_{len(created_insts) + 1}'
        created_insts.append((name, master, connections, origin))

    def mapped(net):
        if net in created_nets:
            return created_nets[net]
        driver = new.driver.get(net)
        if driver and driver[0] in added_names:
            created_nets[net] = net
            register_nets.add(net)
            return net
        value = new_values.value(net)
        if not new_support(net):
            match = proved_match(net, value, False)
            if match:
                created_nets[net] = match
                return match
            match = proved_match(net, ~value & MASK, True)
            if match:
                name = f'eco_net_{len(created_nets) + 1}'
                created_nets[net] = name
                add_cell(inverter, {'A': match, 'Y': name}, 'inverted match')
                return name
        if driver is None or new_values.is_register(net):
            raise SystemExit(f'eco_patch: net {net} has no counterpart in the routed database')
        inst, pin = driver
        master, pins = new.insts[inst]
        name = f'eco_net_{len(created_nets) + 1}'
        created_nets[net] = name
        connections = {}
        for input_pin, input_net in pins.items():
            if not is_output(cells, master, input_pin):
                connections[input_pin] = mapped(input_net)
        connections[pin] = name
        add_cell(master, connections, inst)
        return name

    # A net of the new netlist takes a routed net of the same values only once the solver has
    # proved their cones equal. Nearly constant values, such as decodes and wide compares, agree
    # on most patterns by chance, so their candidates must also read the same leaves.
    rare = defaultdict(list)
    for value, nets in by_value.items():
        if MARGIN <= bin(value).count('1') <= WIDTH - MARGIN:
            continue
        for net in nets:
            support = routed_values.support(net)
            if support:
                rare[(value, support)].append(net)
    proofs = {'proved': 0, 'refuted': 0}

    def proved_match(net, value, inverted):
        if MARGIN <= bin(value).count('1') <= WIDTH - MARGIN:
            candidates = by_value.get(value, [])
        else:
            support = new_values.support(net)
            candidates = rare.get((value, support), []) if support else []
        if not candidates:
            return None
        shallow = min(depth(c) for c in candidates)
        near = sorted((c for c in candidates if depth(c) <= shallow + 2),
                      key=lambda c: (depth(c), len(routed.loads.get(c, [])), c))[:CLASS_SIZE]
        results = proved_equal(new_values, net, routed_values, near, args.solver, inverted)
        proved = [c for c, result in zip(near, results) if result]
        proofs['proved'] += len(proved)
        proofs['refuted'] += len(near) - len(proved)
        if not proved:
            return None
        if len(proved) > 1 and not inverted:
            classes[proved[0]] = proved
        return proved[0]

    # Changed pins, and the same pins of the tree builder's clones of a clock gate
    targets = {}
    clones = defaultdict(list)
    for inst in routed.insts:
        base = re.sub(r'_part\d+$', '', inst)
        if base != inst:
            clones[base].append(inst)
    for name, pin in changed:
        for inst in [name] + sorted(clones.get(name, [])):
            targets[(inst, pin)] = new.insts[name][1][pin]

    def is_buffer(inst):
        master, pins = routed.insts[inst]
        return cells[master]['functions'].get('X') in ('A', '(A)') and set(pins) == {'A', 'X'}

    def root(net):
        while net in routed.driver and is_buffer(routed.driver[net][0]):
            net = routed.insts[routed.driver[net][0]][1]['A']
        return net

    def sinks(net):
        found = []
        for inst, pin in routed.loads.get(net, []):
            if is_buffer(inst):
                found.extend(sinks(routed.insts[inst][1]['X']))
            else:
                found.append((inst, pin))
        return found

    # A net whose every sink through its buffers takes the same new function keeps its buffers and
    # wires: the new cone drives its root, and the old driver is cut off. Other pins are rewired.
    redriven = {}
    for (inst, pin), net in sorted(targets.items()):
        top = root(routed.insts[inst][1][pin])
        if top in redriven or top in routed.ports or top not in routed.driver:
            continue
        if all(targets.get(sink) == net for sink in sinks(top)):
            redriven[top] = net
    old_names = {}
    for top in sorted(redriven):
        old_names[top] = f'eco_net_cut_{len(old_names) + 1}'
        value = routed_values.value(top)
        by_value[value] = [n for n in by_value[value] if root(n) != top]
        if not by_value[value]:
            del by_value[value]

    rewired = []
    redrives = []
    for top, net in sorted(redriven.items()):
        driver = new.driver.get(net)
        if driver is None or new_values.is_register(net) or net in created_nets:
            add_cell(sized(args.buffer, routed.driver[top][0]), {'A': mapped(net), 'X': top}, 'root of a kept net')
        else:
            inst, pin = driver
            master, pins = new.insts[inst]
            connections = {p: mapped(n) for p, n in pins.items() if not is_output(cells, master, p)}
            connections[pin] = top
            add_cell(sized(master, routed.driver[top][0]), connections, inst)
            created_nets[net] = top
        redrives.append((top, old_names[top]))
    for (inst, pin), net in sorted(targets.items()):
        if root(routed.insts[inst][1][pin]) not in redriven:
            rewired.append((inst, pin, mapped(net)))

    registers = []
    clock_value = variable('port', args.clock_port)
    for name in added_registers:
        master, pins = new.insts[name]
        connections = {}
        for pin in register_inputs(cells, master, pins):
            connections[pin] = mapped(pins[pin])
        for pin, net in pins.items():
            if is_output(cells, master, pin):
                connections[pin] = net
                created_nets[net] = net
                register_nets.add(net)
        if new_values.value(pins['CLK']) != clock_value:
            raise SystemExit(f'eco_patch: new register {name} is not clocked by {args.clock_port}')
        registers.append((name, scan_master(master), connections))

    # Leaf nets of the clock tree that the new registers may join
    clock_nets = set()
    for net in by_value.get(clock_value, []):
        if any(p == 'CLK' and cells[routed.insts[i][0]]['sequential'] and 'clkgate' not in routed.insts[i][0]
               for i, p in routed.loads.get(net, [])):
            clock_nets.add(net)
    if added_registers and not clock_nets:
        raise SystemExit('eco_patch: no leaf net of the clock tree found for the new registers')

    # Dead cones of the routed database
    loads = {net: set(items) for net, items in routed.loads.items()}
    for name, pin, _ in rewired:
        old = routed.insts[name][1][pin]
        loads[old].discard((name, pin))
    used = set()
    for _, _, connections, _ in created_insts:
        used.update(connections.values())
    for _, _, connections in registers:
        used.update(connections.values())
    used.update(net for _, _, net in rewired)
    removed = []
    queue = [routed.insts[name][1][pin] for name, pin, _ in rewired]
    for top, cut in redrives:
        inst, pin = routed.driver[top]
        routed.insts[inst][1][pin] = cut
        routed.driver[cut] = (inst, pin)
        queue.append(cut)
    while queue:
        net = queue.pop()
        if loads.get(net) or net in used or net in routed.ports:
            continue
        driver = routed.driver.get(net)
        if driver is None:
            continue
        inst = driver[0]
        master, pins = routed.insts[inst]
        if cells[master]['sequential'] or inst in removed:
            continue
        if any(loads.get(n) or n in used for p, n in pins.items() if is_output(cells, master, p)):
            continue
        removed.append(inst)
        for pin, input_net in pins.items():
            if not is_output(cells, master, pin):
                loads[input_net].discard((inst, pin))
                queue.append(input_net)

    # PATCH SCRIPT
    with open(args.tcl, 'w') as out:
        out.write('set eco_block [ord::get_db_block]\n')
        out.write('set eco_added {}\nset eco_removed {}\nset eco_registers {}\nset eco_clock_nets {}\n')
        nets = sorted(set(n for n in created_nets.values() if n.startswith('eco_net_')) | register_nets |
                      set(cut for _, cut in redrives) |
                      set(n for _, _, c, _ in created_insts for n in c.values() if n.startswith('eco_net_')))
        for net in nets:
            out.write(f'eco_net {{{tcl_name(net)}}}\n')
        for top, cut in redrives:
            out.write(f'eco_cut {{{tcl_name(top)}}} {cut}\n')
        for inst, master, connections, origin in created_insts:
            out.write(f'eco_cell {inst} {master} {{{" ".join(f"{p} {{{tcl_name(n)}}}" for p, n in sorted(connections.items()))}}}\n')
        for name, master, connections in registers:
            out.write(f'eco_register {{{tcl_name(name)}}} {master} '
                      f'{{{" ".join(f"{p} {{{tcl_name(n)}}}" for p, n in sorted(connections.items()))}}}\n')
        for name, pin, net in rewired:
            out.write(f'eco_rewire {{{tcl_name(name)}}} {pin} {{{tcl_name(net)}}}\n')
        for inst in removed:
            out.write(f'eco_remove {{{tcl_name(inst)}}}\n')
        # Nets of equal value, among which the placed patch takes the nearest
        for choice, candidates in sorted(classes.items()):
            out.write(f'eco_class {{{tcl_name(choice)}}} {{{" ".join(f"{{{tcl_name(c)}}}" for c in candidates)}}}\n')
        for net in sorted(clock_nets):
            out.write(f'lappend eco_clock_nets {{{tcl_name(net)}}}\n')

    with open(args.report, 'w') as report:
        report.write(f'registers changed: {len(set(n for n, _ in changed))} ({len(changed)} pins)\n')
        for name, pin in changed:
            report.write(f'  changed {name} {pin}\n')
        report.write(f'registers added: {len(added_registers)}\n')
        for name in added_registers:
            report.write(f'  added {name}\n')
        report.write(f'nets driven anew at their root: {len(redrives)}\n')
        for top, cut in redrives:
            report.write(f'  root {top}, old driver cut to {cut}\n')
        report.write(f'pins rewired: {len(rewired)}\n')
        report.write(f'gates copied: {len(created_insts)}\n')
        report.write(f'candidate nets proved equal: {proofs["proved"]}, refuted: {proofs["refuted"] - UNDECIDED[0]}, '
                     f'undecided: {UNDECIDED[0]}\n')
        for inst, master, _, origin in created_insts:
            report.write(f'  copied {inst} {master} from {origin}\n')
        report.write(f'gates removed: {len(removed)}\n')
        for inst in removed:
            report.write(f'  removed {inst} {routed.insts[inst][0]}\n')
        report.write(f'clock leaf nets: {len(clock_nets)}\n')
    print(open(args.report).read().split('\n  ')[0])



if __name__ == '__main__':
    main()

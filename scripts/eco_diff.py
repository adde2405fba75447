#!/usr/bin/env python3
"""Work out a functional ECO as a small patch to a placed netlist.

Synthesis of the changed RTL draws the gates around a change anew, so the two netlists are compared by
function. Both are simulated on the same patterns, with ports, registers, clock gates and macros as inputs.
A new gate is an old net where an old gate of the same function has the same inputs, or where an old net
shows the same values and an SMT solver proves them equal. Where one old net can take a new function that
gives every register behind it its new input, its readers move to a net with that function. Otherwise the
changed registers get the new gates in front of them, and old gates that are left without loads take the
place of added gates of their function where they can. The patched netlist must then be proved equal to the
RTL by the project's equivalence check.
"""

import argparse
import fnmatch
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
HALF = WIDTH // 2

# cells that the two netlists share by name
NAMED = re.compile(r"^(DFF|SDF|ICG|fakeram)")

CLOCK_PINS = ("CLK", "clk")

# gates that compose a changed net's new function
COMPOSE_CELLS = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R", "not": "INVx1_ASAP7_75t_R"}

# the cell's function, whatever its drive strength and threshold voltage
CELL_CLASS = re.compile(r"x(?:p\d+|\d+)\w*?_ASAP7_75t_\w+$")

# functions whose inputs may be swapped, all of them or within a letter group
SYMMETRIC = re.compile(r"^(AND\d|NAND\d|OR\d|NOR\d|XOR2|XNOR2|MAJ|FA|HA)$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")

# a pin or bus group of a Liberty cell, up to the next group
PIN_GROUP = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)"
                       r"(?=\n\s*(?:pin|bus|ff|latch|statetable|cell)\s*\(|\Z)", re.S)


def cell_class(master):
    return CELL_CLASS.sub("", master)


def read_liberty(paths):
    """pin directions of every cell, and the function of each output of a combinational cell"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            pins = {}
            functions = {}
            for kind, pin, body in PIN_GROUP.findall(block):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
                if direction:
                    pins[pin] = direction.group(1)
                function = re.search(r"(?<!_)\bfunction\s*:\s*\"([^\"]*)\"", body)
                if function and direction and direction.group(1) == "output":
                    functions[pin] = function.group(1)
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", block) is not None
            cells[name] = {"pins": pins, "functions": {} if sequential else functions}
    return cells


def parse_function(text):
    """a Liberty function (!, *, + and brackets) as a tree of nested tuples"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_of_terms():
        terms = [product()]
        while peek() == "+":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def product():
        factors = [factor()]
        while peek() not in (None, "+", ")"):
            if peek() == "*":
                take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", *factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = sum_of_terms()
            take()
            return inner
        if token in ("0", "1"):
            return ("const", token == "1")
        return ("pin", token)

    tree = sum_of_terms()
    if position != len(tokens):
        sys.exit(f"cannot read the function {text}")
    return tree


def python_text(tree):
    kind = tree[0]
    if kind == "pin":
        return tree[1]
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return f"(~{python_text(tree[1])})"
    joiner = " & " if kind == "and" else " | "
    return "(" + joiner.join(python_text(part) for part in tree[1:]) + ")"


def smt_text(tree, terms):
    kind = tree[0]
    if kind == "pin":
        return terms[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], terms)})"
    return f"({kind} " + " ".join(smt_text(part, terms) for part in tree[1:]) + ")"


def compile_function(text):
    tree = parse_function(text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return compile(python_text(tree), text, "eval"), names, tree


class Netlist:
    def __init__(self, path, library):
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.header = ""
        self.read(path)
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in library:
                sys.exit(f"{path}: no Liberty view of {master}")
            directions = library[master]["pins"]
            self.inputs[name] = {}
            self.outputs[name] = {}
            for pin, net in pins.items():
                direction = directions.get(pin) or directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    sys.exit(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    self.outputs[name][pin] = net
                    self.driver[net] = (name, pin)
                else:
                    self.inputs[name][pin] = net
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)

    def expand(self, token):
        if token in self.buses:
            high, low = self.buses[token]
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return [token]

    def value_bits(self, text):
        text = text.strip()
        parts = re.findall(r"\\\S+|[^\s,{}]+", text[1:-1]) if text.startswith("{") else [text]
        bits = []
        for part in parts:
            bits.extend(self.expand(part[1:] if part.startswith("\\") else part))
        return bits

    def read(self, path):
        with open(path) as source:
            text = source.read()
        self.header = text.split(");", 1)[0] + ");\n"
        for kind, high, low, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if high:
                    self.buses[name] = (int(high), int(low))
                for bit in self.expand(name):
                    self.ports[bit] = kind
        if re.search(r"^\s*assign\b", text, re.M):
            sys.exit(f"{path}: assign statements are not read")
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?:,|$)", body.strip()):
                bits = self.value_bits(value)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.cells[name[1:] if name.startswith("\\") else name] = (master, pins)

    def named(self, name):
        return NAMED.match(self.cells[name][0]) is not None

    def gates_in_order(self):
        """unnamed gates, each after the gates that drive it"""
        gates = [name for name in self.cells if not self.named(name)]
        fanout = defaultdict(list)
        waiting = {}
        for name in gates:
            count = 0
            for net in set(self.inputs[name].values()):
                source = self.driver.get(net, ("", ""))[0]
                if source and not self.named(source):
                    fanout[source].append(name)
                    count += 1
            waiting[name] = count
        ready = [name for name in gates if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for load in fanout[name]:
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(order) != len(gates):
            sys.exit(f"{len(gates) - len(order)} gates lie on a combinational loop")
        return order

    def seeds(self):
        """nets that the simulation takes as inputs"""
        nets = [port for port, kind in self.ports.items() if kind == "input"]
        for name in self.cells:
            if self.named(name):
                nets.extend(f"{name}/{pin}" for pin in sorted(self.outputs[name]))
        return nets

    def seed_net(self, seed):
        if "/" in seed and seed not in self.ports:
            name, pin = seed.rsplit("/", 1)
            return self.outputs[name][pin]
        return seed


def seed_values(seeds, salt):
    """Patterns for the seeds. The first half is drawn at random. In the second half, bits that share their
    index modulo a small number mostly share their value, so that words compare equal often enough to tell
    apart functions that differ only when two words match."""
    pool_rng = random.Random(f"{salt}:pool")
    moduli = [1, 2, 4, 8, 16, 32]
    pattern_pools = []
    for pattern in range(HALF):
        modulus = moduli[pattern % len(moduli)]
        pattern_pools.append((modulus, [pool_rng.getrandbits(1) for _ in range(modulus)]))
    by_index = {}
    for index in range(256):
        word = 0
        for pattern, (modulus, bits) in enumerate(pattern_pools):
            if bits[index % modulus]:
                word |= 1 << pattern
        by_index[index] = word
    values = {}
    for seed in seeds:
        rng = random.Random(f"{salt}:{seed}")
        uniform = rng.getrandbits(HALF)
        found = re.findall(r"\[(\d+)\]", seed)
        if found:
            noise = rng.getrandbits(HALF) & rng.getrandbits(HALF) & rng.getrandbits(HALF)
            pooled_word = by_index[int(found[-1]) % 256] ^ noise
        else:
            pooled_word = rng.getrandbits(HALF)
        values[seed] = uniform | (pooled_word << HALF)
    return values


def simulate(netlist, order, library, values, compiled):
    signature = {}
    for seed, value in values.items():
        signature[netlist.seed_net(seed)] = value
    for name in order:
        master, _ = netlist.cells[name]
        functions = library[master]["functions"]
        for pin, net in netlist.outputs[name].items():
            if pin not in functions:
                sys.exit(f"{master} pin {pin} has no function")
            if functions[pin] not in compiled:
                compiled[functions[pin]] = compile_function(functions[pin])
            code, names, _ = compiled[functions[pin]]
            scope = {"MASK": MASK}
            for variable in names:
                scope[variable] = signature[netlist.inputs[name][variable]]
            signature[net] = eval(code, scope) & MASK
    return signature


def input_key(master, pins):
    kind = cell_class(master)
    if SYMMETRIC.match(kind):
        return (kind, tuple(sorted(pins.values())))
    if GROUPED.match(kind):
        groups = defaultdict(list)
        for pin, net in pins.items():
            groups[pin.rstrip("0123456789")].append(net)
        return (kind, tuple((letter, tuple(sorted(nets))) for letter, nets in sorted(groups.items())))
    return (kind, tuple(sorted(pins.items())))


def telling(value):
    """a signature that pins a function down well enough to be looked up by value"""
    ones = bin(value).count("1")
    return 16 <= ones <= WIDTH - 16


class Prover:
    """Equality of nets, proved by an SMT solver on their cones down to the ports, registers and macros.
    Old nets go by their own names; added gates by their new names."""

    def __init__(self, command, old, library, compiled):
        self.old = old
        self.library = library
        self.compiled = compiled
        self.defined = set()
        self.checks = 0
        self.patches = 0
        self.process = subprocess.Popen(command.split(), stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send("(set-option :print-success false)")
        self.send("(set-logic QF_UF)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def tree(self, master, pin):
        function = self.library[master]["functions"][pin]
        if function not in self.compiled:
            self.compiled[function] = compile_function(function)
        return self.compiled[function][2]

    def old_term(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.defined:
                stack.pop()
                continue
            cell, pin = self.old.driver[top]
            if not cell or self.old.named(cell):
                self.send(f"(declare-const |o:{top}| Bool)")
                self.defined.add(top)
                stack.pop()
                continue
            waiting = [net for net in self.old.inputs[cell].values() if net not in self.defined]
            if waiting:
                stack.extend(waiting)
                continue
            terms = {name: f"|o:{net}|" for name, net in self.old.inputs[cell].items()}
            master = self.old.cells[cell][0]
            self.send(f"(define-fun |o:{top}| () Bool {smt_text(self.tree(master, pin), terms)})")
            self.defined.add(top)
            stack.pop()
        return f"|o:{net}|"

    def define(self, name, master, pin, terms):
        self.send(f"(define-fun |n:{name}| () Bool {smt_text(self.tree(master, pin), terms)})")
        return f"|n:{name}|"

    def equal(self, first, second):
        self.checks += 1
        self.send(f"(push 1)\n(assert (not (= {first} {second})))\n(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit(f"the solver answered: {answer}")
        return answer == "unsat"

    def close(self):
        self.send("(exit)")
        self.process.stdin.close()
        self.process.wait()


def embedding(library, compiled, dead_master, new_master):
    """inputs of the dead cell for each input of the new one, or None where the dead cell can't do its
    function; a group of inputs may repeat its last input, so a larger gate of the family serves"""
    dead_cell = library[dead_master]
    new_cell = library[new_master]
    if len(dead_cell["functions"]) != 1 or list(dead_cell["functions"]) != list(new_cell["functions"]):
        return None
    dead_inputs = sorted(pin for pin, direction in dead_cell["pins"].items() if direction == "input")
    new_inputs = sorted(pin for pin, direction in new_cell["pins"].items() if direction == "input")
    groups = defaultdict(list)
    for pin in new_inputs:
        groups[pin.rstrip("0123456789")].append(pin)
    pins = {}
    for pin in dead_inputs:
        group = groups.get(pin.rstrip("0123456789"))
        if not group:
            return None
        number = pin[len(pin.rstrip("0123456789")):]
        pins[pin] = pin if pin in new_inputs else group[-1]
        if number and pin not in new_inputs and int(number) <= len(group):
            return None
    if set(pins.values()) != set(new_inputs):
        return None
    output = list(new_cell["functions"])[0]
    codes = []
    for function in (dead_cell["functions"][output], new_cell["functions"][output]):
        if function not in compiled:
            compiled[function] = compile_function(function)
        codes.append(compiled[function])
    for row in range(1 << len(new_inputs)):
        values = {pin: -((row >> index) & 1) for index, pin in enumerate(new_inputs)}
        dead_scope = {"MASK": -1, **{pin: values[pins[pin]] for pin in dead_inputs}}
        new_scope = {"MASK": -1, **values}
        if (eval(codes[0][0], dead_scope) & 1) != (eval(codes[1][0], new_scope) & 1):
            return None
    return pins


def levels(netlist, order, known):
    """gates in series from the ports, registers and macros to each net, where known may fix a net's level"""
    level = {}
    for name in order:
        depth = 1 + max((level.get(net, 0) for net in netlist.inputs[name].values()), default=0)
        for net in netlist.outputs[name].values():
            level[net] = known(net, depth)
    return level


def rectify(old, old_order, old_value, new, new_value, library, compiled, changed, new_by_value, cost_of,
            level_of, pool=None):
    """Old nets whose function alone can be changed to give every register and output behind them their new
    inputs. Each comes with a net that has the needed values, from either netlist, the cost in added gates
    and the gate levels that it adds in front of the sinks. changed holds the named pins whose inputs
    differ. With a pool of nets, a net may also change for only those of its readers that lead to changed
    pins alone, and its new function may be built from its old one and one or two nets of the pool."""
    readers = defaultdict(list)
    for cell, pins in old.inputs.items():
        for pin, net in pins.items():
            readers[net].append((cell, pin))
    position = {name: index for index, name in enumerate(old_order)}

    # nets in front of the changed pins
    candidates = []
    seen = set()
    stack = [old.inputs[cell][pin] for cell, pin in changed]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        cell = old.driver.get(net, ("", ""))[0]
        if not cell or old.named(cell):
            continue
        candidates.append(net)
        stack.extend(old.inputs[cell].values())

    changed_set = set(changed)
    found = []
    for target in candidates:
        for gates, sinks, moved in reader_groups(old, readers, target, changed_set, pool is not None):
            fit = fit_target(old, old_value, new, new_value, library, compiled, target, gates, sinks, position,
                             new_by_value, cost_of, level_of, pool)
            if fit is not None:
                found.append((target, sinks, gates, fit, moved))
    return found, readers


def reader_groups(old, readers, target, changed_set, partial):
    """the gates and sinks behind all readers of a net, and, where asked, behind only those readers that lead
    to changed pins alone, with the readers that would move to the new net"""
    def behind(start_cells):
        gates = set()
        sinks = set()
        stack = []
        for cell, pin in start_cells:
            if old.named(cell):
                sinks.add((cell, pin))
            elif cell not in gates:
                gates.add(cell)
                stack.extend(old.outputs[cell].values())
        while stack:
            net = stack.pop()
            if old.ports.get(net) == "output":
                sinks.add(("-", net))
            for cell, pin in readers[net]:
                if old.named(cell):
                    sinks.add((cell, pin))
                elif cell not in gates:
                    gates.add(cell)
                    stack.extend(old.outputs[cell].values())
        return gates, sinks

    gates, sinks = behind(readers[target])
    if old.ports.get(target) == "output":
        sinks.add(("-", target))
    if not sinks & changed_set:
        return []
    groups = [(gates, sinks, list(readers[target]))]
    if not partial or sinks <= changed_set:
        return groups
    moved = []
    kept = []
    for reader in readers[target]:
        reader_gates, reader_sinks = behind([reader])
        (moved if reader_sinks and reader_sinks <= changed_set else kept).append(reader)
    if not moved or not kept:
        return groups
    moved_gates, moved_sinks = behind(moved)
    kept_gates, kept_sinks = behind(kept)
    if moved_gates & kept_gates or moved_sinks & kept_sinks:
        return groups
    groups.append((moved_gates, moved_sinks, moved))
    return groups


def fit_target(old, old_value, new, new_value, library, compiled, target, gates, sinks, position, new_by_value,
               cost_of, level_of, pool):
    """the cheapest net, or pool composition, that gives the sinks behind target their new inputs"""
    fits = []
    for forced in (0, MASK):
        value = {target: forced}
        for cell in sorted(gates, key=position.get):
            master = old.cells[cell][0]
            for pin, net in old.outputs[cell].items():
                code, names, _ = compiled[library[master]["functions"][pin]]
                scope = {"MASK": MASK}
                for name in names:
                    source = old.inputs[cell][name]
                    scope[name] = value.get(source, old_value[source])
                value[net] = eval(code, scope) & MASK
        fit = MASK
        for cell, pin in sinks:
            net = old.inputs[cell][pin] if cell != "-" else pin
            wanted = new_value[new_pin_net(new, cell, pin)] if new_pin_net(new, cell, pin) else old_value[net]
            fit &= ~(value.get(net, old_value[net]) ^ wanted) & MASK
        fits.append(fit)
    if fits[0] | fits[1] != MASK:
        return None
    must_one = fits[1] & ~fits[0] & MASK
    must_zero = fits[0] & ~fits[1] & MASK
    care = must_one | must_zero
    # A new net may read the target's old net, whose driver stays, but nothing behind it.
    behind_target = {net for cell in gates for net in old.outputs[cell].values()}
    outputs = behind_target | {target}

    # the latest level at which the new function can arrive without deepening any sink
    distance = {target: 0}
    for cell in sorted(gates, key=position.get):
        steps = [distance[net] for net in old.inputs[cell].values() if net in distance]
        for net in old.outputs[cell].values():
            distance[net] = 1 + max(steps)
    sink_nets = {old.inputs[cell][pin] if cell != "-" else pin for cell, pin in sinks}
    spare = min(level_of("old", net) - distance[net] for net in sink_nets)

    best = None
    for source, values in new_by_value:
        for value, nets in values.items():
            if (value ^ must_one) & care:
                continue
            for net in nets:
                cost = cost_of(source, net, outputs if source == "old" else behind_target)
                if cost is None:
                    continue
                deeper = max(0, level_of(source, net) - spare)
                if best is None or (deeper, cost) < (best[3], best[2]):
                    best = (source, net, cost, deeper)
    if pool is not None:
        composed = compose(old_value[target], must_one, must_zero, pool, outputs, cost_of, spare)
        if composed is not None and (best is None or composed[2] < best[2]):
            best = composed
    return best


def compose(target_value, must_one, must_zero, pool, forbidden, cost_of, spare):
    """The target's old function joined by an AND or an OR gate to a net of the pool, or to two of them
    joined in turn by an AND or an OR gate, where that gives the needed values. The pool holds old and new
    nets with their values, each also inverted at the cost of an inverter."""
    options = []
    for form in ("and", "or"):
        if form == "and":
            if must_one & ~target_value & MASK:
                continue
            ones, zeros = must_one, must_zero & target_value
        else:
            if must_zero & target_value:
                continue
            ones, zeros = must_one & ~target_value & MASK, must_zero
        usable = [entry for entry in pool if entry["source"] == "new" or entry["net"] not in forbidden]
        for entry in usable:
            if entry["value"] & zeros == 0 and entry["value"] & ones == ones:
                options.append((entry["level"] + 1, entry["cost"] + 1, form, None, [entry]))
        low = [entry for entry in usable if entry["value"] & zeros == 0]
        high = [entry for entry in usable if entry["value"] & ones == ones]
        for join, group, test in (("or", low, lambda a, b: (a | b) & ones == ones),
                                  ("and", high, lambda a, b: (a & b) & zeros == 0)):
            if len(group) > 3000:
                continue
            for index, first in enumerate(group):
                for second in group[index + 1:]:
                    if first["net"] == second["net"]:
                        continue
                    if test(first["value"], second["value"]):
                        options.append((max(first["level"], second["level"]) + 2,
                                        first["cost"] + second["cost"] + 2, form, join, [first, second]))
    for level, cost, form, join, parts in sorted(options, key=lambda option: (option[0], option[1])):
        if all(part["source"] == "old" or cost_of("new", part["net"], forbidden) is not None for part in parts):
            return ("compose", (form, join, parts), cost, max(0, level - spare))
    return None


def sinks(netlist, gates):
    """the registers, macros and ports that each of the gates reaches through the others"""
    readers = defaultdict(list)
    for name, pins in netlist.inputs.items():
        for net in set(pins.values()):
            readers[net].append(name)
    found = {}
    for name in gates:
        reached = set()
        stack = [name]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for net in netlist.outputs[cell].values():
                if netlist.ports.get(net) == "output":
                    reached.add(net)
                for reader in readers[net]:
                    if reader in gates:
                        stack.append(reader)
                    elif netlist.named(reader):
                        reached.add(reader)
        found[name] = reached
    return found


def new_pin_net(new, cell, pin):
    """the net on a pin in the new netlist; None for a pin that only layout has, such as a scan input"""
    if cell == "-":
        return pin
    return new.inputs.get(cell, {}).get(pin)


def patched_term(prover, old, target, gates, replacement, sink):
    """the old netlist's term for a pin when target is replaced, defined afresh through the gates behind it"""
    prover.patches += 1
    tag = f"p{prover.patches}"
    terms = {target: replacement}
    cell, pin = sink
    net = old.inputs[cell][pin] if cell != "-" else pin
    stack = [net]
    while stack:
        top = stack[-1]
        if top in terms:
            stack.pop()
            continue
        driver = old.driver.get(top, ("", ""))[0]
        if not driver or driver not in gates:
            terms[top] = prover.old_term(top)
            stack.pop()
            continue
        waiting = [item for item in old.inputs[driver].values() if item not in terms]
        if waiting:
            stack.extend(waiting)
            continue
        master = old.cells[driver][0]
        for output, item in old.outputs[driver].items():
            inputs = {name: terms[source] for name, source in old.inputs[driver].items()}
            prover.send(f"(define-fun |{tag}:{item}| () Bool {smt_text(prover.tree(master, output), inputs)})")
            terms[item] = f"|{tag}:{item}|"
        stack.pop()
    return terms[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the placed design")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--prefix", required=True, help="name prefix of added cells and nets")
    parser.add_argument("--patch", required=True, help="patch for the layout script")
    parser.add_argument("--netlist", help="the old netlist with the patch applied")
    parser.add_argument("--solver", default="z3 -in -smt2", help="SMT solver that reads SMT-LIB 2 on its input")
    parser.add_argument("--tries", type=int, default=4, help="old nets tried for a gate whose values are rare")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that layout rewires, such as the scan outputs (wildcards allowed)")
    parser.add_argument("--limit", type=int, default=0, help="fail above this many added cells")
    parser.add_argument("--compose", action="store_true",
                        help="let a changed net serve only the readers behind changed pins, and build its new "
                             "function from its old one and one or two other nets")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    if old.ports != new.ports:
        sys.exit("the two netlists have different ports")
    old_seeds = set(old.seeds())
    new_seeds = set(new.seeds())
    for seed in new_seeds - old_seeds:
        name = seed.rsplit("/", 1)[0]
        if not new.cells[name][0].startswith(("DFF", "SDF")):
            sys.exit(f"{name} is new, and only new registers can be added")

    compiled = {}
    values = seed_values(sorted(old_seeds | new_seeds), "velella")
    old_order = old.gates_in_order()
    new_order = new.gates_in_order()
    old_value = simulate(old, old_order, library, {seed: values[seed] for seed in old_seeds}, compiled)
    new_value = simulate(new, new_order, library, {seed: values[seed] for seed in new_seeds}, compiled)
    prover = Prover(args.solver, old, library, compiled)

    # old nets: structural duplicates merged, and looked up by their values
    canon = {}
    for seed in old_seeds:
        net = old.seed_net(seed)
        canon[net] = net
    old_by_key = {}
    readers = defaultdict(list)
    for name in old_order:
        master = old.cells[name][0]
        key = input_key(master, {pin: canon[net] for pin, net in old.inputs[name].items()})
        first = old_by_key.setdefault(key, name)
        for pin, net in old.outputs[name].items():
            canon[net] = old.outputs[first][pin] if first != name else net
        if first == name:
            for net in set(old.inputs[name].values()):
                readers[canon[net]].append(name)
    by_value = defaultdict(list)
    for net, value in old_value.items():
        if canon[net] == net:
            by_value[value].append(net)

    # New gates in order. A gate whose inputs and function match an old gate is that gate. Otherwise an old
    # net with the same values is tried, if the solver proves it equal, and the gate is added if none is.
    match = {}
    for seed in new_seeds & old_seeds:
        match[new.seed_net(seed)] = canon[old.seed_net(seed)]
    term = {}
    added = []
    structural = 0
    functional = 0
    refuted = 0

    def term_of(net):
        return prover.old_term(match[net]) if net in match else term[net]

    for name in new_order:
        master = new.cells[name][0]
        inputs = new.inputs[name]
        mapped = {pin: match.get(net) for pin, net in inputs.items()}
        if all(value is not None for value in mapped.values()):
            partner = old_by_key.get(input_key(master, mapped))
            # an old gate whose used output the layout left unconnected cannot stand for it
            if partner is not None and all(pin in old.outputs[partner] for pin in new.outputs[name]):
                structural += 1
                for pin, net in new.outputs[name].items():
                    match[net] = canon[old.outputs[partner][pin]]
                continue
        terms = {pin: term_of(net) for pin, net in inputs.items()}
        near = {reader for value in mapped.values() if value for reader in readers[value]}
        found = {}
        for pin, net in new.outputs[name].items():
            candidates = by_value.get(new_value[net], [])
            if not telling(new_value[net]):
                candidates = [old_net for old_net in candidates if old.driver[old_net][0] in near]
            mine = prover.define(f"{name}/{pin}", master, pin, terms)
            for old_net in candidates[:args.tries]:
                if prover.equal(mine, prover.old_term(old_net)):
                    found[pin] = old_net
                    break
                refuted += 1
            term[net] = mine
        if len(found) == len(new.outputs[name]):
            functional += 1
            for pin, net in new.outputs[name].items():
                match[net] = found[pin]
        else:
            added.append(name)
    added_set = set(added)

    def new_name(cell):
        return args.prefix + cell.strip("_")

    reused_refs = {}

    def net_ref(net):
        """a net of the patched design: an added cell's output, or an old net by its driver"""
        if isinstance(net, tuple):
            cell, pin = old.driver[net[1]]
            return ("old", cell or "-", pin, net[1])
        if net in match:
            old_net = match[net]
            cell, pin = old.driver[old_net]
            return ("old", cell or "-", pin, old_net)
        cell, pin = new.driver[net]
        if cell in reused_refs:
            old_cell = reused_refs[cell]
            return ("old", old_cell, pin, old.outputs[old_cell][pin])
        if cell not in added_set:
            sys.exit(f"net {net} has neither a match nor an added driver")
        return ("new", new_name(cell), pin, f"{new_name(cell)}_{pin}")

    # registers, clock gates, macros and outputs whose inputs changed, as the solver finds
    rewires = []
    added_registers = []
    for name in new.cells:
        if not new.named(name):
            continue
        if name not in old.cells:
            added_registers.append(name)
            continue
        for pin, net in new.inputs[name].items():
            # clock pins follow the clock tree, which the layout built
            if pin in CLOCK_PINS:
                continue
            have = old.inputs[name].get(pin)
            if net in match and match[net] == canon.get(have, have):
                continue
            if new_value[net] == old_value[have] and prover.equal(term_of(net), prover.old_term(have)):
                continue
            rewires.append((name, pin, net))
    for name in old.cells:
        if old.named(name) and name not in new.cells:
            sys.exit(f"{name} is gone from the new netlist")
    for port, kind in new.ports.items():
        if kind != "output" or any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if port in match and match[port] == canon.get(port, port):
            continue
        if new_value[port] == old_value[port] and prover.equal(term_of(port), prover.old_term(port)):
            continue
        rewires.append(("-", port, port))
    # Where one old net can take a new function that fixes every changed pin behind it, its readers are
    # moved to a net with that function instead, which costs fewer gates than new cones for those pins.
    changed = [(cell, pin) for cell, pin, _ in rewires if cell != "-"]
    new_by_value = [("old", defaultdict(list)), ("new", defaultdict(list))]
    for net, value in old_value.items():
        if canon.get(net) == net:
            new_by_value[0][1][value].append(net)
    for net, value in new_value.items():
        if net not in match:
            new_by_value[1][1][value].append(net)

    def cost_of(source, net, forbidden):
        """gates to add for a net, or None where it would read a net whose function changes"""
        if source == "old":
            return None if net in forbidden else 0
        count = 0
        stack = [net]
        seen = set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if item in match:
                if match[item] in forbidden:
                    return None
                continue
            cell = new.driver[item][0]
            if not cell or new.named(cell):
                return None
            count += 1
            stack.extend(new.inputs[cell].values())
        return count

    # Gate levels stand in for timing. Of the nets that fix the same changed pins, the one that puts the
    # fewest levels in front of the registers behind it is taken, and then the one with the fewest gates.
    old_level = levels(old, old_order, lambda net, depth: depth)
    new_level = levels(new, new_order, lambda net, depth: old_level.get(match[net], 0) if net in match else depth)

    def level_of(source, net):
        return old_level.get(net, 0) if source == "old" else new_level.get(net, 0)

    # the pool for compositions: old nets that unmatched new gates read, and cheap unmatched new nets, each
    # also inverted
    pool = None
    if args.compose:
        pool = []
        seen_values = set()
        entries = []
        for name in added:
            for net in new.inputs[name].values():
                if net in match:
                    entries.append(("old", match[net], old_value[match[net]], 0, old_level.get(match[net], 0)))
            for net in new.outputs[name].values():
                cost = cost_of("new", net, set())
                if cost is not None and cost <= 2:
                    entries.append(("new", net, new_value[net], cost, new_level.get(net, 0)))
        for source, net, value, cost, level in sorted(entries, key=lambda entry: (entry[3], entry[4])):
            for inverted in (False, True):
                shown = value ^ MASK if inverted else value
                if shown in seen_values:
                    continue
                seen_values.add(shown)
                pool.append({"source": source, "net": net, "value": shown, "inverted": inverted,
                             "cost": cost + inverted, "level": level + inverted})

    composed = {}

    def compose_cells(target, form, join, parts):
        """added gates for a composition, with the net that carries it"""
        index = len(composed)
        base = f"rect{index}"

        def add_gate(name, master, pins):
            output = f"{name}_Y"
            new.cells[name] = (master, dict(pins, Y=output))
            new.inputs[name] = dict(pins)
            new.outputs[name] = {"Y": output}
            new.driver[output] = (name, "Y")
            terms = {pin: term_of(net) if not isinstance(net, tuple) else prover.old_term(net[1])
                     for pin, net in pins.items()}
            term[output] = prover.define(f"{name}/Y", master, "Y", terms)
            added.append(name)
            added_set.add(name)
            return output

        refs = []
        for number, part in enumerate(parts):
            ref = ("old", part["net"]) if part["source"] == "old" else part["net"]
            if part["inverted"]:
                ref = add_gate(f"{base}_not{number}", COMPOSE_CELLS["not"], {"A": ref})
            refs.append(ref)
        if join is not None:
            refs = [add_gate(f"{base}_{join}", COMPOSE_CELLS[join], {"A": refs[0], "B": refs[1]})]
        net = add_gate(f"{base}_{form}", COMPOSE_CELLS[form], {"A": ("old", target), "B": refs[0]})
        composed[net] = base
        return net

    retargets = []
    if changed:
        found, old_readers = rectify(old, old_order, old_value, new, new_value, library, compiled, changed,
                                     new_by_value, cost_of, level_of, pool)
        found.sort(key=lambda item: (-len(item[1] & set(changed)), item[3][3], item[3][2]))
        taken_sinks = set()
        taken_gates = set()
        for target, target_sinks, gates, (source, net, cost, deeper), moved in found:
            covered = target_sinks & set(changed)
            if target_sinks & taken_sinks or gates & taken_gates or target in taken_gates:
                continue
            if cost >= sum(1 for _ in covered) * 2 and cost > 4:
                continue
            if source == "compose":
                form, join, parts = net
                source, net = "new", compose_cells(target, form, join, parts)
            replacement = prover.old_term(net) if source == "old" else term_of(net)
            wanted = {sink: term_of(new_pin_net(new, *sink)) if new_pin_net(new, *sink) else
                      prover.old_term(old.inputs[sink[0]][sink[1]]) for sink in target_sinks}
            if not all(prover.equal(patched_term(prover, old, target, gates, replacement, sink), wanted[sink])
                       for sink in sorted(target_sinks)):
                continue
            taken_sinks |= target_sinks
            taken_gates |= gates | {target}
            retargets.append((target, source, net, cost, covered, deeper, moved))
        rewires = [(cell, pin, net) for cell, pin, net in rewires if (cell, pin) not in taken_sinks]
        for target, source, net, cost, covered, deeper, moved in retargets:
            for cell, pin in moved:
                rewires.append((cell, pin, ("old", net) if source == "old" else net))
    checks = prover.checks
    prover.close()

    # only the added gates that a rewired pin or an added register reads
    needed = set()
    stack = [net_ref(net)[1] for _, _, net in rewires if net_ref(net)[0] == "new"]
    for name in added_registers:
        stack.extend(net_ref(net)[1] for net in new.inputs[name].values() if net_ref(net)[0] == "new")
    by_new_name = {new_name(name): name for name in added}
    while stack:
        title = stack.pop()
        if title in needed or title not in by_new_name:
            continue
        needed.add(title)
        for net in new.inputs[by_new_name[title]].values():
            reference = net_ref(net)
            if reference[0] == "new":
                stack.append(reference[1])
    unread = len(added) - len(needed)
    added = [name for name in added if new_name(name) in needed]

    # old gates that nothing reads once the patch is in
    loads = defaultdict(int)
    for name, pins in old.inputs.items():
        for net in pins.values():
            loads[net] += 1
    for cell, pin, _ in rewires:
        if cell != "-":
            loads[old.inputs[cell][pin]] -= 1
    for name in added + added_registers:
        for net in new.inputs[name].values():
            reference = net_ref(net)
            if reference[0] == "old":
                loads[reference[3]] += 1
    live = set(old.cells)
    dead = []
    queue = list(old_order)
    while queue:
        name = queue.pop()
        if name not in live:
            continue
        if any(loads[net] > 0 or old.ports.get(net) == "output" for net in old.outputs[name].values()):
            continue
        live.discard(name)
        dead.append(name)
        for net in old.inputs[name].values():
            loads[net] -= 1
            source = old.driver.get(net, ("", ""))[0]
            if source and source in live and not old.named(source):
                queue.append(source)

    # A dead gate takes the place of an added gate where it can do its function, with inputs tied together
    # where it has more, and where it shares an input or a register with it, so that it stays near its old
    # neighbours. Its pins are rewired, and it keeps its place and size.
    old_sinks = sinks(old, set(dead))
    new_sinks = sinks(new, set(added))
    embeddings = {}
    reuse = {}
    taken = set()
    for name in [name for name in new_order if name in set(added)]:
        wanted = {pin: net_ref(net) for pin, net in new.inputs[name].items()}
        best = None
        best_score = 0
        for candidate in dead:
            if candidate in taken:
                continue
            pair = (old.cells[candidate][0], new.cells[name][0])
            if pair not in embeddings:
                embeddings[pair] = embedding(library, compiled, *pair)
            pins = embeddings[pair]
            if pins is None:
                continue
            score = sum(2 for dead_pin, pin in pins.items()
                        if wanted[pin][0] == "old" and old.inputs[candidate][dead_pin] == wanted[pin][3])
            score += len(old_sinks[candidate] & new_sinks[name]) > 0
            if score > best_score:
                best, best_score = candidate, score
        if best is not None:
            reuse[name] = (best, embeddings[(old.cells[best][0], new.cells[name][0])])
            taken.add(best)
            reused_refs[name] = best

    for name, (candidate, pins) in reuse.items():
        for dead_pin, pin in pins.items():
            net = new.inputs[name][pin]
            if net_ref(net)[3] != old.inputs[candidate][dead_pin]:
                rewires.append((candidate, dead_pin, net))
    added = [name for name in added if name not in reuse]
    added_set = set(added)
    rewires = [(cell, pin, net_ref(net)) for cell, pin, net in rewires]
    dead = [name for name in dead if name not in taken]

    with open(args.patch, "w") as patch:
        for name in added:
            patch.write(f"cell {new_name(name)} {new.cells[name][0]}\n")
        for name in added_registers:
            patch.write(f"register {name} {new.cells[name][0]}\n")
        for name in added:
            for pin in sorted(new.outputs[name]):
                patch.write(f"output {new_name(name)} {pin} {new_name(name)}_{pin}\n")
        for name in added_registers:
            for pin in sorted(new.outputs[name]):
                patch.write(f"output {name} {pin} {name}_{pin}\n")
        for name in added:
            for pin, net in sorted(new.inputs[name].items()):
                patch.write(f"input {new_name(name)} {pin} {' '.join(net_ref(net))}\n")
        for name in added_registers:
            for pin, net in sorted(new.inputs[name].items()):
                patch.write(f"input {name} {pin} {' '.join(net_ref(net))}\n")
        for cell, pin, want in rewires:
            patch.write(f"rewire {cell} {pin} {' '.join(want)}\n")
        for name in sorted(dead):
            patch.write(f"dead {name} {old.cells[name][0]}\n")

    if args.netlist:
        write_patched(args.netlist, old, new, added, added_registers, new_name, rewires, net_ref)

    for target, source, net, cost, covered, deeper, moved in retargets:
        readers = "" if len(moved) == len(old_readers[target]) else f" at {len(moved)} of its readers"
        built = f"composition {composed[net]}" if net in composed else f"{source} net {net}"
        print(f"eco: net {target}{readers} takes the function of {built} for {len(covered)} changed pins, "
              f"{cost} gates, {deeper} levels deeper")
    print(f"eco: {len(added)} gates and {len(added_registers)} registers added, {len(reuse)} dead gates reused, "
          f"{len(rewires)} pins rewired, {len(dead)} old gates left without loads; "
          f"{structural} new gates matched by structure, {functional} by proof ({checks} checks, "
          f"{refuted} refuted), {unread} left out as nothing reads them")
    if args.limit and len(added) + len(added_registers) > args.limit:
        print(f"eco: more than {args.limit} cells added")
        sys.exit(1)


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else f"\\{name} "


def write_patched(path, old, new, added, added_registers, new_name, rewires, net_ref):
    """the old netlist with the patch applied, as the layout will hold it"""
    rewired = {(cell, pin): want for cell, pin, want in rewires}
    instances = []
    for name, (master, pins) in old.cells.items():
        connections = []
        for pin, net in pins.items():
            if (name, pin) in rewired:
                net = rewired[(name, pin)][3]
            connections.append((pin, net))
        instances.append((master, name, connections))
    for name in added + added_registers:
        title = new_name(name) if name in added else name
        connections = [(pin, f"{title}_{pin}") for pin in new.outputs[name]]
        connections += [(pin, net_ref(net)[3]) for pin, net in new.inputs[name].items()]
        instances.append((new.cells[name][0], title, connections))
    nets = {net for _, _, connections in instances for _, net in connections}
    with open(path, "w") as out:
        out.write(old.header)
        for port, kind in old.ports.items():
            bus = re.sub(r"\[\d+\]$", "", port)
            if bus in old.buses:
                if port == f"{bus}[{old.buses[bus][1]}]":
                    out.write(f"  {kind} [{old.buses[bus][0]}:{old.buses[bus][1]}] {bus};\n")
            else:
                out.write(f"  {kind} {port};\n")
        for net in sorted(nets - set(old.ports)):
            out.write(f"  wire {escaped(net)};\n")
        for port, kind in old.ports.items():
            if ("-", port) in rewired:
                out.write(f"  assign {port} = {escaped(rewired[('-', port)][3])};\n")

        def text(net):
            return net if net in old.ports else escaped(net)

        for master, name, connections in instances:
            buses = defaultdict(dict)
            pins = []
            for pin, net in connections:
                found = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if found:
                    buses[found.group(1)][int(found.group(2))] = net
                else:
                    pins.append(f".{pin}({text(net)})")
            for bus, bits in buses.items():
                ordered = ", ".join(text(bits[index]) for index in sorted(bits, reverse=True))
                pins.append(f".{bus}({{ {ordered} }})")
            out.write(f"  {master} {escaped(name)} ({', '.join(pins)});\n")
        out.write("endmodule\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Map a gate patch onto the spare cells of a routed layout, for a change made in metal only.

Each net that the patch's rewired pins read is written as one expression of old nets, and the expression is
built from the pool's cell types: NAND2, NOR2, INV, BUF, XOR2 and AO22, which serves as an AND with its
second pair left on the tie net, as an OR with its pins paired, or as an AND-OR. The gates of one expression
go to the group that has them in stock and lies nearest to the cells that they connect to.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

from eco_diff import parse_function, read_liberty

# pool roles by the type that they serve, and their input pins
ROLE_TYPE = {"inv": "INV", "buf": "BUF", "nand2_0": "NAND2", "nand2_1": "NAND2", "nor2_0": "NOR2",
             "nor2_1": "NOR2", "ao22": "AO22", "xor2": "XOR2"}
TYPE_PINS = {"INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "XOR2": ["A", "B"],
             "AO22": ["A1", "A2", "B1", "B2"]}
TIE = ("tie",)


def read_patch(path):
    cells = {}
    outputs = {}
    inputs = defaultdict(dict)
    rewires = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "cell":
            cells[words[1]] = words[2]
        elif words[0] == "output":
            outputs[words[3]] = (words[1], words[2])
        elif words[0] == "input":
            inputs[words[1]][words[2]] = tuple(words[3:7])
        elif words[0] == "rewire":
            rewires.append((words[1], words[2], tuple(words[3:7])))
        elif words[0] in ("dead",):
            continue
        else:
            sys.exit(f"spare_map: cannot read the patch line: {line.strip()}")
    return cells, outputs, inputs, rewires


def expression(reference, cells, outputs, inputs, library):
    """an old net as a leaf, an added gate's output as its function of its inputs"""
    kind, cell, pin, net = reference
    if kind == "old":
        return ("leaf", reference)
    name, output = outputs[net]
    tree = parse_function(library[cells[name]]["functions"][output])

    def substitute(node):
        if node[0] == "pin":
            return expression(inputs[name][node[1]], cells, outputs, inputs, library)
        if node[0] == "const":
            return node
        return (node[0], *[substitute(part) for part in node[1:]])

    return simplify(substitute(tree))


def simplify(node):
    if node[0] in ("leaf", "const"):
        return node
    parts = [simplify(part) for part in node[1:]]
    if node[0] == "not":
        if parts[0][0] == "not":
            return parts[0][1]
        return ("not", parts[0])
    flat = []
    for part in parts:
        flat.extend(part[1:] if part[0] == node[0] else [part])
    return (node[0], *flat) if len(flat) > 1 else flat[0]


class Mapper:
    """spare gates for an expression; a signal is a leaf, a gate by index, or the tie net"""

    def __init__(self):
        self.gates = []
        self.known = {}

    def gate(self, kind, pins):
        key = (kind, tuple(sorted(pins.items())) if kind not in ("AO22",) else tuple(pins.items()))
        if key not in self.known:
            self.gates.append((kind, pins))
            self.known[key] = ("gate", len(self.gates) - 1)
        return self.known[key]

    def build(self, node):
        kind = node[0]
        if kind == "leaf":
            return node
        if kind == "const":
            sys.exit("spare_map: a constant in the patch needs a tie of its own")
        if kind == "not":
            inner = node[1]
            if inner[0] == "and" and len(inner) == 3:
                return self.gate("NAND2", {"A": self.build(inner[1]), "B": self.build(inner[2])})
            if inner[0] == "or" and len(inner) == 3:
                return self.gate("NOR2", {"A": self.build(inner[1]), "B": self.build(inner[2])})
            return self.gate("INV", {"A": self.build(inner)})
        parts = list(node[1:])
        # an AND or an OR of two inverted signals is one NOR2 or NAND2 of the signals
        if kind in ("and", "or") and len(parts) == 2 and all(part[0] == "not" for part in parts):
            return self.gate("NOR2" if kind == "and" else "NAND2",
                             {"A": self.build(parts[0][1]), "B": self.build(parts[1][1])})
        if kind == "and":
            if len(parts) == 4:
                return self.gate("NOR2", {"A": self.build(("not", ("and", parts[0], parts[1]))),
                                          "B": self.build(("not", ("and", parts[2], parts[3])))})
            if len(parts) > 2:
                return self.build(("and", ("and", *parts[:2]), ("and", *parts[2:]) if len(parts) > 3 else parts[2]))
            first, second = parts
            if second[0] == "or" and len(second) == 3:
                first, second = second, first
            if first[0] == "or" and len(first) == 3:
                shared = self.build(second)
                return self.gate("AO22", {"A1": shared, "A2": self.build(first[1]),
                                          "B1": shared, "B2": self.build(first[2])})
            return self.gate("AO22", {"A1": self.build(first), "A2": self.build(second), "B1": TIE, "B2": TIE})
        if kind == "or":
            if len(parts) > 2:
                return self.build(("or", ("or", *parts[:2]), ("or", *parts[2:]) if len(parts) > 3 else parts[2]))
            terms = []
            for part in parts:
                if part[0] == "and" and len(part) == 3 and not all(inner[0] == "not" for inner in part[1:]):
                    terms.append((self.build(part[1]), self.build(part[2])))
                else:
                    signal = self.build(part)
                    terms.append((signal, signal))
            return self.gate("AO22", {"A1": terms[0][0], "A2": terms[0][1], "B1": terms[1][0], "B2": terms[1][1]})
        sys.exit(f"spare_map: no mapping for {kind}")


def read_places(path):
    places = {}
    units = None
    section = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            section = True
        elif section and words[0] == "END":
            break
        elif section and words[0] == "-":
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found is None:
                sys.exit(f"spare_map: {words[1]} has no place in {path}")
            places[words[1].replace("\\", "")] = (int(found.group(1)) / units, int(found.group(2)) / units)
    if not places:
        sys.exit(f"spare_map: no components in {path}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--spares", required=True, help="the pool's list")
    parser.add_argument("--def", dest="def_file", required=True, help="the spare level's routed layout")
    parser.add_argument("--prefix", required=True, help="name prefix of new nets")
    parser.add_argument("--out", required=True, help="patch in spare cells for the metal-only stage")
    parser.add_argument("--used", required=True, help="names of the spares that the change uses")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    cells, outputs, inputs, rewires = read_patch(args.patch)
    places = read_places(args.def_file)

    stock = defaultdict(lambda: defaultdict(list))
    for row in open(args.spares).read().split("\n")[1:]:
        if not row.strip():
            continue
        group, name, master, anchor, lane, x, y = row.split("\t")
        role = name.split("_", 2)[2]
        if role in ROLE_TYPE:
            if name not in places:
                sys.exit(f"spare_map: {name} is not in {args.def_file}")
            stock[group][ROLE_TYPE[role]].append(name)
    if not stock:
        sys.exit(f"spare_map: no spares in {args.spares}")

    def place_of(reference):
        kind, cell, pin, net = reference
        if cell == "-":
            return None
        if cell not in places:
            sys.exit(f"spare_map: {cell} is not in {args.def_file}")
        return places[cell]

    def centre(group):
        points = [places[name] for names in stock[group].values() for name in names]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    roots = {}
    for cell, pin, reference in rewires:
        if reference[0] == "new":
            roots.setdefault(reference, []).append((cell, pin))

    lines = []
    used = []
    net_number = 0
    summary = Counter()
    for root, loads in roots.items():
        mapper = Mapper()
        top = mapper.build(expression(root, cells, outputs, inputs, library))
        needed = Counter(kind for kind, _ in mapper.gates)
        points = [place_of(pin_reference) for gate_kind, pins in mapper.gates for pin_reference in
                  [signal[1] for signal in pins.values() if signal[0] == "leaf"]]
        points += [places[cell.replace("\\", "")] for cell, _ in loads]
        points = [point for point in points if point is not None]

        def wire(group):
            x, y = centre(group)
            return sum(abs(px - x) + abs(py - y) for px, py in points)

        fitting = [group for group in stock if all(len(stock[group][kind]) >= count for kind, count in needed.items())]
        if not fitting:
            sys.exit(f"spare_map: no group holds {dict(needed)} for {root[3]}")
        group = min(fitting, key=wire)

        names = {}
        for index, (kind, pins) in enumerate(mapper.gates):
            names[index] = stock[group][kind].pop(0)
            used.append(names[index])
            summary[kind] += 1
        nets = {}
        for index, (kind, pins) in enumerate(mapper.gates):
            nets[index] = f"{args.prefix}{names[index]}_Y"
            lines.append(f"use {names[index]} {kind}")
            lines.append(f"output {names[index]} Y {nets[index]}")
        for index, (kind, pins) in enumerate(mapper.gates):
            for pin, signal in pins.items():
                if signal == TIE:
                    continue
                if signal[0] == "leaf":
                    lines.append(f"input {names[index]} {pin} {' '.join(signal[1])}")
                else:
                    lines.append(f"input {names[index]} {pin} new {names[signal[1]]} Y {nets[signal[1]]}")
        top_index = top[1]
        for cell, pin in loads:
            lines.append(f"rewire {cell} {pin} new {names[top_index]} Y {nets[top_index]}")
        distance = wire(group) / max(1, len(points))
        print(f"spare_map: {root[3]} as {len(mapper.gates)} spares of group {group} "
              f"({', '.join(f'{count} {kind}' for kind, count in sorted(needed.items()))}), "
              f"{distance:.1f} um on average from the {len(points)} cells that they connect to")
    for cell, pin, reference in rewires:
        if reference[0] != "new":
            lines.append(f"rewire {cell} {pin} {' '.join(reference)}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.used, "w") as out:
        out.write("\n".join(used) + "\n")
    print(f"spare_map: {len(used)} spares used ({', '.join(f'{count} {kind}' for kind, count in sorted(summary.items()))}), "
          f"{len(rewires)} pins rewired")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check the spare cells of a routed layout against the pool's list."""

import argparse
import math
import re
import sys
from collections import defaultdict

LIST_COLUMNS = ["group", "name", "master", "anchor", "lane", "x_um", "y_um"]
SPARE_NAME = re.compile(r"^spare_g(\d+)_\w+$")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
FLOP_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
FLOP_SCAN_PINS = {"CLK", "SE", "SI"}
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
ROTATED = {"W", "E", "FW", "FE"}


class CannotRun(Exception):
    pass


def readable(name):
    return name.replace("\\", "")


def open_text(path, what):
    try:
        return open(path)
    except OSError as error:
        raise CannotRun(f"{what} {path} cannot be opened ({error.strerror})")


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path, "cell LEF") as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise CannotRun(f"{path} line {number}: SIZE cannot be read")
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    if not macros:
        raise CannotRun("the cell LEFs hold no macro")
    return macros


def read_list(path):
    spares = {}
    with open_text(path, "spare list") as source:
        lines = source.read().splitlines()
    if not lines or lines[0].split("\t") != LIST_COLUMNS:
        raise CannotRun(f"{path} does not begin with the columns {' '.join(LIST_COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(LIST_COLUMNS) or not SPARE_NAME.match(fields[1]):
            raise CannotRun(f"{path} line {number} cannot be read: {line.strip()}")
        try:
            group = int(fields[0])
            centre = (float(fields[5]), float(fields[6]))
        except ValueError:
            raise CannotRun(f"{path} line {number} has no number where one belongs: {line.strip()}")
        if group != int(SPARE_NAME.match(fields[1]).group(1)):
            raise CannotRun(f"{path} line {number} puts {fields[1]} in group {group}")
        if fields[1] in spares:
            raise CannotRun(f"{path} line {number} lists {fields[1]} a second time")
        spares[fields[1]] = {"group": group, "master": fields[2], "centre": centre}
    if not spares:
        raise CannotRun(f"{path} lists no spare")
    return spares


def read_used(path):
    used = []
    if not path:
        return used
    with open_text(path, "used list") as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if len(text.split()) != 1:
                raise CannotRun(f"{path} line {number} is not one cell name: {line.strip()}")
            used.append(text)
    return used


def statements(source, path, section):
    """Yield (line number, words) of each statement of a section, which may span lines, up to its END."""
    words = []
    start = None
    for number, line in source:
        part = line.split()
        if not part:
            continue
        if not words and part[0] == "END":
            if part[1:] != [section]:
                raise CannotRun(f"{path} line {number}: {line.strip()} inside {section}")
            return
        if not words:
            if part[0] != "-":
                raise CannotRun(f"{path} line {number} cannot be read in {section}: {line.strip()[:80]}")
            start = number
        words.extend(part)
        if words[-1] == ";":
            yield start, words
            words = []
    raise CannotRun(f"{path} ends inside {section}")


def parse_component(path, number, words):
    if len(words) < 4:
        raise CannotRun(f"{path} line {number}: component statement too short")
    component = {"master": words[2], "status": "UNPLACED", "origin": None, "orient": None}
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            raise CannotRun(f"{path} line {number}: unexpected {words[index]} in component {words[1]}")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise CannotRun(f"{path} line {number}: unreadable place of {words[1]}")
            component["status"] = keyword
            component["origin"] = (int(words[index + 3]), int(words[index + 4]))
            component["orient"] = words[index + 6]
            index += 7
        else:
            index += 2
            while index < len(words) - 1 and words[index] != "+":
                index += 1
    return component


def parse_connections(path, number, words, start, connections):
    """Append the (cell, pin) pairs of a net's words from start; return False once the pairs end."""
    index = start
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            return False
        if word != "(":
            raise CannotRun(f"{path} line {number}: unexpected {word} in a net's connections")
        try:
            close = words.index(")", index)
        except ValueError:
            raise CannotRun(f"{path} line {number}: connection without its closing parenthesis")
        if close < index + 3:
            raise CannotRun(f"{path} line {number}: connection without a pin")
        connections.append((words[index + 1], words[index + 2]))
        index = close + 1
    return True


def whole_number(word, path, number):
    if not word.isdigit():
        raise CannotRun(f"{path} line {number}: {word} is not a count")
    return int(word)


def read_def(path, components_only=False):
    units = None
    components = {}
    nets = {}
    declared = {}
    with open_text(path, "layout") as handle:
        source = enumerate(handle, 1)
        for number, line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = whole_number(words[3], path, number)
            elif words[0] == "COMPONENTS" and len(words) == 3:
                declared["COMPONENTS"] = whole_number(words[1], path, number)
                for start, statement in statements(source, path, "COMPONENTS"):
                    try:
                        components[readable(statement[1])] = parse_component(path, start, statement)
                    except (IndexError, ValueError):
                        raise CannotRun(f"{path} line {start}: component statement cannot be read")
                if components_only:
                    break
            elif words[0] == "NETS" and len(words) == 3:
                if "COMPONENTS" not in declared:
                    raise CannotRun(f"{path} has NETS ahead of COMPONENTS")
                declared["NETS"] = whole_number(words[1], path, number)
                net_count = read_nets(source, path, nets)
                break
    if units is None:
        raise CannotRun(f"{path} has no UNITS line")
    for section in ("COMPONENTS",) if components_only else ("COMPONENTS", "NETS"):
        if section not in declared:
            raise CannotRun(f"{path} has no {section} section")
    if len(components) != declared["COMPONENTS"]:
        raise CannotRun(f"{path} declares {declared['COMPONENTS']} components and holds {len(components)}")
    if not components_only and net_count != declared["NETS"]:
        raise CannotRun(f"{path} declares {declared['NETS']} nets and holds {net_count}")
    return units, components, nets


def read_nets(source, path, nets):
    # Routing takes most of the file, so its lines are only told apart by their first word.
    count = 0
    name = None
    connections = None
    connecting = False
    open_statement = False
    for number, line in source:
        text = line.strip()
        if not text:
            continue
        head = text[0]
        if head == "-":
            if open_statement:
                raise CannotRun(f"{path} line {number}: net {name} does not end with ';'")
            words = text.split()
            if len(words) < 2:
                raise CannotRun(f"{path} line {number}: net without a name")
            name = readable(words[1])
            connections = []
            connecting = parse_connections(path, number, words, 2, connections)
            open_statement = True
            count += 1
        elif head == "(" and connecting:
            connecting = parse_connections(path, number, text.split(), 0, connections)
        elif open_statement and (head == "+" or text.startswith("NEW ")):
            connecting = False
        elif not open_statement and text.split() == ["END", "NETS"]:
            return count
        else:
            raise CannotRun(f"{path} line {number} cannot be read in NETS: {text[:80]}")
        if text.endswith(";"):
            open_statement = False
            connecting = False
            nets[name] = [(readable(cell), pin) for cell, pin in connections]
    raise CannotRun(f"{path} ends inside NETS")


def cell_centre(component, size, units):
    width, height = size
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["origin"]
    return (x / units + width / 2, y / units + height / 2)


def check(args):
    lines = []
    faults = []

    def fault(text):
        faults.append(f"FAIL {text}")

    macros = read_lefs(args.lef)
    spares = read_list(args.list)
    used = set(read_used(args.used))
    units, components, nets = read_def(args.def_file)

    reference = None
    if args.reference:
        reference_units, reference, _ = read_def(args.reference, components_only=True)
        if reference_units != units:
            raise CannotRun(f"{args.reference} has {reference_units} units per um, the layout {units}")

    for name in sorted({spare["master"] for spare in spares.values()}):
        if name not in macros or macros[name]["size"] is None:
            raise CannotRun(f"the cell LEFs have no size for {name}")

    present = [name for name in spares if name in components]
    if not present:
        raise CannotRun(f"none of the {len(spares)} listed spares is in {args.def_file}")

    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for cell, pin in connections:
            pins_of[cell][pin] = net

    def is_tie_output(cell, pin):
        master = components.get(cell, {}).get("master", "")
        return TIE_MASTER.match(master) is not None and pin in ("H", "L")

    def loads(cell, pin, master):
        net = pins_of[cell].get(pin)
        if net is None:
            return None, []
        others = [(other, other_pin) for other, other_pin in nets[net] if (other, other_pin) != (cell, pin)]
        if TIE_MASTER.match(master):
            others = [(other, other_pin) for other, other_pin in others if other not in spares]
        elif FLOP_MASTER.match(master):
            others = [pair for pair in others if not scan_load(*pair)]
        return net, others

    # A hold buffer can stand in a scan link, so the link is followed through buffers to the next scan input.
    def scan_load(cell, pin, depth=0):
        master = components.get(cell, {}).get("master", "")
        if FLOP_MASTER.match(master):
            return pin == "SI"
        if not BUFFER_MASTER.match(master) or master not in macros or depth > 4:
            return False
        outputs = [name for name, info in macros[master]["pins"].items() if info["direction"] == "OUTPUT"]
        net = pins_of[cell].get(outputs[0]) if len(outputs) == 1 else None
        if net is None:
            return False
        others = [pair for pair in nets[net] if pair != (cell, outputs[0])]
        return bool(others) and all(scan_load(*pair, depth + 1) for pair in others)

    # list against layout
    for name in sorted(set(used) - set(spares)):
        fault(f"{name}: listed as used, but not a spare of the list")
    for name in sorted(components):
        if SPARE_NAME.match(name) and name not in spares:
            fault(f"{name}: in the layout, but not in the spare list")

    in_use = {}
    for name in sorted(spares):
        spare = spares[name]
        component = components.get(name)
        if component is None:
            fault(f"{name}: not in the layout")
            continue
        master = component["master"]
        if master != spare["master"]:
            fault(f"{name}: is {master}, the list has {spare['master']}")
        if master not in macros:
            raise CannotRun(f"the cell LEFs have no macro {master}")

        # place
        if component["origin"] is None:
            fault(f"{name}: not placed")
        elif reference is not None:
            theirs = reference.get(name)
            if theirs is None:
                fault(f"{name}: not in the reference layout")
            else:
                if theirs["master"] != master:
                    fault(f"{name}: is {master}, the reference has {theirs['master']}")
                if (theirs["origin"], theirs["orient"]) != (component["origin"], component["orient"]):
                    ours_at = "(%.3f, %.3f) %s" % (component["origin"][0] / units, component["origin"][1] / units,
                                                   component["orient"])
                    theirs_at = "not placed" if theirs["origin"] is None else "(%.3f, %.3f) %s" % (
                        theirs["origin"][0] / units, theirs["origin"][1] / units, theirs["orient"])
                    fault(f"{name}: placed at {ours_at}, the reference has it at {theirs_at}")
        else:
            centre = cell_centre(component, macros[master]["size"], units)
            distance = math.dist(centre, spare["centre"])
            if distance > args.radius:
                fault(f"{name}: {distance:.1f} um from the planned centre of group {spare['group']:02d} "
                      f"({spare['centre'][0]:.3f}, {spare['centre'][1]:.3f}), more than {args.radius:g} um")

        # connections
        pins = macros[master]["pins"]
        inputs = [pin for pin, info in pins.items()
                  if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "OUTPUT"]
        for pin in inputs:
            if pin not in pins_of[name]:
                fault(f"{name}: input {pin} has no net")
            elif len(nets[pins_of[name][pin]]) < 2:
                fault(f"{name}: input {pin} is alone on {pins_of[name][pin]}")
        data_inputs = [pin for pin in inputs if not (FLOP_MASTER.match(master) and pin in FLOP_SCAN_PINS)]
        untied = [(pin, pins_of[name][pin]) for pin in data_inputs
                  if pin in pins_of[name] and not any(is_tie_output(*pair) for pair in nets[pins_of[name][pin]])]
        driven = []
        for pin in outputs:
            net, others = loads(name, pin, master)
            if others:
                driven.append((pin, net, len(others)))
        in_use[name] = bool(driven)

        if name in used:
            if not driven:
                fault(f"{name}: listed as used, but not in use (its output {' '.join(outputs)} drives nothing)")
        else:
            for pin, net in untied:
                fault(f"{name}: not listed as used, but input {pin} is on {net}, which no tie cell drives")
            for pin, net, count in driven:
                fault(f"{name}: not listed as used, but output {pin} drives {count} loads on {net}")

        if FLOP_MASTER.match(master):
            clock = pins_of[name].get("CLK")
            if clock is not None:
                clocked = [cell for cell, pin in nets[clock] if pin == "CLK" and cell != name
                           and cell not in spares and FLOP_MASTER.match(components.get(cell, {}).get("master", ""))]
                if not clocked:
                    fault(f"{name}: CLK is on {clock}, which clocks no other flop")

    # spares in use
    lines.append(f"spare cells of {args.def_file}")
    lines.append("")
    lines.append("spares in use")
    active = [name for name in sorted(spares) if in_use.get(name)]
    for name in active:
        connected = " ".join(f"{pin}={net}" for pin, net in sorted(pins_of[name].items()))
        lines.append(f"  {name:<22} {components[name]['master']:<22} {connected}")
    if not active:
        lines.append("  none")
    lines.append("")

    # counts and area by master
    lines.append("spares by master")
    counts = defaultdict(lambda: [0, 0])
    for name in present:
        counts[components[name]["master"]][0 if in_use.get(name) else 1] += 1
    lines.append(f"  {'master':<22} {'used':>5} {'unused':>7} {'used um2':>10} {'unused um2':>11}")
    totals = [0, 0, 0.0, 0.0]
    for master in sorted(counts):
        width, height = macros[master]["size"]
        area = width * height
        row = [counts[master][0], counts[master][1], counts[master][0] * area, counts[master][1] * area]
        totals = [total + value for total, value in zip(totals, row)]
        lines.append(f"  {master:<22} {row[0]:>5} {row[1]:>7} {row[2]:>10.3f} {row[3]:>11.3f}")
    lines.append(f"  {'total':<22} {totals[0]:>5} {totals[1]:>7} {totals[2]:>10.3f} {totals[3]:>11.3f}")
    lines.append("")

    lines.extend(faults)
    groups = len({spare["group"] for spare in spares.values()})
    if reference is not None:
        placing = f"placed as in {args.reference}"
    else:
        placing = f"placed within {args.radius:g} um of their groups' centres"
    figures = (f"{len(present)} of {len(spares)} spares in {groups} groups, {totals[0]} used and {totals[1]} unused, "
               f"{totals[2] + totals[3]:.3f} um2")
    if faults:
        lines.append(f"spare-cells: FAIL, {len(faults)} faults, {figures}")
    else:
        lines.append(f"spare-cells: PASS, {figures}, {placing}")
    return lines, bool(faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reference", default="")
    parser.add_argument("--used", default="")
    parser.add_argument("--radius", type=float, default=6.0)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        lines, failed = check(args)
        status = 1 if failed else 0
    except CannotRun as error:
        lines = [f"spare-cells: FAIL, the check cannot run: {error}"]
        status = 2
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Tables of the block's pins by edge, with layer and position, read from a routed DEF."""

import argparse
import re
import sys

EDGE_ORDER = ("north", "south", "west", "east")


def read_pins(path):
    """Die size in um and {name: (direction, use, [(layer, x0, y0, x1, y1)])} with shapes in um on the die."""
    units = None
    die = None
    pins = {}
    current = None
    shapes = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[2] / units, numbers[3] / units)
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                name = words[1]
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                current = [name, direction, use]
                shapes = []
            elif in_pins and "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                shapes.append((layer, *numbers[:4]))
            elif in_pins and ("FIXED" in words or "PLACED" in words):
                at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                if orientation != "N":
                    sys.exit(f"pin_table: {current[0]} has orientation {orientation}, only N is read")
                placed = [(layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
                          for layer, x0, y0, x1, y1 in shapes]
                pins[current[0]] = (current[1], current[2], placed)
    if units is None or die is None or not pins:
        sys.exit(f"pin_table: {path} has no units, die area or pins")
    return die, pins


def edge_of(shape, die):
    """The edge that a pin shape touches, and its centre along that edge."""
    _, x0, y0, x1, y1 = shape
    width, height = die
    if abs(y1 - height) < 1e-3:
        return "north", (x0 + x1) / 2
    if abs(y0) < 1e-3:
        return "south", (x0 + x1) / 2
    if abs(x0) < 1e-3:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < 1e-3:
        return "east", (y0 + y1) / 2
    return None, None


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_groups(die, pins):
    """One row for each port or bus: edge, start, name, direction, bits, layer, first, last, pitch, in order."""
    buses = {}
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            sys.exit(f"pin_table: {name} has {len(shapes)} shapes, one is expected")
        edge, along = edge_of(shapes[0], die)
        if edge is None:
            sys.exit(f"pin_table: {name} does not touch the die edge")
        base, index = split_name(name)
        buses.setdefault((base, edge), []).append((index, edge, along, direction, shapes[0][0]))
    rows = []
    for (base, _), bits in buses.items():
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        edges = {bit[1] for bit in bits}
        layers = {bit[4] for bit in bits}
        directions = {bit[3] for bit in bits}
        if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
            for bit in bits:
                rows.append((bit[1], bit[2], f"{base}[{bit[0]}]", bit[3], 1, bit[4], bit[2], bit[2], None, True))
            continue
        positions = [bit[2] for bit in bits]
        steps = {round(later - earlier, 3) for earlier, later in zip(positions, positions[1:])}
        pitch = abs(next(iter(steps))) if len(steps) == 1 else None
        ordered = len(steps) <= 1
        label = base if bits[0][0] is None else f"{base}[{bits[-1][0]}:{bits[0][0]}]"
        rows.append((bits[0][1], min(positions), label, bits[0][3], len(bits), bits[0][4],
                     positions[0], positions[-1], pitch, ordered))
    return rows


def supply_rows(pins):
    rows = []
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in shapes})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        widths = {round(shape[3] - shape[1], 3) for shape in shapes}
        spans = {(round(shape[2], 3), round(shape[4], 3)) for shape in shapes}
        steps = {round(later - earlier, 3) for earlier, later in zip(centres, centres[1:])}
        rows.append((name, use.lower(), "/".join(layers), len(shapes), widths, centres, steps, spans))
    return rows


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def signature(die, pins):
    return die, {name: (direction, [tuple(round(value, 4) if isinstance(value, float) else value for value in shape)
                                    for shape in shapes])
                 for name, (direction, use, shapes) in pins.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the delivered revision")
    parser.add_argument("--compare", action="append", default=[], help="DEF of another revision, whose pins must match")
    parser.add_argument("--label", default="ECO 2", help="revision named in the generated note")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.def_file)
    for other in arguments.compare:
        if signature(*read_pins(other)) != signature(die, pins):
            sys.exit(f"pin_table: the pins of {other} differ from those of {arguments.def_file}")

    lines = [f".. Generated by scripts/pin_table.py from the routed DEF of {arguments.label}. Do not edit.", ""]
    rows = signal_groups(die, pins)
    for edge in EDGE_ORDER:
        edge_rows = sorted((row for row in rows if row[0] == edge), key=lambda row: row[1])
        count = sum(row[4] for row in edge_rows)
        axis = "x" if edge in ("north", "south") else "y"
        lines += [f".. rubric:: {edge.capitalize()} edge, {count} pins", ""]
        table = []
        for _, _, label, direction, bits, layer, first, last, pitch, ordered in edge_rows:
            if bits == 1:
                position = f"{first:.3f}"
            elif ordered:
                position = f"{first:.3f} to {last:.3f}"
            else:
                position = f"{min(first, last):.3f} to {max(first, last):.3f}, not in bit order"
            table.append([f"``{label}``", direction.lower(), str(bits), layer, position,
                          "" if pitch is None else f"{pitch:.3f}"])
        lines += list_table(["Port", "Dir", "Pins", "Layer", f"Centre {axis} (um), lowest bit first", "Pitch (um)"], table,
                            [34, 8, 8, 8, 30, 12])
        lines.append("")

    shape_sizes = {}
    for direction, use, shapes in pins.values():
        if use in ("POWER", "GROUND"):
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        shape_sizes.setdefault(layer, set()).add((round(x1 - x0, 3), round(y1 - y0, 3)))
    lines += [".. rubric:: Signal pin shapes", ""]
    lines += list_table(["Layer", "Width x height (um)", "Pins"],
                        [[layer, ", ".join(f"{w:.3f} x {h:.3f}" for w, h in sorted(sizes)),
                          str(sum(1 for _, use, shapes in pins.values()
                                  if use not in ("POWER", "GROUND") and shapes[0][0] == layer))]
                         for layer, sizes in sorted(shape_sizes.items())], [20, 50, 30])
    lines.append("")

    lines += [".. rubric:: Supply pins", ""]
    table = []
    for name, use, layers, count, widths, centres, steps, spans in supply_rows(pins):
        pitch = ", ".join(f"{step:.3f}" for step in sorted(steps))
        span = ", ".join(f"{low:.3f} to {high:.3f}" for low, high in sorted(spans))
        table.append([f"``{name}``", use, layers, str(count), ", ".join(f"{width:.3f}" for width in sorted(widths)),
                      f"{centres[0]:.3f} to {centres[-1]:.3f}", pitch, span])
    lines += list_table(["Net", "Use", "Layer", "Straps", "Width (um)", "Centre x (um)", "Pitch (um)", "y (um)"],
                        table, [10, 10, 8, 8, 12, 20, 12, 20])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_table: {sum(row[4] for row in rows)} signal pins and {len(supply_rows(pins))} supply nets "
          f"to {arguments.out}")


if __name__ == "__main__":
    main()

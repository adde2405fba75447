#!/usr/bin/env python3
"""Plan the spare cell pool of a routed layout as a gate patch with start places.

Groups stand around each lane's X2 stage, operand select and arbiter, and one each at the request queue and
the miss queue. Each group takes the nearest tile of the standard-cell area that has room in its fill, lies
outside the most congested tenth of the routed tiles and clear of the placement regions, and keeps a tile
clear of the other groups.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

TILE_UM = 8.0

# Cells of a region's group alone may stand in it, and legalization would push a spare out of it, so a group's
# tile keeps this far from every region.
REGION_MARGIN_UM = 3.0

# cells of one group, in the order of the patch: the tie cell drives every gate input and the flop's D
GROUP = [
    ("tielo", "TIELOx1_ASAP7_75t_L", ["L"], []),
    ("inv", "INVx2_ASAP7_75t_L", ["Y"], ["A"]),
    ("buf", "BUFx4_ASAP7_75t_L", ["Y"], ["A"]),
    ("nand2_0", "NAND2x1_ASAP7_75t_L", ["Y"], ["A", "B"]),
    ("nand2_1", "NAND2x1_ASAP7_75t_L", ["Y"], ["A", "B"]),
    ("nor2_0", "NOR2x1_ASAP7_75t_L", ["Y"], ["A", "B"]),
    ("nor2_1", "NOR2x1_ASAP7_75t_L", ["Y"], ["A", "B"]),
    ("ao22", "AO22x1_ASAP7_75t_L", ["Y"], ["A1", "A2", "B1", "B2"]),
    ("xor2", "XOR2x1_ASAP7_75t_L", ["Y"], ["A", "B"]),
    ("flop", "SDFHx1_ASAP7_75t_L", ["QN"], ["D"]),
]

# anchors by register name, and how many groups each takes, for lane N
ANCHORS = [
    ("x2", r"^u_lane{lane}\.u_rate_pipe\.(x2_|w_context)", 3),
    ("select", r"^u_lane{lane}\.u_rate_pipe\.x1_context", 2),
    ("arbiter", r"^u_lane{lane}\.u_arbiter\.", 2),
    ("requests", r"^u_lane{lane}\.u_sch_queue\.", 1),
    ("misses", r"^u_lane{lane}\.u_miss_queue\.", 1),
]

# the lower signal layers, whose use marks a congested tile, with their track pitch in um
LAYER_PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048}

FILL = re.compile(r"^(FILLER|DECAP)")


def read_widths(paths):
    widths = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                widths[master] = float(words[1])
                master = None
    return widths


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    die = None
    rows = []
    regions = []
    cells = {}
    wire = defaultdict(float)
    section = None
    net = None
    layer = None
    last = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(words[2]) / units, float(words[3]) / units, float(words[6]) / units,
                           float(words[7]) / units]
                elif words[0] == "ROW":
                    rows.append((float(words[3]) / units, float(words[4]) / units, words[5],
                                 int(words[7]), float(words[11]) / units))
                elif words[0] in ("COMPONENTS", "NETS", "REGIONS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "REGIONS":
                if words[0] == "-":
                    box = [float(value) / units for value in re.findall(r"-?\d+", line.split(None, 2)[2])[:4]]
                    regions.append((words[1], box))
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    name, master = unescape(words[1]), words[2]
                    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if place is None:
                        raise SystemExit(f"spare_pool: {name} has no place in {path}")
                    cells[name] = (master, float(place.group(2)) / units, float(place.group(3)) / units)
                continue
            # routed wires of the signal nets, a point pair per segment
            if words[0] == "-":
                net = words[1]
                continue
            if "ROUTED" in words or "NEW" in words:
                index = words.index("ROUTED") if "ROUTED" in words else words.index("NEW")
                layer = words[index + 1]
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
                last = None
                for x_text, y_text in points:
                    x = float(x_text) / units if x_text != "*" else last[0]
                    y = float(y_text) / units if y_text != "*" else last[1]
                    if last is not None and layer in LAYER_PITCH:
                        add_segment(wire, layer, last, (x, y))
                    last = (x, y)
    if units is None or die is None or not rows or not cells:
        raise SystemExit(f"spare_pool: {path} lacks units, die, rows or components")
    return die, rows, regions, cells, wire


def add_segment(wire, layer, start, end):
    length = abs(end[0] - start[0]) + abs(end[1] - start[1])
    if length == 0:
        return
    steps = max(1, int(length / (TILE_UM / 4)))
    for step in range(steps):
        fraction = (step + 0.5) / steps
        x = start[0] + (end[0] - start[0]) * fraction
        y = start[1] + (end[1] - start[1]) * fraction
        wire[(layer, int(x // TILE_UM), int(y // TILE_UM))] += length / steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--change", help="gate patch of a pending change, whose pins draw the X2 groups")
    parser.add_argument("--chains", required=True, help="scan chain list of the layout")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--congested", type=float, default=0.10)
    args = parser.parse_args()

    widths = read_widths(args.lef)
    die, rows, regions, cells, wire = read_def(args.def_file)

    # fill and congestion by tile
    fill_width = defaultdict(float)
    fill_moment = defaultdict(lambda: [0.0, 0.0])
    longest_run = defaultdict(float)
    runs = defaultdict(list)
    for name, (master, x, y) in cells.items():
        if FILL.match(master):
            if master not in widths:
                raise SystemExit(f"spare_pool: no width for {master}")
            runs[y].append((x, x + widths[master]))
    for y, spans in runs.items():
        spans.sort()
        start, end = spans[0]
        for left, right in spans[1:] + [(math.inf, math.inf)]:
            if abs(left - end) < 1e-6:
                end = right
                continue
            tile = (int(((start + end) / 2) // TILE_UM), int(y // TILE_UM))
            fill_width[tile] += end - start
            fill_moment[tile][0] += (end - start) * (start + end) / 2
            fill_moment[tile][1] += (end - start) * y
            longest_run[tile] = max(longest_run[tile], end - start)
            start, end = left, right
    use = {}
    for tile in fill_width:
        figures = []
        for layer, pitch in LAYER_PITCH.items():
            capacity = (TILE_UM / pitch) * TILE_UM
            figures.append(wire.get((layer, tile[0], tile[1]), 0.0) / capacity)
        use[tile] = max(figures)
    ranked = sorted(use.values())
    bound = ranked[int(len(ranked) * (1 - args.congested))]

    group_width = sum(widths[master] for _, master, _, _ in GROUP)
    flop_width = widths[GROUP[-1][1]]

    def clear_of_regions(tile):
        low_x, low_y = tile[0] * TILE_UM - REGION_MARGIN_UM, tile[1] * TILE_UM - REGION_MARGIN_UM
        high_x, high_y = low_x + TILE_UM + 2 * REGION_MARGIN_UM, low_y + TILE_UM + 2 * REGION_MARGIN_UM
        return all(high_x <= box[0] or low_x >= box[2] or high_y <= box[1] or low_y >= box[3] for _, box in regions)

    def usable(tile):
        return (tile in use and use[tile] < bound and fill_width[tile] >= 3 * group_width
                and longest_run[tile] >= 2 * flop_width and clear_of_regions(tile))

    # anchors: centre of each unit's registers, and for X2 the pins of the pending change where it has any
    change_cells = set()
    if args.change:
        for line in open(args.change):
            words = line.split()
            if words and words[0] in ("input", "rewire") and words[4] != "-":
                change_cells.add(unescape(words[4]))
            if words and words[0] == "rewire" and words[1] != "-":
                change_cells.add(unescape(words[1]))
    middle = (die[0] + die[2]) / 2
    anchors = []
    for lane in (0, 1):
        for kind, pattern, count in ANCHORS:
            expression = re.compile(pattern.format(lane=lane))
            points = [(x, y) for name, (master, x, y) in cells.items()
                      if expression.match(name) and master.startswith(("SDF", "DFF"))]
            if kind == "x2" and change_cells:
                pins = [cells[name][1:] for name in change_cells if name in cells
                        and (cells[name][1] < middle) == (lane == 0)]
                if pins:
                    points = pins
            if not points:
                raise SystemExit(f"spare_pool: no register matches {pattern.format(lane=lane)}")
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            anchors.append((lane, kind, count, centre, len(points)))

    # groups, the nearest usable tile to each anchor that keeps a tile clear of the others
    taken = []
    groups = []
    for lane, kind, count, centre, size in anchors:
        home = (int(centre[0] // TILE_UM), int(centre[1] // TILE_UM))
        candidates = sorted(use, key=lambda tile: (abs(tile[0] - home[0]) + abs(tile[1] - home[1]),
                                                   -fill_width[tile]))
        for _ in range(count):
            for tile in candidates:
                if usable(tile) and all(max(abs(tile[0] - other[0]), abs(tile[1] - other[1])) > 1 for other in taken):
                    break
            else:
                raise SystemExit(f"spare_pool: no usable tile near {kind} of lane {lane}")
            taken.append(tile)
            groups.append((lane, kind, tile, centre, size))

    chain_of = assign_chains(args.chains, cells, groups, fill_moment, fill_width)

    plan = []
    table = ["group\tname\tmaster\tanchor\tlane\tx_um\ty_um"]
    for index, (lane, kind, tile, centre, size) in enumerate(groups):
        x = fill_moment[tile][0] / fill_width[tile]
        y = fill_moment[tile][1] / fill_width[tile]
        prefix = f"spare_g{index:02d}_"
        tie_net = f"{prefix}tie"
        for role, master, outputs, inputs in GROUP:
            name = prefix + role
            plan.append(f"{'register' if role == 'flop' else 'cell'} {name} {master}")
            plan.append(f"place {name} {x:.3f} {y:.3f}")
            if role == "tielo":
                plan.append(f"output {name} L {tie_net}")
            for pin in inputs:
                plan.append(f"input {name} {pin} new - - {tie_net}")
            if role == "flop":
                plan.append(f"input {name} CLK old - clk clk")
                plan.append(f"chain {name} {chain_of[index]}")
            table.append(f"{index}\t{name}\t{master}\t{kind}\t{lane}\t{x:.3f}\t{y:.3f}")
        print(f"spare_pool: group {index:02d} at ({x:.1f}, {y:.1f}) um for the {kind} of lane {lane}, "
              f"{math.dist((x, y), centre):.1f} um from the centre of {size} registers, "
              f"fill {fill_width[tile]:.1f} um, routing use {use[tile]:.2f}")
    with open(args.plan, "w") as out:
        out.write("\n".join(plan) + "\n")
    with open(args.table, "w") as out:
        out.write("\n".join(table) + "\n")
    print(f"spare_pool: {len(groups)} groups of {len(GROUP)} cells, {len(groups) * len(GROUP)} cells; "
          f"tiles of {TILE_UM:.0f} um above {bound:.2f} routing use (the top {args.congested:.0%}) and within "
          f"{REGION_MARGIN_UM:.0f} um of the {len(regions)} regions are left out")


def assign_chains(path, cells, groups, fill_moment, fill_width):
    """The spare flops' chains, chosen together: every clk chain ends within one flop of the others, and the
    scan wires to the nearest register of each flop's chain are as short as they can be in sum."""
    rows = [row.split("\t") for row in open(path).read().strip().split("\n")[1:]]
    points = defaultdict(list)
    length = defaultdict(int)
    for chain, position, clock, name, *rest in rows:
        if clock != "clk":
            continue
        if name not in cells:
            raise SystemExit(f"spare_pool: {name} of {path} is not in the layout")
        points[chain].append(cells[name][1:])
        length[chain] += 1
    if not points:
        raise SystemExit(f"spare_pool: {path} lists no chain of clk")
    total = sum(length.values()) + len(groups)
    low = total // len(length)

    # one slot for each flop that a chain may take; a slot that the chain needs to reach the shortest length
    # is cheaper by far than any wire, so the assignment fills all of them
    slots = []
    for chain in sorted(length, key=int):
        if length[chain] > low + 1:
            raise SystemExit(f"spare_pool: chain {chain} already holds {length[chain]} flops")
        for number in range(low + 1 - length[chain]):
            slots.append((chain, length[chain] + number < low))
    needed = sum(1 for _, must in slots if must)
    if needed > len(groups) or len(slots) < len(groups):
        raise SystemExit(f"spare_pool: {len(groups)} spare flops cannot balance {len(length)} chains")
    bonus = 1e6
    cost = []
    for index, (lane, kind, tile, centre, size) in enumerate(groups):
        x = fill_moment[tile][0] / fill_width[tile]
        y = fill_moment[tile][1] / fill_width[tile]
        nearest = {chain: min(abs(px - x) + abs(py - y) for px, py in points[chain]) for chain in points}
        cost.append([nearest[chain] - (bonus if must else 0) for chain, must in slots])
    choice = hungarian(cost)
    chain_of = [slots[column][0] for column in choice]
    for index, chain in enumerate(chain_of):
        length[chain] += 1
    print(f"spare_pool: spare flops join clk chains of {min(length.values())} to {max(length.values())} flops, "
          f"{max(cost[row][column] + (bonus if slots[column][1] else 0) for row, column in enumerate(choice)):.1f} um "
          f"at most from the nearest register of their chain")
    return chain_of


def hungarian(cost):
    """column of each row in a least-cost assignment of rows to distinct columns, rows at most columns"""
    rows, columns = len(cost), len(cost[0])
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [math.inf] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = math.inf
            column1 = 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    choice = [0] * rows
    for column in range(1, columns + 1):
        if match[column]:
            choice[match[column] - 1] = column - 1
    return choice


if __name__ == "__main__":
    sys.exit(main())

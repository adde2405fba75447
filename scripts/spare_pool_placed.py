#!/usr/bin/env python3
"""Plan the spare cell pool of a placed layout, before its clock tree, as a gate patch with start places.

The groups, anchors and rules are those of the pool that spare_pool.py plans on a routed layout, with three
differences: the spares go into free sites instead of fill, congestion is the routing use of the trial global
route that placement writes, and the X2 groups anchor on the cells that write the context's rt field in X2.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

from spare_pool import ANCHORS, GROUP, REGION_MARGIN_UM, TILE_UM, assign_chains, unescape

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CUT = re.compile(r"^(SDF|DFF|ASYNC_DFF|ICG|fakeram)")

# The context word's rt field is bits 37:19 and its timer stage bits 118:115 (context_t of the package). At X2
# the rt field of the W register takes the target, its old value or, at a CNP, the target only where the timer
# stage is not 0; the cells on the paths from those three sources to it are the ones that write rt.
CONTEXT_RT = range(19, 38)
CONTEXT_TSTAGE = range(115, 119)
CONTEXT_BIT = re.compile(r"^u_lane(\d)\.u_rate_pipe\.(x2_context|w_context)\[(\d+)\]")
TARGET_BIT = re.compile(r"^u_lane(\d)\.u_rate_pipe\.x2_target\[\d+\]")


def read_lefs(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                pin = None
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words == ["END", macro]:
                macro = None
    return sizes, directions


def read_def(path):
    units = None
    die = None
    rows = []
    regions = []
    cells = {}
    nets = {}
    section = None
    statement = []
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
                    rows.append((float(words[3]) / units, float(words[4]) / units, words[5], int(words[7]),
                                 float(words[11]) / units))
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
            elif section == "COMPONENTS":
                if words[0] == "-":
                    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if place is None:
                        raise SystemExit(f"spare_pool_placed: {unescape(words[1])} has no place in {path}")
                    cells[unescape(words[1])] = (words[2], float(place.group(2)) / units,
                                                 float(place.group(3)) / units)
            else:
                # connections only; the placed layout has no wires yet
                if words[0] == "-":
                    statement = [unescape(words[1]), []]
                    nets[statement[0]] = statement[1]
                    words = words[2:]
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
                statement[1].extend((unescape(cell), pin) for cell, pin in pairs if cell != "PIN")
    if units is None or die is None or not rows or not cells or not nets:
        raise SystemExit(f"spare_pool_placed: {path} lacks units, die, rows, components or nets")
    return die, rows, regions, cells, nets


def free_runs(rows, cells, sizes):
    """Free stretches of each row, as (row y, left, right) in um."""
    by_row = defaultdict(list)
    heights = sorted({height for _, height in sizes.values()})
    row_height = min(height for height in heights if height > 0.1)
    row_spans = defaultdict(list)
    for x, y, orient, count, step in rows:
        row_spans[round(y, 3)].append((x, x + count * step))
    for name, (master, x, y) in cells.items():
        if master not in sizes:
            raise SystemExit(f"spare_pool_placed: no size for {master} of {name}")
        width, height = sizes[master]
        bottom = y
        while bottom < y + height - 1e-6:
            by_row[round(bottom, 3)].append((x, x + width))
            bottom += row_height
    runs = []
    for y, spans in row_spans.items():
        taken = sorted(by_row.get(y, []))
        for left, right in spans:
            edge = left
            for start, end in taken:
                if end <= edge or start >= right:
                    continue
                if start > edge:
                    runs.append((y, edge, start))
                edge = max(edge, end)
            if right > edge:
                runs.append((y, edge, right))
    return runs


def read_routing_use(path):
    usage = defaultdict(dict)
    lines = open(path).read().strip().split("\n")
    if lines[0].split("\t") != ["x_um", "y_um", "layer", "usage", "capacity"]:
        raise SystemExit(f"spare_pool_placed: {path} does not begin with the columns x_um y_um layer usage capacity")
    for line in lines[1:]:
        x, y, layer, used, capacity = line.split("\t")
        if abs(float(x) / TILE_UM - round(float(x) / TILE_UM)) > 1e-6:
            raise SystemExit(f"spare_pool_placed: {path} has tiles of another size than {TILE_UM:g} um")
        if float(capacity) > 0:
            usage[(round(float(x) / TILE_UM), round(float(y) / TILE_UM))][layer] = float(used) / float(capacity)
    return {tile: max(figures.values()) for tile, figures in usage.items()}


def rt_writers(cells, nets, directions, lane):
    """Cells on the paths from the X2 target, rt and timer stage registers to the W register's rt field."""
    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for cell, pin in connections:
            pins_of[cell][pin] = net

    def output(cell, pin):
        return directions[cells[cell][0]].get(pin) == "OUTPUT"

    sources = []
    sinks = []
    for name in cells:
        target = TARGET_BIT.match(name)
        context = CONTEXT_BIT.match(name)
        if target and int(target.group(1)) == lane:
            sources.append(name)
        elif context and int(context.group(1)) == lane:
            bit = int(context.group(3))
            if context.group(2) == "x2_context" and (bit in CONTEXT_RT or bit in CONTEXT_TSTAGE):
                sources.append(name)
            elif context.group(2) == "w_context" and bit in CONTEXT_RT:
                sinks.append(name)
    if not sources or len(sinks) != len(CONTEXT_RT):
        raise SystemExit(f"spare_pool_placed: lane {lane} has {len(sources)} X2 sources and {len(sinks)} rt bits "
                         f"of the W register, {len(CONTEXT_RT)} expected")

    forward = set()
    queue = [net for name in sources for pin, net in pins_of[name].items() if output(name, pin)]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for cell, pin in nets[net]:
            if cell in cells and not output(cell, pin) and not CUT.match(cells[cell][0]) and cell not in forward:
                forward.add(cell)
                for other, next_net in pins_of[cell].items():
                    if output(cell, other) and next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)

    backward = set()
    queue = [pins_of[name]["D"] for name in sinks]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for cell, pin in nets[net]:
            if cell in cells and output(cell, pin) and not CUT.match(cells[cell][0]) and cell not in backward:
                backward.add(cell)
                for other, next_net in pins_of[cell].items():
                    if not output(cell, other) and next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)
    writers = sorted(forward & backward)
    if not writers:
        raise SystemExit(f"spare_pool_placed: no cell of lane {lane} writes rt in X2")
    return writers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routing-use", required=True, help="routing use by tile of the trial global route")
    parser.add_argument("--chains", required=True, help="scan chain list of the placement")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--congested", type=float, default=0.10)
    args = parser.parse_args()

    sizes, directions = read_lefs(args.lef)
    die, rows, regions, cells, nets = read_def(args.def_file)
    use = read_routing_use(args.routing_use)

    # free sites and congestion by tile
    free_width = defaultdict(float)
    free_moment = defaultdict(lambda: [0.0, 0.0])
    longest_run = defaultdict(float)
    for y, left, right in free_runs(rows, cells, sizes):
        tile = (int(((left + right) / 2) // TILE_UM), int(y // TILE_UM))
        free_width[tile] += right - left
        free_moment[tile][0] += (right - left) * (left + right) / 2
        free_moment[tile][1] += (right - left) * y
        longest_run[tile] = max(longest_run[tile], right - left)
    ranked = sorted(use[tile] for tile in free_width if tile in use)
    bound = ranked[int(len(ranked) * (1 - args.congested))]

    group_width = sum(sizes[master][0] for _, master, _, _ in GROUP)
    flop_width = sizes[GROUP[-1][1]][0]

    def clear_of_regions(tile):
        low_x, low_y = tile[0] * TILE_UM - REGION_MARGIN_UM, tile[1] * TILE_UM - REGION_MARGIN_UM
        high_x, high_y = low_x + TILE_UM + 2 * REGION_MARGIN_UM, low_y + TILE_UM + 2 * REGION_MARGIN_UM
        return all(high_x <= box[0] or low_x >= box[2] or high_y <= box[1] or low_y >= box[3] for _, box in regions)

    def usable(tile):
        return (tile in use and use[tile] < bound and free_width[tile] >= 3 * group_width
                and longest_run[tile] >= 2 * flop_width and clear_of_regions(tile))

    # Anchors are the centre of each unit's registers, and for X2 the cells that write rt. The rt bits of the W
    # register can stand on both sides of a bank pair, and the centre of their writers then falls on the
    # macros, so an X2 group takes the tile nearest to any writer instead.
    anchors = []
    for lane in (0, 1):
        for kind, pattern, count in ANCHORS:
            if kind == "x2":
                writers = rt_writers(cells, nets, directions, lane)
                points = [cells[name][1:] for name in writers]
                print(f"spare_pool_placed: {len(writers)} cells write rt in X2 in lane {lane}")
            else:
                expression = re.compile(pattern.format(lane=lane))
                points = [(x, y) for name, (master, x, y) in cells.items()
                          if expression.match(name) and REGISTER.match(master)]
            if not points:
                raise SystemExit(f"spare_pool_placed: no anchor cell for the {kind} of lane {lane}")
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            homes = {(int(x // TILE_UM), int(y // TILE_UM)) for x, y in points} if kind == "x2" else \
                {(int(centre[0] // TILE_UM), int(centre[1] // TILE_UM))}
            anchors.append((lane, kind, count, centre, points, homes))

    # groups, the nearest usable tile to each anchor that keeps a tile clear of the others
    taken = []
    groups = []
    for lane, kind, count, centre, points, homes in anchors:
        candidates = sorted(free_width, key=lambda tile: (min(abs(tile[0] - home[0]) + abs(tile[1] - home[1])
                                                              for home in homes), -free_width[tile]))
        for _ in range(count):
            for tile in candidates:
                if usable(tile) and all(max(abs(tile[0] - other[0]), abs(tile[1] - other[1])) > 1 for other in taken):
                    break
            else:
                raise SystemExit(f"spare_pool_placed: no usable tile near the {kind} of lane {lane}")
            taken.append(tile)
            groups.append((lane, kind, tile, centre, points))

    chain_of = assign_chains(args.chains, cells, groups, free_moment, free_width)

    plan = []
    table = ["group\tname\tmaster\tanchor\tlane\tx_um\ty_um"]
    for index, (lane, kind, tile, centre, points) in enumerate(groups):
        x = free_moment[tile][0] / free_width[tile]
        y = free_moment[tile][1] / free_width[tile]
        if kind == "x2":
            distance = f"{min(math.dist((x, y), point) for point in points):.1f} um from the nearest of"
        else:
            distance = f"{math.dist((x, y), centre):.1f} um from the centre of"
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
        print(f"spare_pool_placed: group {index:02d} in tile ({tile[0]}, {tile[1]}) at ({x:.1f}, {y:.1f}) um for "
              f"the {kind} of lane {lane}, {distance} {len(points)} cells, "
              f"free {free_width[tile]:.1f} um, routing use {use[tile]:.2f}")
    with open(args.plan, "w") as out:
        out.write("\n".join(plan) + "\n")
    with open(args.table, "w") as out:
        out.write("\n".join(table) + "\n")
    print(f"spare_pool_placed: {len(groups)} groups of {len(GROUP)} cells, {len(groups) * len(GROUP)} cells; "
          f"tiles of {TILE_UM:.0f} um above {bound:.2f} routing use (the top {args.congested:.0%}) and within "
          f"{REGION_MARGIN_UM:.0f} um of the {len(regions)} regions are left out")


if __name__ == "__main__":
    sys.exit(main())

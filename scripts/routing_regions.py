#!/usr/bin/env python3
"""Routing use of a trial global route by region of the floorplan: bands by the context macros' extent, lanes by halves,
and the channels between the macros, without the tiles over them."""

import argparse
import re
from collections import defaultdict


def macro_band(def_path):
    """Lowest and highest y of the placed context macros, and the die width, in um."""
    units = 1000.0
    low, high, width = None, None, None
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            width = int(match.group(3)) / units
        match = re.search(r" (fakeram_256x64) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", line)
        if match:
            y = int(match.group(3)) / units
            low = y if low is None else min(low, y)
            high = y + 42.0 if high is None else max(high, y + 42.0)
    if low is None or width is None:
        raise SystemExit(f"{def_path} has no placed macros or no die area")
    return low, high, width


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--use", required=True, help="routing use by tile, as the placement stage writes it")
    parser.add_argument("--def", dest="def_path", required=True, help="a DEF with the macros placed")
    arguments = parser.parse_args()

    low, high, width = macro_band(arguments.def_path)
    tiles = []
    for line in open(arguments.use):
        words = line.split()
        if words[0] == "x_um":
            continue
        if len(words) != 5:
            raise SystemExit(f"unparsed line in {arguments.use}: {line.strip()}")
        tiles.append((float(words[0]), float(words[1]), words[2], int(words[3]), int(words[4])))
    if not tiles:
        raise SystemExit(f"{arguments.use} holds no tiles")

    # The trial route counts a macro's blockage as use, so a tile whose M2 and M4 are full lies over a macro.
    full = defaultdict(set)
    for x, y, layer, usage, capacity in tiles:
        if capacity > 0 and usage >= 0.97 * capacity:
            full[layer].add((x, y))
    covered = full["M2"] & full["M4"]

    totals = defaultdict(lambda: [0, 0])
    worst = defaultdict(float)
    for x, y, layer, usage, capacity in tiles:
        if (x, y) in covered:
            continue
        band = "south" if y + 4.0 < low else "north" if y + 4.0 > high else "channels"
        lane = "lane 0" if x + 4.0 < width / 2 else "lane 1"
        for key in [(band, lane, layer), (band, lane, "M2-M4")]:
            totals[key][0] += usage
            totals[key][1] += capacity
            if capacity > 0:
                worst[key] = max(worst[key], usage / capacity)

    print(f"bands: south below {low:.2f} um, north above {high:.2f} um; {len(covered)} tiles over macros left out")
    print("band\tlane\tlayers\tuse\tworst tile")
    for band in ["north", "channels", "south"]:
        for lane in ["lane 0", "lane 1"]:
            for layer in ["M2", "M3", "M4", "M2-M4"]:
                usage, capacity = totals[(band, lane, layer)]
                if capacity:
                    print(f"{band}\t{lane}\t{layer}\t{100 * usage / capacity:.1f}%\t{100 * worst[(band, lane, layer)]:.1f}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by unit (instance path), with registers and threshold voltages."""

import argparse
import collections
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def unit_of(name, depth):
    name = name.lstrip("\\")
    parts = name.split(".")[:-1]
    if not parts:
        return "(top)"
    return ".".join(parts[:depth])


def kind_of(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("DFF", "SDF")):
        return "register"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("BUF", "HB", "TIEHI", "TIELO")):
        return "buffer"
    return "logic"


def vt_of(cell):
    for suffix, vt in (("_ASAP7_75t_SL", "slvt"), ("_ASAP7_75t_L", "lvt"), ("_ASAP7_75t_R", "rvt")):
        if cell.endswith(suffix):
            return vt
    return None


def count(path, depth):
    units = collections.defaultdict(collections.Counter)
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            unit = units[unit_of(name, depth)]
            kind = kind_of(cell)
            unit[kind] += 1
            if kind != "macro":
                unit["cells"] += 1
                unit[vt_of(cell) or "other_vt"] += 1
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=2, help="levels of the instance path that name a unit")
    parser.add_argument("--json", help="also write the counts here")
    parser.add_argument("--compare", metavar="NETLIST",
                        help="another build of the same design, whose totals are printed beside these")
    args = parser.parse_args()

    units = count(args.netlist, args.depth)
    if not units:
        sys.exit(f"{args.netlist}: no cell instances found")
    total = collections.Counter()
    for counts in units.values():
        total.update(counts)

    columns = ("cells", "register", "logic", "buffer", "clock_gate", "macro")
    print(f"{'unit':32s}" + "".join(f"{column:>11s}" for column in columns))
    for name in sorted(units):
        print(f"{name:32s}" + "".join(f"{units[name][column]:11d}" for column in columns))
    print(f"{'total':32s}" + "".join(f"{total[column]:11d}" for column in columns))
    cells = total["cells"]
    shares = ", ".join(f"{vt} {100.0 * total[vt] / cells:.1f}%" for vt in ("rvt", "lvt", "slvt"))
    print(f"threshold voltages of the standard cells: {shares}")

    other = collections.Counter()
    if args.compare:
        for counts in count(args.compare, args.depth).values():
            other.update(counts)
        print(f"{args.compare}: " + ", ".join(f"{other[column]} {column}" for column in columns)
              + f" ({other['cells'] - cells:+d} cells)")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"units": units, "total": total, "compared": other}, out, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()

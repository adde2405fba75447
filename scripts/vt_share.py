#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(R|L|SL))\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+([A-Za-z]\w*_ASAP7_75t_(R|L|SL))\b", re.M)


def count_cells(path):
    with open(path) as source:
        text = source.read()
    if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
        if section is None:
            sys.exit(f"vt_share: {path} has no end of its COMPONENTS section")
        matches = DEF_CELL.findall(section.group(1))
    else:
        matches = [(master, flavour) for master, flavour, _ in VERILOG_CELL.findall(text)]
    counts = collections.Counter()
    for master, flavour in matches:
        if not PHYSICAL_ONLY.match(master):
            counts[FLAVOURS[flavour]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="Verilog netlist or DEF")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    counts = count_cells(args.layout)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 standard cell found in {args.layout}")

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f}%")
    print(f"{'total':8} {total:8d}")

    share = 100.0 * counts["SLVT"] / total
    if share > args.max_percent:
        print(f"FAIL SLVT share {share:.1f}% over {args.max_percent:g}%")
        sys.exit(1)
    print(f"PASS SLVT share {share:.1f}%, at most {args.max_percent:g}%")


if __name__ == "__main__":
    main()

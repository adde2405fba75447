#!/usr/bin/env python3
"""Print one field of design.json for make and shell scripts (lists as words, plusargs one run a line)."""

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_json.py FIELD (top, files, inc, defines, period_ns, bench.top, bench.files, bench.inc, "
                 "bench.defines, bench.plusargs)")
    with open("design.json") as source:
        design = json.load(source)

    field = sys.argv[1]
    if field == "period_ns":
        print(design["clocks"][0]["period_ns"])
        return
    value = design
    for key in field.split("."):
        value = value.get(key) if isinstance(value, dict) else None
    if value is None:
        return
    if field == "bench.plusargs":
        print("\n".join(value))
    elif isinstance(value, list):
        print(" ".join(str(item) for item in value))
    elif isinstance(value, dict):
        print(" ".join(f"{name}={setting}" for name, setting in value.items()))
    else:
        print(value)


if __name__ == "__main__":
    main()

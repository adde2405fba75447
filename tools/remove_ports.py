#!/usr/bin/env python3
"""Turn output ports of the top module of a flat netlist into plain wires, in place."""

import re
import sys


def main():
    path, ports = sys.argv[1], sys.argv[2:]
    text = open(path).read()
    for port in ports:
        name = re.escape(port)
        declaration = re.compile(r"\boutput\s+(\[[^\]]*\]\s*)?(" + name + r")\s*;")
        if not declaration.search(text):
            sys.exit(f"{path}: no output port {port}")
        text = declaration.sub(lambda match: f"wire {match.group(1) or ''}{match.group(2)};", text, count=1)
        header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [item.strip() for item in match.group(2).split(",")]
        kept = [item for item in names if item.lstrip("\\").strip() != port]
        text = text[:match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]
    open(path, "w").write(text)


if __name__ == "__main__":
    main()

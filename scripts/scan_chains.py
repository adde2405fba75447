#!/usr/bin/env python3
"""Turn a scan chain list into the include file of the scan shift testbench, after matching it with the netlist."""

import argparse
import collections
import re
import sys

CLOCKS = {"clk": 0, "tb_clk": 1}
CHAINS = 16
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_chains(path):
    chains = collections.defaultdict(dict)
    clocks = {}
    problems = []
    with open(path) as source:
        header = source.readline().split()
        if header[:4] != ["chain", "position", "clock", "instance"]:
            sys.exit(f"scan_chains: {path} has no header 'chain position clock instance'")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or not fields[0].isdigit() or not fields[1].isdigit():
                problems.append(f"line {number} unreadable: {line.strip()}")
                continue
            chain, position, clock = int(fields[0]), int(fields[1]), fields[2]
            name = fields[3].replace("\\", "")
            if clock not in CLOCKS:
                problems.append(f"line {number}: chain {chain} on unknown clock {clock}")
            if clocks.setdefault(chain, clock) != clock:
                problems.append(f"line {number}: chain {chain} on both {clocks[chain]} and {clock}")
            if position in chains[chain]:
                problems.append(f"line {number}: chain {chain} position {position} listed twice")
            chains[chain][position] = name
    for chain in range(CHAINS):
        positions = chains.get(chain, {})
        if not positions:
            problems.append(f"chain {chain} is not listed")
        elif sorted(positions) != list(range(len(positions))):
            problems.append(f"chain {chain} positions are not 0 to {len(positions) - 1}")
    extra = sorted(set(chains) - set(range(CHAINS)))
    if extra:
        problems.append(f"chains {extra} beyond the {CHAINS} ports")
    return chains, clocks, problems


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain list written by stitching")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="include file for the testbench")
    args = parser.parse_args()

    chains, clocks, problems = read_chains(args.chains)

    # every scan flop of the netlist is on exactly one listed chain
    with open(args.netlist) as source:
        flops = {name.replace("\\", "").strip(): master for master, name in SCAN_FLOP.findall(source.read())}
    listed = collections.Counter(name for chain in chains.values() for name in chain.values())
    problems += [f"{name} is listed {count} times" for name, count in listed.items() if count > 1]
    problems += [f"{name} is listed but is no scan flop of the netlist" for name in sorted(set(listed) - set(flops))]
    missing = sorted(set(flops) - set(listed))
    problems += [f"{name} ({flops[name]}) is on no listed chain" for name in missing[:20]]
    if len(missing) > 20:
        problems.append(f"{len(missing) - 20} more scan flops are on no listed chain")
    if problems:
        for problem in problems[:40]:
            print(f"scan_chains: {problem}")
        sys.exit(f"scan_chains: {len(problems)} problems in {args.chains}")

    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    with open(args.out, "w") as target:
        target.write(f"localparam int CHAINS = {CHAINS};\n")
        target.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        target.write(f"localparam bit CHAIN_ON_TIMEBASE [CHAINS] = "
                     f"'{{{', '.join(str(CLOCKS[clocks[chain]]) for chain in range(CHAINS))}}};\n\n")
        target.write("task automatic check_flops();\n")
        for chain in range(CHAINS):
            for position in range(lengths[chain]):
                name = chains[chain][position]
                target.write(f'  check_flop({chain}, {position}, "{name}", dut.{escaped(name)}.QN);\n')
        target.write("endtask\n")
    print(f"scan_chains: {sum(lengths)} flops on {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()

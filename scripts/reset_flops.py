#!/usr/bin/env python3
"""Registers that reset makes known, found by a three-valued simulation of the synthesized netlist.

Every register starts unknown. Phase 1 holds both reset pins low for as many edges as the four-state check
of the final netlist gives the resets before it starts to judge the outputs (six clk edges, four tb_clk
edges), with scan_en and scan_mode low and every other input unknown. A register that is known after it
was cleared by reset. Phase 2 releases both resets and runs on with every other input still unknown; a
register's score is the number of phase-2 edges through which it stays known, up to the phase's length.

The scan stitching ends each chain on a register of the best score that its chain holds, so that scan_out
is known from reset on in the functional mode. Macro outputs are unknown throughout. A clock gate whose
enable is unknown makes its registers keep a value only where the new one is the same.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_diff import Netlist, parse_function, read_liberty  # noqa: E402

X = 2
NOT = (1, 0, X)


def ternary(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return 1 if tree[1] else 0
    if kind == "not":
        return NOT[ternary(tree[1], values)]
    parts = [ternary(part, values) for part in tree[1:]]
    if kind == "and":
        if 0 in parts:
            return 0
        return 1 if all(part == 1 for part in parts) else X
    if 1 in parts:
        return 1
    return 0 if all(part == 0 for part in parts) else X


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reset-edges", default="clk=6,tb_clk=4",
                        help="edges of each clock while the resets are held, as clock=count")
    parser.add_argument("--resets", default="rst_n,tb_rst_n")
    parser.add_argument("--held-low", default="scan_en,scan_mode")
    parser.add_argument("--run-edges", type=int, default=8)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    netlist = Netlist(args.netlist, library)
    reset_edges = {clock: int(count) for clock, count in (item.split("=") for item in args.reset_edges.split(","))}
    resets = args.resets.split(",")
    held_low = args.held_low.split(",")

    flops = [name for name, (master, _) in netlist.cells.items() if master.startswith("DFF")]
    gates = [name for name, (master, _) in netlist.cells.items() if library[master]["functions"]]
    macros = [name for name, (master, _) in netlist.cells.items() if master.startswith("fakeram")]
    clock_gates = [name for name, (master, _) in netlist.cells.items() if master.startswith("ICG")]
    for name, (master, _) in netlist.cells.items():
        known = master.startswith(("DFF", "ICG", "fakeram")) or library[master]["functions"]
        if not known:
            sys.exit(f"{name}: no model for {master}")

    # gates in order of evaluation, registers, macros and clock gates cut the graph
    cut = set(flops) | set(macros) | set(clock_gates)
    fanout = defaultdict(list)
    waiting = {}
    for name in gates:
        count = 0
        for net in set(netlist.inputs[name].values()):
            source = netlist.driver.get(net, ("", ""))[0]
            if source and source not in cut:
                fanout[source].append(name)
                count += 1
        waiting[name] = count
    ready = [name for name in gates if waiting[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for load in fanout[name]:
            waiting[load] -= 1
            if waiting[load] == 0:
                ready.append(load)
    if len(order) != len(gates):
        sys.exit(f"{len(gates) - len(order)} gates lie on a combinational loop")
    trees = {}
    for name in order:
        master = netlist.cells[name][0]
        for pin, text in library[master]["functions"].items():
            if text not in trees:
                trees[text] = parse_function(text)

    # clock of each register: its port, and the clock gate that it sits behind, if any
    def clock_of(net):
        gate = None
        for _ in range(64):
            if netlist.ports.get(net) == "input":
                return net, gate
            driver, _ = netlist.driver.get(net, ("", ""))
            if not driver:
                sys.exit(f"clock net {net} has no driver")
            master = netlist.cells[driver][0]
            if master.startswith("ICG"):
                if gate is not None:
                    sys.exit(f"{driver}: clock gates in series")
                gate = driver
                net = netlist.inputs[driver]["CLK"]
            elif re.match(r"^(BUF|INV|HB|CKINV)", master):
                net = next(iter(netlist.inputs[driver].values()))
            else:
                sys.exit(f"clock net {net} is driven by {driver} ({master})")
        sys.exit(f"clock trace from {net} is too deep")

    clocks = {name: clock_of(netlist.inputs[name]["CLK"]) for name in flops}
    for clock in {port for port, _ in clocks.values()}:
        if clock not in reset_edges:
            sys.exit(f"no reset edge count for clock {clock}")

    values = {net: X for net in netlist.driver}
    for name in flops + macros:
        for net in netlist.outputs[name].values():
            values[net] = X

    def settle(inputs):
        for port, kind in netlist.ports.items():
            if kind == "input":
                values[port] = inputs.get(port, X)
        for name in order:
            master, _ = netlist.cells[name]
            pins = {pin: values.get(net, X) for pin, net in netlist.inputs[name].items()}
            for pin, net in netlist.outputs[name].items():
                values[net] = ternary(trees[library[master]["functions"][pin]], pins)

    def edge(active_clocks):
        updates = {}
        for name in flops:
            clock, gate = clocks[name]
            if clock not in active_clocks:
                continue
            enable = 1
            if gate is not None:
                enable_pins = netlist.inputs[gate]
                enable = ternary(("or", ("pin", "ENA"), ("pin", "SE")),
                                 {"ENA": values.get(enable_pins["ENA"], X), "SE": values.get(enable_pins["SE"], X)})
            data = values.get(netlist.inputs[name]["D"], X)
            for pin, net in netlist.outputs[name].items():
                new = NOT[data] if pin == "QN" else data
                old = values[net]
                if enable == 1:
                    updates[net] = new
                elif enable == X:
                    updates[net] = old if old == new else X
        values.update(updates)

    # phase 1: resets held
    inputs = {port: 0 for port in resets + held_low}
    most = max(reset_edges.values())
    for step in range(most):
        settle(inputs)
        edge({clock for clock, count in reset_edges.items() if step < count})
    settle(inputs)

    def known(name):
        return all(values[net] != X for net in netlist.outputs[name].values())

    score = {name: 0 for name in flops if known(name)}
    cleared = len(score)

    # phase 2: resets released, other inputs unknown
    inputs = {port: 1 for port in resets}
    inputs.update({port: 0 for port in held_low})
    alive = set(score)
    for step in range(args.run_edges):
        settle(inputs)
        edge(set(reset_edges))
        settle(inputs)
        alive = {name for name in alive if known(name)}
        for name in alive:
            score[name] = step + 1

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/reset_flops.py from {os.path.basename(args.netlist)}\n")
        out.write("# register\tclock\tedges known after reset release (of %d)\n" % args.run_edges)
        for name in sorted(score):
            out.write(f"{name}\t{clocks[name][0]}\t{score[name]}\n")
    whole = sum(1 for value in score.values() if value == args.run_edges)
    print(f"reset_flops: {cleared} of {len(flops)} registers known after reset, {whole} stay known "
          f"through {args.run_edges} edges with unknown inputs")
    if cleared == 0:
        sys.exit("reset_flops: no register is known after reset")


if __name__ == "__main__":
    main()

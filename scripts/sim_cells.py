#!/usr/bin/env python3
"""Write run-time copies of the ASAP7 cell models for gate-level simulation, one file per threshold voltage."""

import argparse
import glob
import os
import re
import sys

VT_SUFFIXES = ("R", "L", "SL")

# With zero delay, a flop whose clock passes more tree buffers than its neighbour's takes the
# neighbour's new output. A small clock-to-output delay on every storage cell keeps both on the old value.
OUTPUT_DELAY_NS = 0.02


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_RVT", os.path.basename(path)).group(1) for path in sources}
    if not {"AO", "OA", "INVBUF", "SIMPLE", "SEQ"} <= groups:
        sys.exit(f"sim_cells: cell models missing under {args.models} (found {sorted(groups)})")

    text = ""
    for path in sources:
        with open(path) as source:
            text += source.read() + "\n"
    storage_outputs = len(re.findall(r"^\s*buf \((QN?), int_fwire_IQN?\);", text, flags=re.M))
    text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #({OUTPUT_DELAY_NS}) (\2, \3);", text, flags=re.M)
    if storage_outputs == 0:
        sys.exit("sim_cells: no storage cell output found to delay")

    # The primitives are guarded by ifdef, so each copy may carry them.
    os.makedirs(args.out, exist_ok=True)
    for suffix in VT_SUFFIXES:
        copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
        with open(os.path.join(args.out, f"asap7_cells_{suffix}.v"), "w") as target:
            target.write(copy)
    modules = len(re.findall(r"^module ", text, flags=re.M))
    print(f"sim_cells: {modules} cells in {len(VT_SUFFIXES)} threshold voltages, {storage_outputs} storage outputs delayed")


if __name__ == "__main__":
    main()

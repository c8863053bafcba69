#!/usr/bin/env python3
"""Simulation copy of a netlist, with the kit's RVT model names, and its file list."""

import argparse
import os
import re
import sys

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SRAM_MODELS = ["fakeram_256x128.v", "fakeram_256x64.v", "fakeram7_256x32.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("testbench")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    model_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    inputs = [args.netlist, args.testbench]
    inputs += [os.path.join(model_dir, name) for name in KIT_MODELS]
    inputs += [os.path.join(root, "tb/models", name) for name in SRAM_MODELS]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("netlist_sim: missing " + " ".join(missing))

    # The kit models only the RVT flavour, so the LVT and SLVT cells are
    # renamed to their RVT twins, which have the same function and pins.
    with open(args.netlist) as source:
        text = source.read()
    text, renamed = re.subn(r"\b(\w+_ASAP7_75t)_(L|SL)\b", r"\1_R", text)
    if renamed == 0 or not re.search(r"^module\s+sicd\b", text, re.M):
        sys.exit(f"netlist_sim: {args.netlist} holds no module sicd with kit cells")

    os.makedirs(args.out_dir, exist_ok=True)
    copy = os.path.join(args.out_dir, "netlist.v")
    with open(copy, "w") as target:
        target.write(text)

    with open(os.path.join(args.out_dir, "files.f"), "w") as listing:
        listing.write(os.path.abspath(args.testbench) + "\n")
        listing.write(os.path.abspath(copy) + "\n")
        for name in SRAM_MODELS:
            listing.write(os.path.join(root, "tb/models", name) + "\n")
        for name in KIT_MODELS:
            listing.write("-v " + os.path.join(model_dir, name) + "\n")
    print(f"netlist_sim: {args.netlist}, {renamed} cell names mapped to RVT")


if __name__ == "__main__":
    main()

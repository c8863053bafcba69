#!/usr/bin/env python3
"""Fan-in cone sizes of the ECO's registers in two synthesized netlists (the ECO plan's cell counts)."""

import argparse
import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def is_sequential(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "fakeram"))


def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module sicd"):]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name.lstrip("\\")] = (cell, pins)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(pin):
                drivers[net] = name
    return instances, drivers


def fan_in(instances, drivers, name):
    """Combinational cells behind every data and enable pin of one register or gate."""
    cell, pins = instances[name]
    stack = [net for pin, net in pins.items() if not is_output(pin) and pin not in ("CLK", "clk")]
    cone = set()
    while stack:
        driver = drivers.get(stack.pop())
        if driver is None or driver in cone or is_sequential(instances[driver][0]):
            continue
        cone.add(driver)
        stack.extend(net for pin, net in instances[driver][1].items() if not is_output(pin))
    return cone


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="synthesized netlists, release first")
    parser.add_argument("--registers", required=True, help="regular expression of the changed registers and gates")
    args = parser.parse_args()
    pattern = re.compile(args.registers)
    for path in args.netlists:
        instances, drivers = read_netlist(path)
        changed = [name for name, (cell, _) in instances.items() if pattern.match(name) and is_sequential(cell)]
        if not changed:
            raise SystemExit(f"plan_cones: no register of {args.registers} in {path}")
        cones = set()
        for name in changed:
            cones |= fan_in(instances, drivers, name)
        shared = set()
        for name, (cell, _) in instances.items():
            if name not in changed and is_sequential(cell):
                shared |= fan_in(instances, drivers, name) & cones
        print(f"{path}: {len(changed)} registers and gates, {len(cones)} cells in their cones, "
              f"{len(shared)} of them shared with other registers, {len(cones - shared)} their own")


if __name__ == "__main__":
    main()

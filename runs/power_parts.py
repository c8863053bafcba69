#!/usr/bin/env python3
"""Power of a sign-off run by part of the block: power_parts.py RUN_FOLDER [NETLIST]"""

import collections
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef"]
TOLERANCE = 0.001

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_share)")
ENGINE = re.compile(r"^u_search\.g_tap\[\d+\]\.g_engine\[\d+\]\.u_engine\.")
BANK = re.compile(r"^u_bank\d$")


def fail(message):
    print(f"power_parts: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


def read_directions():
    directions = {}
    for name in LEFS:
        macro = pin = None
        with open(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", name)) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"]:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[:1] == ["DIRECTION"] and pin:
                    directions[macro, pin] = words[1]
    return directions


def read_netlist(path):
    """{instance: (cell, [(pin, [nets])])} of a flat structural netlist."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(module|endmodule|input|output|inout|wire)\b", statement):
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match or connection.sub("", match[3]).replace(",", "").strip():
            fail(f"{path}: cannot parse {statement[:120]!r}")
        pins = []
        for pin, nets in connection.findall(match[3]):
            nets = [net.strip().lstrip("\\") for net in nets.strip().strip("{}").split(",")]
            pins.append((pin, [net for net in nets if net]))
        instances[match[2].lstrip("\\")] = (match[1], pins)
    return instances


def unit_of(name):
    if ENGINE.match(name):
        return "correlator engines"
    top = name.split(".")[0]
    if BANK.match(top):
        return "u_bank0 to u_bank7"
    if top == "u_reset_sync" or top.startswith("rst_"):
        return "reset"
    if top.startswith("spare_"):
        return "spare cells"
    return top if top.startswith("u_") else None


def nearest(order, neighbours, endpoint_unit):
    """Units of the endpoints nearest to each cell along neighbours, with their counts."""
    found = {}
    for cell in order:
        depth, votes = None, collections.Counter()
        for other in neighbours[cell]:
            if other in endpoint_unit:
                step, units = 1, collections.Counter({endpoint_unit[other]: 1})
            elif other in found and found[other][0] is not None:
                step, units = found[other][0] + 1, found[other][1]
            else:
                continue
            if depth is None or step < depth:
                depth, votes = step, collections.Counter(units)
            elif step == depth:
                votes.update(units)
        found[cell] = (depth, votes)
    return found


def topological(cells, successors):
    """Cells with every successor ahead of them; fails on a loop."""
    waiting = {cell: 0 for cell in cells}
    for cell in cells:
        for other in successors[cell]:
            if other in waiting:
                waiting[cell] += 1
    ready = [cell for cell, count in waiting.items() if count == 0]
    predecessors = collections.defaultdict(list)
    for cell in cells:
        for other in successors[cell]:
            if other in waiting:
                predecessors[other].append(cell)
    order = []
    while ready:
        cell = ready.pop()
        order.append(cell)
        for other in predecessors[cell]:
            waiting[other] -= 1
            if waiting[other] == 0:
                ready.append(other)
    if len(order) != len(cells):
        fail(f"{len(cells) - len(order)} logic cells lie on a combinational loop")
    return order


def attribute(netlist, directions, is_endpoint):
    """Unit of each combinational cell: that of the registers that its output reaches first, else of those that drive it."""
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins:
            direction = directions.get((cell, pin))
            if direction is None:
                fail(f"no direction for pin {pin} of {cell} ({name})")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net] = name
                elif pin not in ("CLK", "clk"):
                    loads[net].append(name)
    endpoint_unit = {name: unit_of(name) for name in netlist if is_endpoint(name)}
    logic = [name for name in netlist if name not in endpoint_unit]
    fanout = {name: set() for name in logic}
    fanin = {name: set() for name in logic}
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins:
            for net in nets:
                if directions[cell, pin] == "OUTPUT" and name in fanout:
                    fanout[name].update(loads[net])
                elif directions[cell, pin] != "OUTPUT" and pin not in ("CLK", "clk") and name in fanin and net in drivers:
                    fanin[name].add(drivers[net])
    ahead = nearest(topological(logic, fanout), fanout, endpoint_unit)
    behind = nearest(topological(logic, fanin), fanin, endpoint_unit)
    units = {}
    for name in logic:
        votes = ahead[name][1] or behind[name][1]
        units[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else None
    return units


def enabled_fractions(folder):
    fractions = {}
    path = os.path.join(folder, "activity", "activity.tcl")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                match = re.match(r'set "::so::activity\((\S+)\.u_mem\.(ce_in|we_in)\)" \{(\S+) (\S+)\}', line)
                if match:
                    fractions[match[1], match[2]] = float(match[4])
    return fractions


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: power_parts.py RUN_FOLDER [NETLIST]")
    folder = sys.argv[1]
    netlist_path = sys.argv[2] if len(sys.argv) == 3 else os.path.join(ROOT, "build", "flow", "run", "final.v")
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    with open(os.path.join(folder, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    with open(os.path.join(ROOT, "signoff", "sicd.limits.toml"), "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]

    netlist = read_netlist(netlist_path)
    directions = read_directions()
    if rows.keys() != netlist.keys():
        missing = sorted(rows.keys() ^ netlist.keys())
        fail(f"{len(missing)} instances are in only one of the power report and the netlist, e.g. {missing[0]}")
    netlist = {name: entry for name, entry in netlist.items() if not PHYSICAL.match(entry[0])}
    sequential = {name for name, (cell, pins) in netlist.items() if any(pin in ("CLK", "clk") for pin, _ in pins)}
    units = attribute(netlist, directions, lambda name: name in sequential)

    # Each instance into one part
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    srams = []
    for name, (cell, *watts) in rows.items():
        unit = unit_of(name)
        if cell.startswith("fakeram"):
            part = f"SRAM {name.split('.')[0]}"
            srams.append((name.split(".")[0], cell))
        elif PHYSICAL.match(cell):
            part = "rest: fill and tap cells"
        elif unit == "spare cells":
            part = "spare cells"
        elif cell.startswith("ICG"):
            part = "clock gates"
        elif CLOCK_TREE.match(name):
            part = "clock tree buffers"
        elif name.startswith("sram_clock_buffer_"):
            part = "SRAM clock buffers"
        elif cell.startswith("HB") or re.match(r"hold\d+$", name):
            part = "hold buffers"
        elif name in sequential:
            part = f"registers {unit or 'outside the units'}"
        elif name.startswith("scan_en_buffer_"):
            part = "rest: scan enable buffers"
        elif unit or units[name]:
            part = f"logic {unit or units[name]}"
        else:
            part = "rest: logic reaching no register"
        for index, value in enumerate(watts):
            parts[part][index] += value * 1e3

    # SRAM estimates from the limits
    estimate = sum(macro_mw[cell] for _, cell in srams)
    parts["SRAM estimates (limits)"][3] = estimate
    sram_view = sum(values[3] for part, values in parts.items() if part.startswith("SRAM u_"))
    if abs(figures["macro_power_mw"] - (estimate + sram_view)) > TOLERANCE * figures["macro_power_mw"]:
        fail(f"macro_power_mw {figures['macro_power_mw']:.3f} is not the {estimate:g} mW of estimates plus the "
             f"{sram_view:.3f} mW of the SRAM views")
    total = sum(values[3] for values in parts.values())
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        fail(f"the parts sum to {total:.3f} mW against power_mw {figures['power_mw']:.3f}")

    # Table
    fractions = enabled_fractions(folder)
    print(f"{folder}: power_mw {figures['power_mw']:.3f}, workload {figures['workload_ns']:.0f} ns")
    print(f"macro_power_mw {figures['macro_power_mw']:.3f} = {estimate:g} estimates + {sram_view:.3f} SRAM views")
    print(f"{'part':44} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}  ce   we")
    order = ["SRAM u_", "SRAM estimates", "clock tree", "SRAM clock", "clock gates", "hold", "registers", "logic",
             "spare", "rest"]
    for part in sorted(parts, key=lambda part: (next(i for i, key in enumerate(order) if part.startswith(key)), part)):
        internal, switching, leakage, watts = parts[part]
        enable = ""
        sram = part.removeprefix("SRAM ")
        if (sram, "ce_in") in fractions:
            enable = f"  {fractions[sram, 'ce_in']:.3f} {fractions[sram, 'we_in']:.3f}"
        print(f"{part:44} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {watts:9.3f} {100 * watts / total:5.1f}%{enable}")
    print(f"{'total':44} {'':9} {'':9} {'':9} {total:9.3f} {'':6}  (power_mw {figures['power_mw']:.3f})")


if __name__ == "__main__":
    main()

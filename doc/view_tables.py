#!/usr/bin/env python3
"""Rewrite the generated tables of the integration notes from the hand-off views.

python3 doc/view_tables.py [NOTES]
"""

import bisect
import re
import sys
from collections import OrderedDict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEF = ROOT / "views" / "route10" / "sicd.lef"
LIBERTY = ROOT / "views" / "route10" / "sicd_{}.lib"
CORNERS = ("SS", "TT", "FF")
NOTES = ROOT / "doc" / "integration.rst"

# Input transition at which the clock-tree path delays are quoted, in ps
CLOCK_TRANSITION = 20.0


def list_table(header, rows, indent=""):
    lines = [f"{indent}.. list-table::", f"{indent}   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"{indent}   * - {row[0]}")
        lines.extend(f"{indent}     - {cell}" for cell in row[1:])
    return lines


def number(value, digits=3):
    return f"{value:,.{digits}f}"


# Abstract

def read_lef():
    text = LEF.read_text()
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())
    pins = []
    for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
        name, body = match.groups()
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(re.search(r"DIRECTION (\w+) ;", body).group(1), "inout")
        use = re.search(r"USE (\w+) ;", body).group(1).lower()
        layer = re.search(r"LAYER (\w+) ;", body).group(1)
        rects = [tuple(map(float, found)) for found in
                 re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body)]
        pins.append((name, direction, use, layer, rects))
    return width, height, pins


def edge_and_position(rect, width, height):
    x0, y0, x1, y1 = rect
    if x0 <= 0.0005:
        return "west", (y0 + y1) / 2
    if x1 >= width - 0.0005:
        return "east", (y0 + y1) / 2
    if y0 <= 0.0005:
        return "south", (x0 + x1) / 2
    return "north", (x0 + x1) / 2


def port_rows(width, height, pins):
    groups = OrderedDict()
    for name, direction, use, layer, rects in pins:
        if use != "signal":
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        edge, position = edge_and_position(rects[0], width, height)
        groups.setdefault(base, []).append((name, direction, layer, edge, position))

    order = {"west": 0, "east": 1, "south": 2, "north": 3}
    rows = []
    for base, bits in sorted(groups.items(), key=lambda item: (order[item[1][0][3]], min(b[4] for b in item[1]))):
        if base.startswith("scan_") and len(bits) > 1:
            continue
        positions = [bit[4] for bit in bits]
        span = number(min(positions)) if len(bits) == 1 else f"{number(min(positions))} to {number(max(positions))}"
        label = base if len(bits) == 1 else f"{base}[{len(bits) - 1}:0]"
        edges = {bit[3] for bit in bits}
        layers = {bit[2] for bit in bits}
        directions = {bit[1] for bit in bits}
        rows.append([f"``{label}``", "/".join(sorted(directions)), "/".join(sorted(edges)),
                     "/".join(sorted(layers)), span])
    return rows


def scan_rows(width, height, pins):
    found = {}
    for name, direction, use, layer, rects in pins:
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        if match:
            edge, position = edge_and_position(rects[0], width, height)
            found[(int(match.group(2)), match.group(1))] = position
    chains = sorted({chain for chain, _ in found})
    return [[str(chain), number(found[(chain, "in")]), number(found[(chain, "out")])] for chain in chains]


def supply_rows(width, height, pins):
    rows = []
    for name, direction, use, layer, rects in pins:
        if use not in ("power", "ground"):
            continue
        centres = sorted((x0 + x1) / 2 for x0, y0, x1, y1 in rects)
        widths = {round(x1 - x0, 3) for x0, y0, x1, y1 in rects}
        bottoms = {y0 for x0, y0, x1, y1 in rects}
        tops = {y1 for x0, y0, x1, y1 in rects}
        rows.append([name, layer, str(len(rects)), "/".join(number(w, 2) for w in sorted(widths)),
                     ", ".join(number(c, 2) for c in centres),
                     f"{number(min(bottoms))} to {number(max(tops))}"])
    return rows


# Timing models

def liberty_table(text, group, template_sizes):
    body = re.search(r"timing_type : " + group + r";.*?cell_rise\((\w+)\) \{\s*values\(\"([^\"]+)\"", text, re.S)
    template, values = body.groups()
    index = template_sizes[template]
    values = [float(value) for value in values.split(",")]
    return interpolate(index, values, CLOCK_TRANSITION)


def interpolate(index, values, at):
    position = bisect.bisect_left(index, at)
    if position < len(index) and index[position] == at:
        return values[position]
    low, high = position - 1, position
    share = (at - index[low]) / (index[high] - index[low])
    return values[low] + share * (values[high] - values[low])


def clock_rows():
    rows = []
    for corner in CORNERS:
        text = Path(str(LIBERTY).format(corner)).read_text()
        voltage = float(re.search(r"nom_voltage : ([\d.]+);", text).group(1))
        temperature = float(re.search(r"nom_temperature : ([-\d.]+);", text).group(1))
        templates = {name: [float(value) for value in index.split(",")] for name, index in
                     re.findall(r"lu_table_template\((\w+)\) \{\s*variable_1 : input_net_transition;\s*index_1\(\"([^\"]+)\"\);", text)}
        clock = re.search(r'pin\("clk"\) \{(.*?)\n    \}\n', text, re.S).group(1)
        capacitance = float(re.search(r"\n      capacitance : ([\d.]+);", clock).group(1))
        period = float(re.search(r"minimum_period;.*?values\(\"([\d.]+)\"\)", clock, re.S).group(1))
        latest = liberty_table(clock, "max_clock_tree_path", templates)
        earliest = liberty_table(clock, "min_clock_tree_path", templates)
        rows.append([f"``sicd_{corner}.lib``", f"{number(voltage, 2)} V, {number(temperature, 0)} C",
                     number(capacitance, 2), number(earliest, 1), number(latest, 1), number(period, 1)])
    return rows


# Notes

def replace_block(text, name, lines):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
    if not pattern.search(text):
        raise SystemExit(f"view_tables: no block '{name}' in the notes")
    return pattern.sub(lambda match: "\n".join([begin, ""] + lines + ["", end]), text)


def main():
    notes = Path(sys.argv[1]) if len(sys.argv) > 1 else NOTES
    width, height, pins = read_lef()
    text = notes.read_text()
    text = replace_block(text, "ports", list_table(
        ["Port", "Direction", "Edge", "Layer", "Position (um)"], port_rows(width, height, pins)))
    text = replace_block(text, "scan", list_table(
        ["Chain", "scan_in x (um)", "scan_out x (um)"], scan_rows(width, height, pins)))
    text = replace_block(text, "supplies", list_table(
        ["Net", "Layer", "Straps", "Width (um)", "Strap centres, x (um)", "y (um)"], supply_rows(width, height, pins)))
    text = replace_block(text, "clock", list_table(
        ["Model", "Supply, temperature", "clk capacitance (fF)", "Earliest clock path (ps)",
         "Latest clock path (ps)", "Minimum period (ps)"], clock_rows()))
    notes.write_text(text)


if __name__ == "__main__":
    main()

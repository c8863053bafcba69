#!/usr/bin/env python3
"""Cell tables for the area record of a release.

    area_table.py units CELLS_BY_MODULE.txt
        cells, flip-flops and cell area of each kept module of a per-unit synthesis
    area_table.py layout SYNTH_NETLIST.v RUN_FOLDER LEF..
        cells that each layout stage added, removed or resized, by kind, from the
        stage DEFs of a flow run

Prints reStructuredText list tables.
"""
import re
import sys

STAGES = ["scan_swap", "global_place_first", "scan_stitch", "global_place", "detail_place", "clock_tree", "scan_reorder",
          "clock_repair", "global_route", "detail_route", "eco", "final"]
PHYSICAL = re.compile(r"^(TAP_|PHY_EDGE_|FILLER_|DECAP)")
KINDS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_|clock_share)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("scan enable tree", re.compile(r"^scan_en_buffer_")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("placement and repair buffers", re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|wire)\d*")),
    ("rebuilt gates", re.compile(r"^(remap|clone|gate)\d")),
]


def row(cells):
    return "   * - " + "\n     - ".join(str(c) for c in cells)


def table(title, header, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", "", row(header)]
    out += [row(r) for r in rows]
    return "\n".join(out) + "\n"


def units(path):
    modules = {}
    current = None
    for line in open(path):
        match = re.match(r"=== (\S+) ===", line)
        if match:
            current = modules.setdefault(match.group(1), {"cells": 0, "area": 0.0, "flops": 0})
            continue
        match = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
        if match and current is not None:
            current["cells"] = int(match.group(1))
            current["area"] = float(match.group(2))
            continue
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and current is not None and re.match(r"S?DFF", match.group(3)):
            current["flops"] += int(match.group(1))
    if not modules:
        sys.exit(f"{path}: no module found")
    top = modules.pop("sicd", None)
    if top is None:
        sys.exit(f"{path}: no top module sicd")
    macros = {name for name, m in modules.items() if m["flops"] == 0 and m["cells"] == 1}
    rows = []
    for name, m in sorted(modules.items(), key=lambda item: -item[1]["cells"]):
        if name in macros:
            continue
        rows.append([name, f"{m['cells']:,}", f"{m['flops']:,}", f"{m['area']:,.1f}"])
    kept = sum(m["cells"] for name, m in modules.items() if name not in macros)
    glue = top["cells"] - kept - len([n for n in macros])
    rows.append(["top level glue", f"{glue:,}", "", ""])
    macro_area = 0.0
    print(table("Cells by unit (synthesis at SS, units kept apart, SRAMs left out)",
                ["Unit", "Cells", "Flip-flops", "Cell area (um2)"], rows))
    print(f"Total with SRAMs: {top['cells']:,} cells, {top['flops']:,} flip-flops, "
          f"{top['area']:,.1f} um2 including the SRAMs.")


def components(path):
    found = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return found
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                if not PHYSICAL.match(name):
                    found[name] = match.group(2)
    sys.exit(f"{path}: no COMPONENTS section")


def netlist(path):
    found = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", text, re.M):
        if match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        found[match.group(2).replace("\\", "")] = match.group(1)
    if not found:
        sys.exit(f"{path}: no instance found")
    return found


def lef_areas(paths):
    areas = {}
    for path in paths:
        master = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master:
                areas[master] = float(match.group(1)) * float(match.group(2))
    return areas


def kind(name):
    for label, pattern in KINDS:
        if pattern.match(name):
            return label
    return "other"


def layout(synth_path, run, lefs):
    import os
    areas = lef_areas(lefs)
    before = netlist(synth_path)
    stages = [s for s in STAGES if os.path.exists(f"{run}/{s}.def")]
    if "final" not in stages:
        sys.exit(f"{run}: no final.def")
    rows = []
    kinds = {}
    previous = before
    for stage in stages:
        now = components(f"{run}/{stage}.def")
        added = [n for n in now if n not in previous]
        removed = [n for n in previous if n not in now]
        resized = [n for n in now if n in previous and now[n] != previous[n]]
        area = sum(areas.get(m, 0.0) for m in now.values()) - sum(areas.get(m, 0.0) for m in previous.values())
        rows.append([stage, f"{len(now):,}", f"{len(added):,}", f"{len(removed):,}", f"{len(resized):,}", f"{area:+,.1f}"])
        for name in added:
            label = kind(name)
            kinds.setdefault(label, [0, 0, 0.0])
            kinds[label][0] += 1
            kinds[label][2] += areas.get(now[name], 0.0)
        for name in removed:
            label = kind(name)
            kinds.setdefault(label, [0, 0, 0.0])
            kinds[label][1] += 1
            kinds[label][2] -= areas.get(previous[name], 0.0)
        previous = now
    final = previous
    print(table("Cells after each stage (taps, end caps and fillers left out)",
                ["Stage", "Cells", "Added", "Removed", "Resized", "Cell area change (um2)"], rows))
    krows = [[label, f"{v[0]:,}", f"{v[1]:,}", f"{v[0] - v[1]:+,}", f"{v[2]:+,.1f}"]
             for label, v in sorted(kinds.items(), key=lambda item: -(item[1][0] - item[1][1]))]
    print(table("Cells that layout added, by kind",
                ["Kind", "Added", "Removed", "Net", "Area of the net change (um2)"], krows))
    kept = [n for n in final if n in before]
    sized = [n for n in kept if final[n] != before[n]]
    size_area = sum(areas.get(final[n], 0.0) - areas.get(before[n], 0.0) for n in sized)
    print(f"Synthesized cells {len(before):,}, final cells {len(final):,}; "
          f"{len(sized):,} synthesized cells changed master (scan swap, sizing and Vt), "
          f"{size_area:+,.1f} um2.")


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "units":
        units(sys.argv[2])
    elif len(sys.argv) >= 5 and sys.argv[1] == "layout":
        layout(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        sys.exit(__doc__)

#!/usr/bin/env python3
"""GDS layers that differ between two layouts of one block: the masks that a change would cut."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db


def layer_names(technology):
    """GDS layer and datatype to name, from the layer map of the kit's KLayout technology."""
    names = {}
    text = open(technology).read()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def cell_content(cell, layout, where=None):
    """Shapes of one cell by layer, as text, and its instances. Net names
    are properties, which do not reach the masks, so they are left out."""
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            key = str(shape).split(" prop_id=")[0]
            shapes[(info.layer, info.datatype)][key] += 1
            if where is not None:
                where[(info.layer, info.datatype, key)] = shape.bbox()
    instances = collections.Counter()
    for instance in cell.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())
        instances[key] += 1
        if where is not None:
            where[key] = instance.bbox()
    return shapes, instances


def cell_layers(layout, cell_index, cache):
    """Layers that a cell and its children draw on."""
    if cell_index not in cache:
        cell = layout.cell(cell_index)
        found = set()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
        for child in cell.each_child_cell():
            found |= cell_layers(layout, child, cache)
        cache[cell_index] = found
    return cache[cell_index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    names = layer_names(args.technology)

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        sys.exit(f"gds_layer_diff: top cells {tops[0].name} and {tops[1].name} differ")

    # Cells below the top: the kit's cells, the SRAMs and the vias. Each must
    # be drawn the same in both, or every layer it holds counts as changed.
    changed = collections.defaultdict(lambda: [0, 0])
    boxes = collections.defaultdict(db.Region)
    lines = []
    before_cells = {before.cell(index).name: index for index in range(before.cells())}
    after_cells = {after.cell(index).name: index for index in range(after.cells())}
    layer_cache = [{}, {}]
    for name in sorted(set(before_cells) | set(after_cells)):
        if name == tops[0].name:
            continue
        if name not in before_cells or name not in after_cells:
            side, layout, index = ((1, after, after_cells[name]) if name in after_cells
                                   else (0, before, before_cells[name]))
            lines.append(f"cell {name} only in the {'second' if side else 'first'} layout")
            continue
        if cell_content(before.cell(before_cells[name]), before) != cell_content(after.cell(after_cells[name]), after):
            lines.append(f"cell {name} is drawn differently")
            for layer in cell_layers(before, before_cells[name], layer_cache[0]) | \
                    cell_layers(after, after_cells[name], layer_cache[1]):
                changed[layer][0] += 1

    # Top cell: its own shapes layer by layer, and its instances, whose
    # child's layers count as changed where one was added or removed.
    where = [{}, {}]
    before_shapes, before_instances = cell_content(tops[0], before, where[0])
    after_shapes, after_instances = cell_content(tops[1], after, where[1])
    for layer in sorted(set(before_shapes) | set(after_shapes)):
        removed = before_shapes.get(layer, collections.Counter()) - after_shapes.get(layer, collections.Counter())
        added = after_shapes.get(layer, collections.Counter()) - before_shapes.get(layer, collections.Counter())
        if removed or added:
            changed[layer][0] += sum(removed.values())
            changed[layer][1] += sum(added.values())
            for key in removed:
                boxes[layer].insert(where[0][(*layer, key)])
            for key in added:
                boxes[layer].insert(where[1][(*layer, key)])
    instance_changes = collections.Counter()
    for (side, sign), (one, other, layout, cache) in {
            ("removed", 0): (before_instances, after_instances, before, layer_cache[0]),
            ("added", 1): (after_instances, before_instances, after, layer_cache[1])}.items():
        cells = before_cells if sign == 0 else after_cells
        for key, count in (one - other).items():
            name = key[0]
            instance_changes[(side, name)] += count
            for layer in cell_layers(layout, cells[name], cache):
                changed[layer][sign] += count
                boxes[layer].insert(where[sign][key])

    # Geometry within the changed places, flat, so that a via whose landing
    # lies inside a pin that was there already leaves its metal unchanged
    area = {}
    for layer in changed:
        windows = boxes[layer].sized(1000).merged()
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(db.LayerInfo(*layer))
            region = db.Region()
            if index is not None:
                for window in windows.each():
                    region += db.Region(top.begin_shapes_rec_overlapping(index, window.bbox())) & db.Region(window)
            regions.append(region)
        area[layer] = (regions[0] ^ regions[1]).merged().area() * before.dbu ** 2

    def label(layer):
        return f"{layer[0]}/{layer[1]}" + (f" ({names[layer]})" if layer in names else "")

    all_layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            all_layers.add((info.layer, info.datatype))
    report = [f"GDS layers of {args.before} and {args.after}, top cell {tops[0].name}", ""]
    masks = sorted(layer for layer in changed if area[layer] > 0)
    report.append(f"Layers that differ ({len(masks)} of {len(all_layers)}): shapes and instances removed and added, "
                  "and the area of the difference in um2")
    for layer in masks:
        report.append(f"{label(layer):16s} {changed[layer][0]:7d} {changed[layer][1]:7d} {area[layer]:12.4f}")
    report.append("")
    report.append("Layers whose shapes or instances changed with no change of geometry "
                  f"({len(changed) - len(masks)})")
    report += [f"{label(layer):16s} {changed[layer][0]:7d} {changed[layer][1]:7d}"
               for layer in sorted(changed) if layer not in masks]
    report.append("")
    report.append(f"Layers with no change ({len(all_layers - set(changed))})")
    report += [label(layer) for layer in sorted(all_layers - set(changed))]
    report.append("")
    report.append(f"Top-cell instances removed and added ({sum(instance_changes.values())}), by cell")
    report += [f"{side:8s} {name} {count}" for (side, name), count in sorted(instance_changes.items())]
    report.append("")
    report.append(f"Cells below the top that differ ({len(lines)})")
    report += lines
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"gds_layer_diff: {len(masks)} of {len(all_layers)} layers differ: "
          + ", ".join(names.get(layer, f"{layer[0]}/{layer[1]}") for layer in masks))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Outline of sicd from the scan-inserted cell area at RTL freeze.

    outline.py CELL_AREA_UM2 [MACRO_AREA_UM2]

The core holds the cells and the SRAMs at 56% utilization, in rows of
0.270 um and sites of 0.054 um, with six rows and thirty sites of margin to
the die edge, and the die is 1.5 times as wide as it is tall. Prints the
fewest rows that hold the required area, and the sites that make the die
1.5:1, for flow/floorplan.tcl.
"""
import math
import sys

ROW = 0.270
SITE = 0.054
MARGIN_X = 30 * SITE
MARGIN_Y = 6 * ROW
UTILIZATION = 0.56
ASPECT = 1.5


def outline(cells, macros):
    need = (cells + macros) / UTILIZATION
    rows = 1
    while True:
        core_height = rows * ROW
        die_height = core_height + 2 * MARGIN_Y
        sites = math.ceil(round((ASPECT * die_height - 2 * MARGIN_X) / SITE, 6))
        core_width = sites * SITE
        if core_width * core_height >= need:
            return need, rows, sites, core_width, core_height
        rows += 1


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    cells = float(sys.argv[1])
    macros = float(sys.argv[2]) if len(sys.argv) == 3 else 12289.2
    need, rows, sites, core_width, core_height = outline(cells, macros)
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    print(f"need {need:,.1f} um2 of core for {cells:,.1f} um2 of cells and {macros:,.1f} um2 of SRAMs")
    print(f"rows {rows} sites {sites}")
    print(f"core {core_width:.3f} x {core_height:.3f} um ({core_width * core_height:,.1f} um2), "
          f"{100 * (cells + macros) / (core_width * core_height):.1f}%")
    print(f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:,.1f} um2)")

# Final GDS: the routed DEF with the kit's cell layouts
#
# klayout -zz -r flow/gds_merge.py -rd def_file=FINAL.def -rd gds_file=FINAL.gds

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
]
cell_gds = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds", "asap7sc7p5t_28_R_220121a.gds"]

# The technology file gives the layer map (pins on datatype 251). Its LEF
# paths count from the DEF's folder, so the full paths are set here, or the
# vias of the DEF would be lost with no more than a warning. Placement
# blockages would land on a layer of their own, which the kit does not
# know, so they stay out.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
# Each standard cell that the DEF placed is replaced by the kit's layout.
# The SRAMs have no layout in the kit, so their cells stay empty, as black
# boxes with their pins in the LEF.
library = pya.Layout()
for name in cell_gds:
    library.read(os.path.join(platform, "gds", name))
library_cells = {cell.name: cell for cell in library.each_cell()}

sram_cells = 0
for cell in layout.each_cell():
    if cell.name in library_cells:
        cell.clear()
        cell.copy_tree(library_cells[cell.name])
    elif cell.name.startswith("fakeram"):
        cell.clear()
        sram_cells += 1
    elif "_ASAP7_75t_" in cell.name:
        raise SystemExit("gds_merge: no layout for " + cell.name)

layout.write(gds_file)
print("gds_merge: %d cells, %d empty SRAM cells, top %s" % (layout.cells(), sram_cells, top.name))

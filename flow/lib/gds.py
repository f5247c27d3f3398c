# Layout stream

import os
import re
import sys

import klayout.db as db

block = sys.argv[1]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
output = os.path.join("build", block)
macro_lefs = {"RM_IHPSG13_1P_64x64_c2_bm_bist": os.path.join(platform, "lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")}
macro_gds = {"RM_IHPSG13_1P_64x64_c2_bm_bist": os.path.join(platform, "gds", "RM_IHPSG13_1P_64x64_c2_bm_bist.gds")}
if block == "mythen_ec":
    macro_lefs["mythen_leg"] = "build/mythen_leg/views/mythen_leg.lef"
    macro_gds["mythen_leg"] = "build/mythen_leg/6_final.gds"

# The SRAM's LEF names bit-cell parts that its GDS leaves empty
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# Read the DEF with absolute LEF paths
# The technology file's LEF list counts from the DEF's folder, and a DEF read from elsewhere
# silently loses its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in
    [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    + list(macro_lefs.values())]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"gds: reading {output}/6_final.def")
layout.read(os.path.join(output, "6_final.def"), options)
top_index = layout.cell(block).cell_index()

# Empty the abstract cells, then fill them from the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
sources = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [path for name, path in macro_gds.items() if name != "mythen_leg"]
for path in sources:
    print(f"gds: merging {path}")
    layout.read(path)

# Place the partition's own layout into its cell, sharing the library cells by name
# The abstract's empty cell is renamed, the partition's GDS is read with every cell that
# exists already left as it is (library and via cells of the same name and content), and
# the partition instances then take the partition's own cell.
if "mythen_leg" in macro_gds:
    placeholder = layout.cell("mythen_leg")
    placeholder.name = "mythen_leg_abstract"
    partition_options = db.LoadLayoutOptions()
    partition_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(macro_gds["mythen_leg"], partition_options)
    partition = layout.cell("mythen_leg")
    if partition is None or partition.is_empty():
        sys.exit(f"gds: {macro_gds['mythen_leg']} holds no mythen_leg layout")
    count = 0
    top_cell = layout.cell(block)
    for instance in list(top_cell.each_inst()):
        if instance.cell_index == placeholder.cell_index():
            instance.cell_index = partition.cell_index()
            count += 1
    if count != 4:
        sys.exit(f"gds: {count} partition instances found, not 4")
    layout.delete_cell(placeholder.cell_index())
    print(f"gds: merged {macro_gds['mythen_leg']} into {count} instances")

# Keep only the design's tree
result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(block)
top.copy_tree(layout.cell(block))
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"gds: error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != block and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, no layout written")
# Write no time stamps, so that two builds of one commit give the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(os.path.join(output, "6_final.gds"), options)
print(f"gds: wrote {output}/6_final.gds with {result.cells()} cells")

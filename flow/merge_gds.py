# GDS merge of the routed layout with the kit's cell and SRAM layouts

import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# SRAM macro: the 256x64 unless a release names another
sram_master = os.environ.get("SRAM_MASTER") or "RM_IHPSG13_1P_256x64_c2_bm_bist"
lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", sram_master + ".lef"),
]
cell_layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", sram_master + ".gds"),
]

# Read the DEF with the kit's layer map, its paths given in full because the technology
# file counts them from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design_def, options)
print("read %s: %d cells" % (design_def, layout.cells()))

# Replace each abstract by the kit's drawn cell
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_layouts:
    layout.read(path, merge)
    print("merged %s" % path)

# Find the design's tree
top = layout.top_cells()
design = [cell for cell in top if cell.name == os.environ.get("DESIGN_TOP", "hornblende_dmc")]
if not design:
    raise RuntimeError("no top cell %s in the merged layout" % os.environ.get("DESIGN_TOP"))

# Stop where a cell of the design is still an abstract or empty, as when the DEF holds an SRAM
# other than the one named. The session exits 0 on SystemExit, so errors are raised instead.
undrawn = sorted(layout.cell(index).name for index in design[0].each_child_cell()
                 if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty())
if undrawn:
    raise RuntimeError("no drawn layout of %s in %s" % (", ".join(undrawn), ", ".join(cell_layouts)))

# Keep only the design's tree and write it
for cell in top:
    if cell.cell_index() != design[0].cell_index():
        layout.delete_cell_rec(cell.cell_index())
layout.write(gds_out)
print("wrote %s" % gds_out)

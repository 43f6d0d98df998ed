# =============================================================================
# gds.py : derivative routed DEF merged with the cell layouts
# =============================================================================

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top, def_file, gds_file = sys.argv[1:4]
flavours = ("L", "R", "SL")
macros = ("fakeram7_128x64", "fakeram7_64x28")

# -----------------------------------------------------------------------------
# Reading the DEF
# -----------------------------------------------------------------------------
# The technology's LEF list counts from the DEF's folder, so a DEF read from
# anywhere else would lose its vias with only a warning. Every LEF is named
# here by its full path instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
)
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds.py: no cell {top} in {def_file}")
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
if vias == 0:
    sys.exit("gds.py: the DEF brought no vias")

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# The LEF views of the cells are dropped and the kit's layouts read in their
# place. The SRAMs have no layout in the kit and stay empty.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# -----------------------------------------------------------------------------
# Port metal
# -----------------------------------------------------------------------------
# The ports come out on the pin datatype alone. They are metal as well, so
# they are copied to the drawing datatype, or the wires outside would end
# short of them.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    metal = layout.layer(info.layer, 0)
    top_cell.shapes(metal).insert(top_cell.shapes(index))

# -----------------------------------------------------------------------------
# Top cell alone
# -----------------------------------------------------------------------------
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)

empty = sorted(
    cell.name
    for cell in output.each_cell()
    if cell.is_empty() and cell.cell_index() != output_top.cell_index() and not cell.name.startswith("VIA")
)
missing = [name for name in empty if name not in macros]
if missing:
    sys.exit(f"gds.py: no layout for {', '.join(missing)}")

# No time stamps, so that the same DEF gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
output.write(gds_file, save)
print(f"gds.py: {gds_file}, {output.cells()} cells, {vias} vias, empty: {', '.join(empty) or 'none'}")

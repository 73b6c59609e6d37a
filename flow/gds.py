# ============================================================================
# gds.py : final DEF merged with the cell and SRAM layouts
# ============================================================================

import sys

import pya

# ----------------------------------------------------------------------------
# Inputs, given with -rd
# ----------------------------------------------------------------------------
def_path = globals()["def_file"]
lef_paths = globals()["lef_files"].split()
gds_paths = globals()["gds_files"].split()
map_path = globals()["map_file"]
top_name = globals()["top"]
out_path = globals()["out"]

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = (68, 69, 70, 71, 72)

# ----------------------------------------------------------------------------
# DEF with the LEF views
# ----------------------------------------------------------------------------
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_path
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_path}")

# Cell views from LEF are emptied, so that the kit's layouts fill them.
# Vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ----------------------------------------------------------------------------
# Kit layouts, read from the PDK in place
# ----------------------------------------------------------------------------
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds_paths:
    layout.read(path, merge)

# ----------------------------------------------------------------------------
# Block pins on the drawing datatype too
# ----------------------------------------------------------------------------
# Pin shapes that came out on the pin datatype alone are drawn on the
# drawing datatype too, or a wire of the level above that ends on one would
# not connect.
copied = 0
for layer_number in METAL_LAYERS:
    pin_layer = layout.find_layer(layer_number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(layer_number, DRAWING_DATATYPE)
    missing = pya.Region(top.shapes(pin_layer)) - pya.Region(top.shapes(drawing_layer))
    top.shapes(drawing_layer).insert(missing)
    copied += missing.count()
print(f"gds: {copied} pin shapes copied to the drawing datatype")

# ----------------------------------------------------------------------------
# Top cell and its tree alone
# ----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top_name]
for name in empty:
    print(f"gds: cell {name} has no layout")
orphans = [cell.name for cell in result.top_cells() if cell.name != top_name]
for name in orphans:
    print(f"gds: cell {name} is not placed under {top_name}")
if empty or orphans:
    sys.exit(1)

result.write(out_path)
print(f"gds: wrote {out_path} with {result.cells()} cells")

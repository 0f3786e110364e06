# Stream the GDS from the final DEF

import os
import re
import sys

import klayout.db as db

def_file, out_file, top = sys.argv[1:4]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()
layer_map = os.environ["GDS_LAYER_MAP"]

# Read the DEF with every LEF named in full
# The technology file's own LEF paths count from the DEF's folder, and a DEF streamed from elsewhere loses its vias
# with only a warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.produce_lef_pins = True
config.lef_pins_suffix = ".PIN"
config.lef_pins_datatype = 2
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 2
config.produce_labels = True
config.produce_lef_labels = True
layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {def_file}")
print(f"gds: read {def_file}, {top_cell.child_instances()} instances in {top}")

# Empty the abstract cells and read their layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    print(f"gds: merging {path}")
    layout.read(path)

# Keep only the top cell's tree
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# Fail on a cell that has no layout
# The SRAMs' empty bit-cell kit cells are expected.
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
for name in empty:
    print(f"gds: ERROR cell {name} has no layout")
for name in orphans:
    print(f"gds: ERROR orphan cell {name}")
if empty or orphans:
    sys.exit(1)

result.write(out_file)
print(f"gds: wrote {out_file}, {sum(1 for _ in result.each_cell())} cells")

import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
def_file = sys.argv[1]
out_file = sys.argv[2]

# The SRAM views of the kit come without layout, so their cells stay empty.
empty_allowed = re.compile(r"^fake(ram|regfile)_")

# DEF WITH ABSOLUTE LEF PATHS
# The technology file names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere would lose its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
        cell.ghost_cell = True

# CELL LAYOUTS
# The kit's cells come first. A block's own layout repeats them, and is read
# so that only cells still undefined are taken from it.
reader = db.LoadLayoutOptions()
reader.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds_files:
    layout.read(path, reader)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

merged.write(out_file)
print(f"{out_file}: {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)

import re
import sys

import pya

# INPUTS
# Given with -rd on the command line: def_file, tech (the kit's .lyt), lef_files,
# cell_layouts (GDS files), allow_empty (a regular expression) and output.
lef_files = lef_files.split()
cell_layouts = cell_layouts.split()

# The .lyt names its technology LEF relative to the DEF's folder. The LEF list is
# given here in full with absolute paths, or the vias of a DEF read from another
# folder would be lost with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# ROUTED DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
top_name = top.name

masters = set()
for lef in lef_files:
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
used = {cell.name for cell in layout.each_cell() if cell.name in masters}

# CELL LAYOUTS
# Each cell that the design uses takes the kit's layout in place of its abstract.
found = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    found.update(cell.name for cell in library.each_cell())

missing = sorted(name for name in used - found if not re.fullmatch(allow_empty, name))
if missing:
    sys.exit("no layout for cells: " + " ".join(missing))

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_layouts:
    layout.read(path, merge)

# The libraries bring every cell of the kit, and those that the design does not
# use are dropped.
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

# OUTPUT
layout.write(output)
kept = sum(1 for cell in layout.each_cell() if cell.name in masters)
empty = sorted(name for name in used - found)
print(f"Layout merge: {top_name}, {kept} cell layouts, kept abstracts: {' '.join(empty) or 'none'}")

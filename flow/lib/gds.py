# Streams a routed DEF to GDS with the cells' own layouts:
#   klayout -zz -r flow/lib/gds.py -rd tech=LYT -rd def=FILE -rd top=NAME -rd lefs="FILES"
#     -rd gds="FILES" -rd empty=REGEX -rd out=FILE
import re
import sys

import pya

# DEF WITH ITS LEFS
# The platform's .lyt names its LEF relative to the DEF's folder, so every LEF is given here by
# an absolute path. A LEF that is not found only warns, and the GDS then loses its vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The abstracts that the DEF reader made are cleared, except the vias, and the cells' GDS takes
# their place. A cell that comes again in a later file (a standard cell inside a hardened
# block's GDS) replaces the earlier copy rather than adding its shapes twice.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split():
    layout.read(path, replace)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# Cells without a layout are allowed only where the platform ships none (the SRAM models).
allowed = re.compile(empty) if empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout of its own and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed in {top}")
        errors += 1
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_") or "_VIA" in cell.name)
print(f"gds: {merged.cells()} cells, {vias} via cells")
if vias == 0:
    print("gds: ERROR no via cells, so the LEFs were not read")
    errors += 1

merged.write(out)
sys.exit(1 if errors else 0)

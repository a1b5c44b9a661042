import os
import sys

import klayout.db as db

KIT = os.environ["KIT_DIR"]
MACROS = set(os.environ["MACROS"].split())

if len(sys.argv) != 3:
    sys.exit("usage: gds.py LAYOUT.def OUT.gds")
def_file, gds_file = sys.argv[1:]

# cell layouts of the kit
cells = db.Layout()
for path in os.environ["CELL_GDS"].split():
    cells.read(path)

# reader set-up from the kit's technology file
technology = db.Technology()
technology.load(f"{KIT}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes LEF paths from the DEF's folder, so they are made absolute.
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.macro_layouts = [cells]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every cell takes its layout from the kit's GDS and none from its LEF. The SRAM macros have no layout in
# the kit and stay as empty cells, which the checks treat as black boxes.
empty = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        empty.add(cell.name)
missing = sorted(empty - MACROS)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, {len(list(top.called_cells()))} cells, black boxes: {' '.join(sorted(empty))}")

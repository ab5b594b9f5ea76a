import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
parser.add_argument("--empty", default="", help="cells that have no layout and stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, which would
# drop every via of the DEF without an error, so all LEFs are given here.
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"the DEF holds no cell {args.top}")

# the LEF views of the cells give way to their layouts; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in args.gds:
    layout.read(name)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(args.top).copy_tree(top)

empty = re.compile(args.empty) if args.empty else None
faults = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not (empty and empty.match(cell.name)):
        print(f"cell {cell.name} has no layout")
        faults += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"cell {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(f"{faults} faults, no GDS written")

streamed.write(args.out)
print(f"{args.out}: {sum(1 for _ in streamed.each_cell())} cells")

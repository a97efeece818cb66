"""GDS of the final layout: the routed DEF with the kit's cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF paths in the technology file count from the DEF's folder, so they are replaced by absolute ones.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"GDS merge: {args.def_file} has no cell {args.top}")
print(f"GDS merge: read {args.def_file}, {top.child_instances()} instances in {args.top}")

# Cell abstracts from the LEF give way to the kit's layouts; the via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)
    print(f"GDS merge: merged {gds}")

# Only the design's own tree goes out.
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(layout.cell(args.top))

allowed = re.compile(args.allow_empty)
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.cell_index() != merged_top.cell_index())
missing = [name for name in empty if not allowed.match(name)]
for name in empty:
    if allowed.match(name):
        print(f"GDS merge: {name} has no layout in the kit and stays an empty cell (its LEF view stands in for it)")
if missing:
    for name in missing:
        print(f"GDS merge: ERROR {name} has no layout")
    sys.exit(1)

merged.write(args.out)
print(f"GDS merge: wrote {args.out}, {merged.cells()} cells")

# Stream the final DEF to GDS with the kit's cell layouts as instances
import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="", help="cells that may stay empty (regular expression)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The kit's .lyt names its LEF relative to the DEF's folder, so a DEF read
# from anywhere else loses the LEF's vias with a warning alone. The LEF
# files are given here with absolute paths instead.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Cell bodies come from the kit's GDS, not from their LEF abstracts. Vias
# that the DEF reader built stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# Only the design's tree goes out
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

errors = 0
allowed = re.compile(args.empty) if args.empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1

# Every via that the DEF places on a signal net must come out as an instance
# of a via cell with shapes
placed = collections.Counter()
with open(args.def_file) as def_file:
    in_nets = False
    for line in def_file:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for name in re.findall(r"\)\s+(?:MASK \d+\s+)?([A-Za-z]\S*)", line):
                if name not in ("NEW", "RECT", "VIRTUAL"):
                    placed[name] += 1

instances = collections.Counter()
for instance in result_top.each_inst():
    instances[instance.cell.name] += instance.size()
for name, count in sorted(placed.items()):
    cell = result.cell(f"VIA_{name}")
    found = instances[f"VIA_{name}"]
    if cell is None or cell.is_empty() or found < count:
        print(f"gds: ERROR via {name}: {count} placed on signal nets, {found} in the layout")
        errors += 1
print(f"gds: {sum(placed.values())} vias of {len(placed)} kinds on signal nets")

cells = sum(count for name, count in instances.items() if not name.startswith("VIA_"))
result.write(args.out)
print(f"gds: {args.out}, {cells} cell instances, {os.path.getsize(args.out) / 1e6:.1f} MB")
sys.exit(1 if errors else 0)

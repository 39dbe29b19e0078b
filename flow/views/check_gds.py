# Layout check

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Read the block's GDS and compare its top cell with the abstract.")
parser.add_argument("gds")
parser.add_argument("lef")
args = parser.parse_args()

# Take the outline from the abstract
with open(args.lef) as lef:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
if not size:
    print(f"check_gds: FAIL, no SIZE in {args.lef}")
    sys.exit(1)
width, height = (float(value) for value in size.groups())

# Read the layout
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"check_gds: FAIL, {args.gds} does not read: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
print(f"check_gds: read {args.gds}, top cells {tops}, {layout.cells()} cells")

# Compare the top cell and its box with the outline
if tops != ["iksano_roi"]:
    print(f"check_gds: FAIL, the top cell is not iksano_roi alone")
    sys.exit(1)
box = layout.top_cell().dbbox()
print(f"check_gds: box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, outline {width} x {height}")
if any(abs(edge - expected) > 0.0005 for edge, expected in
       ((box.left, 0), (box.bottom, 0), (box.right, width), (box.top, height))):
    print("check_gds: FAIL, the box differs from the outline")
    sys.exit(1)
print(f"check_gds: PASS, {args.gds}")

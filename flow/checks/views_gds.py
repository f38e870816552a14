# Hand-off GDS read back

import re
import sys

import pya

# Read the layout
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"check: {top} gds FAILED: {gds} does not read: {error}")
    sys.exit(1)

# Find one top cell of the level's name with shapes under it
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"check: {top} gds FAILED: {gds} has the top cells {' '.join(tops) or 'none'}")
    sys.exit(1)
cell = layout.cell(top)
box = cell.dbbox()
if cell.is_empty() or box.empty():
    print(f"check: {top} gds FAILED: {gds} has nothing under {top}")
    sys.exit(1)

# Stop on any placed cell without shapes, but for models without a layout
allowed = re.compile(empty_allowed)
empty = []
for index in cell.called_cells():
    child = layout.cell(index)
    if child.is_empty() and child.child_cells() == 0 and not allowed.fullmatch(child.name):
        empty.append(child.name)
if empty:
    print(f"check: {top} gds FAILED: {gds} has {len(empty)} empty cells: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

print(f"check: {top} gds {gds}: {box.width():.3f} x {box.height():.3f} um, "
      f"{len(cell.called_cells())} cells under {top}")

# GDS merge

import re
import sys

import pya

# Read the routed layout with empty cells in place of the library's abstracts
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config
# A block's abstract has no ORIGIN line, without which the reader places a mirrored
# block about its corner instead of within its outline, so a copy gets one.
lef_files = []
for path in lefs.split():
    with open(path) as handle:
        text = handle.read()
    if "CLASS BLOCK" in text and not re.search(r"^\s*ORIGIN ", text, re.M):
        text = re.sub(r"^(MACRO \S+\n)", r"\1  ORIGIN 0 0 ;\n", text, flags=re.M)
        path = out + "." + path.split("/")[-1]
        with open(path, "w") as handle:
            handle.write(text)
        print(f"flow: gave {path} an origin")
    lef_files.append(path)
config.lef_files = [tech_lef] + lef_files
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"flow: read {def_file} with top cell {top.name}")

# Fill the cells from their own layouts, merging by cell name
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds.split():
    layout.read(path, merge)
    print(f"flow: merged {path}")

# Drop the library cells that the layout does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Stop on any placed cell that is still empty, but for models without a layout
allowed = re.compile(empty_allowed)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and not allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print(f"flow: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)
if len(layout.top_cells()) != 1:
    names = " ".join(cell.name for cell in layout.top_cells())
    print(f"flow: the merged layout has several top cells: {names}")
    sys.exit(1)

layout.write(out)
print(f"flow: wrote {out}")

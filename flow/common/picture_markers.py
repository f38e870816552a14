# Picture of a small window of a routed layout with the router checker's markers
#
# Run by the layout viewer in batch mode (-zz) with these variables (-rd):
#   def_file    routed DEF
#   tech_lef    technology LEF;  lefs  the cells' and blocks' abstracts, space-separated
#   layer_map   the kit's layer technology file (.lyt), for the layer numbers
#   report      the router checker's report (violation type, srcs, bbox ... on Layer)
#   box         the window in um: "x0 y0 x1 y1"
#   layers      the routing layers to draw, space-separated, lowest first
#   out         PNG to write
# Markers inside the window are drawn as red outlines, grown by 5 nm so that a marker
# of zero width still shows. The script stops if the DEF, a LEF or the report is
# missing, or if no shape of the named layers lies in the window.

import os
import re
import sys

import pya

for path in [def_file, tech_lef, report] + lefs.split():
    if not os.path.isfile(path):
        print(f"picture: missing {path}")
        sys.exit(1)

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + lefs.split()
config.macro_resolution_mode = 0

view = pya.LayoutView()
view.load_layout(def_file, options, technology.name, True)
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell
x0, y0, x1, y1 = (float(value) for value in box.split())
window = pya.DBox(x0, y0, x1, y1)

# The markers of the report that touch the window
marker_layer = layout.layer(pya.LayerInfo(999, 0, "markers"))
pattern = re.compile(r"violation type: (.+?)\n\s*srcs:(.*?)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - "
                     r"\(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")
text = open(report).read()
count = 0
for match in pattern.finditer(text):
    marker = pya.DBox(*(float(match.group(index)) for index in range(3, 7)))
    if marker.touches(window):
        top.shapes(marker_layer).insert(marker.enlarged(0.005, 0.005))
        count += 1
print(f"picture: {count} markers in the window of {report}")

# Draw the routing layers in their kit numbers, pins and obstructions with them
map_text = open(layer_map).read()
numbers = dict(re.findall(r"'(\w+) : (\d+/\d+)'", map_text))
colours = [0x4060ff, 0x20b050, 0xc08000, 0x9040c0, 0x008080]
view.clear_layers()
drawn = 0
for index, name in enumerate(layers.split()):
    if name not in numbers:
        print(f"picture: the layer map has no layer {name}")
        sys.exit(1)
    layer, datatype = (int(value) for value in numbers[name].split("/"))
    for info in layout.layer_infos():
        if info.layer != layer:
            continue
        shapes = top.begin_shapes_rec_touching(layout.layer(info), window)
        while not shapes.at_end():
            drawn += 1
            shapes.next()
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colours[index % len(colours)]
        properties.frame_color = colours[index % len(colours)]
        properties.dither_pattern = 5 if name.startswith("V") else 2
        properties.name = f"{name} {info.datatype}"
        view.insert_layer(view.end_layers(), properties)
if drawn == 0:
    print(f"picture: no shape of {layers} lies in the window")
    sys.exit(1)
properties = pya.LayerPropertiesNode()
properties.source = "999/0@1"
properties.frame_color = 0xff0000
properties.fill_color = 0xff0000
properties.dither_pattern = 1
properties.width = 3
view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(window)
view.save_image(out, 900, int(900 * window.height() / window.width()))
print(f"picture: wrote {out}")

# Pictures of the abstract LEF: the whole block, and a close-up of the open
# reserved M7 tracks, each marked by a thin red line
import re

import pya

step = 4

# Reserved track positions from the DEF's M7 grid
with open(final_def) as header:
    for line in header:
        match = re.match(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", line)
        if match:
            origin, count, pitch = (int(value) for value in match.groups())
        if line.startswith("COMPONENTS"):
            break

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [tech_lef]
view = pya.LayoutView()
view.load_layout(abstract, options, True)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
top = layout.top_cell()
box = top.bbox()

# Close-up window in the standard-cell field south of the macro row
close_up = pya.Box(150000, 20000, 154000, 22000)
marker = layout.layer(pya.LayerInfo(200, 0, "reserved"))
frame = layout.layer(pya.LayerInfo(201, 0, "close-up"))
for index in range(0, count, step):
    x = origin + index * pitch
    if close_up.left - pitch < x < close_up.right + pitch:
        top.shapes(marker).insert(pya.Box(x - 2, close_up.bottom, x + 2, close_up.top))
top.shapes(frame).insert(close_up)


def show(names):
    view.clear_layers()
    for name, colour, dither in names:
        for index in layout.layer_indexes():
            if layout.get_info(index).name != name:
                continue
            node = pya.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = 0
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = dither
            node.width = 1
            view.insert_layer(view.end_layers(), node)


view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Whole block: M7 blockages and the signal pins. The M8 and M9 straps cover
# the whole block and would hide the rest, so they are left out here.
show([("M7.OBS", 0x7fa0d8, 0), ("M4.PIN", 0xe02020, 0), ("M5.PIN", 0xe08020, 0),
      ("M7.PIN", 0xe02020, 0), ("close-up", 0x000000, 1)])
view.zoom_fit()
view.save_image(prefix + "-block.png", 1000, 520)

# Close-up: M7 blockages and the reserved tracks
show([("M7.OBS", 0x3060c0, 0), ("reserved", 0xe02020, 0)])
view.zoom_box(pya.DBox.new(close_up.to_dtype(layout.dbu)))
view.save_image(prefix + "-tracks.png", 1000, 500)

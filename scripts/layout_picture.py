"""Render a layout (GDS, or DEF with its LEFs) to a PNG with KLayout.

Usage: klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd out=PNG
       [-rd lefs=A.lef,B.lef] [-rd width=1200]
"""
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
layout_file = layout  # noqa: F821 (set by -rd)
width = int(globals().get("width", "1200"))

options = pya.LoadLayoutOptions()
if layout_file.endswith(".def"):
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = globals().get("lefs", "").split(",")
    options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.load_layer_props(os.path.join(platform, "KLayout/asap7.lyp"))
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
cell = view.active_cellview().cell
box = cell.dbbox()
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)  # noqa: F821 (set by -rd)
print(f"wrote {out} ({width} x {height})")  # noqa: F821

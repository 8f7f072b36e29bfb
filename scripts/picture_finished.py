"""Picture of the finished top level from its merged GDS: the top's own wires and grid, with the partitions' and
the macros' outlines drawn over them. Usage: picture_finished.py BUILD/TOP/8_finish.gds TOP OUTPUT WIDTH, with the
partitions' DEFs beside the top's folder"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, top_name, output, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
build = os.path.dirname(os.path.dirname(os.path.abspath(gds)))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)

# outlines of the partitions (children of the top) and of the macros inside them, which have no shapes of their
# own: their places come from the partitions' DEF and their sizes from the kit's LEF
partition_layer = layout.layer(1000, 0)
macro_layer = layout.layer(1001, 0)


def macro_boxes(partition):
    """Macro outlines of a partition in its own coordinates, in microns."""
    text = open(f"{build}/{partition}/8_finish.def").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for master, x, y, orient in re.findall(r"- \S+ (fake\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        lef = open(f"{platform}/lef/{master}.lef").read()
        width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append(db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


for instance in top.each_inst():
    child = instance.cell
    if child.name in ("gcb_tile", "gcb_finder"):
        top.shapes(partition_layer).insert(instance.bbox())
        for box in macro_boxes(child.name):
            top.shapes(macro_layer).insert(box.to_itype(layout.dbu).transformed(instance.cplx_trans))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 1
view.min_hier_levels = 0

# the last layer of the list is drawn on top: the routing from M4 up, the grid on M8 and M9 hollow so that the
# routing under it shows, then the outlines; M2 and M3 are left out, as at this size their short wires hide the rest
styles = [("40/0", 0xfdd0a2, 0, 0, "M4"), ("50/0", 0xbcbddc, 0, 0, "M5"), ("60/0", 0xef6548, 0, 0, "M6"),
          ("70/0", 0x41ab5d, 0, 0, "M7"), ("80/0", 0x2171b5, 1, 1, "M8"), ("90/0", 0x525252, 1, 1, "M9"),
          ("1000/0", 0x000000, 1, 2, "partitions"), ("1001/0", 0xd62728, 2, 2, "macros")]
view.clear_layers()
for source, colour, dither, line, name in styles:
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = line
    node.name = name
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = top.bbox()
height = int(width * box.height() / box.width())
view.save_image(output, width, height)

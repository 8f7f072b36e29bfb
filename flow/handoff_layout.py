# klayout -zz -r flow/handoff_layout.py -rd gds=GDS -rd cells="NAME ..."
import collections

import pya

layout = pya.Layout()
layout.read(gds)
tops = list(layout.top_cells())
for cell in tops:
    print(f"top {cell.name}")

# placements of every cell under each cell, arrays counted out
below = {}


def placements(index):
    if index not in below:
        counts = collections.Counter()
        for instance in layout.cell(index).each_inst():
            copies = instance.na * instance.nb if instance.is_regular_array() else 1
            counts[instance.cell_index] += copies
            for child, number in placements(instance.cell_index).items():
                counts[child] += copies * number
        below[index] = counts
    return below[index]


if len(tops) == 1:
    counts = placements(tops[0].cell_index())
    for name in cells.split():
        cell = layout.cell(name)
        if cell is None:
            print(f"cell {name} absent")
        else:
            print(f"cell {name} placements {counts[cell.cell_index()]} empty {int(cell.is_empty())}")

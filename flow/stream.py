# klayout -zz -r flow/stream.py -rd tech=LYT -rd lefs="..." -rd design=DEF -rd gds="..." -rd top=NAME
#   -rd allow_empty=REGEX -rd out=GDS
import re

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# Absolute LEF paths, because the technology file's own are taken relative to the DEF's folder, and a
# LEF that is not found costs the vias with no more than a warning.
options.lefdef_config.lef_files = lefs.split()
via_prefix = options.lefdef_config.via_cellname_prefix

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"stream: the DEF has no cell {top}")

# Via cells take the design's name, so that a partition's vias keep their own cells in the top's GDS:
# the tile and the finder each had a VIA_VIA56_3_2_66_58 with its own M6 enclosure, and reading both
# into one cell drew the union in every copy.
for cell in layout.each_cell():
    if cell.name.startswith(via_prefix):
        cell.name = f"{top}_{cell.name}"

# the cells' own layouts replace the outlines and pins that their LEF gave them
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith(f"{top}_{via_prefix}"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# only the cells under the top go out, and only those named may stay empty
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
allowed = re.compile(allow_empty) if allow_empty else None
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
for name in empty:
    print(f"stream: {name} has no layout" + ("" if name in missing else ", as allowed"))
if missing:
    raise RuntimeError(f"stream: {len(missing)} cells have no layout, such as {missing[:5]}")

# no time stamps, so that an unchanged layout streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(out)
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"stream: wrote {out} with {result.cells()} cells")

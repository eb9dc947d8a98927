# GDS of a routed level, streamed by KLayout:
#   klayout -zz -r flow/common/gds.py -rd def_file=DEF -rd out=GDS -rd tech=LYT
#     -rd lefs="TECH.lef CELLS.lef ..." -rd layouts="CELLS.gds BLOCK.gds ..."
#     [-rd allow_empty=REGEX]
# Layers follow the platform's map. Cells and blocks stay instances of their
# own layouts, found by name in the given GDS files.
import re

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The map's LEF paths count from the DEF's folder, so every LEF is named here.
# Without the technology LEF the vias of the routing would be lost.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = layouts.split()
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The level's own pins sit on the pin datatype of the map only. They are
# drawn on their metal's datatype too, so that a parent's wires land on drawn
# metal and the rule decks, which read only that datatype, see them.
mapped = {}
for line in lefdef.layer_map.to_string().splitlines():
    name, _, target = (part.strip() for part in line.partition(":"))
    mapped[name] = pya.LayerInfo(*(int(number) for number in target.split("/")))
copied = 0
for name, pin in mapped.items():
    if not name.endswith(".PIN") or name[:-4] not in mapped:
        continue
    source = layout.find_layer(pin)
    if source is None:
        continue
    drawn = layout.layer(mapped[name[:-4]])
    for shape in top.shapes(source).each(pya.Shapes.SPolygons | pya.Shapes.SBoxes | pya.Shapes.SPaths):
        top.shapes(drawn).insert(shape)
        copied += 1

# Every cell must have a layout, or the GDS holds empty cells. Only the
# cells that allow_empty names, macros shipped as abstracts, may stay empty.
empty_allowed = re.compile(globals().get("allow_empty") or r"(?!)")
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty() and not empty_allowed.fullmatch(cell.name))
if empty:
    raise RuntimeError(f"cells without a layout: {' '.join(empty[:20])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"{out}: top cell {top.name}, {top.child_instances()} instances, {copied} pin shapes drawn")

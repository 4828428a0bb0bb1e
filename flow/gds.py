# Streams the routed DEF to GDS with the cells' and SRAMs' own layouts, in KLayout:
#   klayout -zz -rd design=DEF -rd out=GDS -rd lyt=LYT -rd lefs="A.lef ..." -rd cells="A.gds ..." -r flow/gds.py
import os

import pya

# Every path is made absolute: the technology's LEF and map paths would otherwise count from the
# DEF's folder, and a GDS streamed from elsewhere loses its vias with only a warning
technology = pya.Technology()
technology.load(os.path.abspath(lyt))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), config.map_file)

layout = pya.Layout()
layout.read(os.path.abspath(design), options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts of the same name
replaced = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# Every cell that the design places, vias aside, has its layout
placed = set(instance.cell.name for instance in top.each_inst())
missing = [name for name in placed if name not in replaced and layout.cell(name).is_empty()]
if missing:
    raise RuntimeError("no layout for " + ", ".join(sorted(missing)[:10]))

# The SRAMs' files carry cells that no SRAM uses, which would stand as extra top cells
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)
if len(layout.top_cells()) != 1:
    raise RuntimeError("top cells left besides %s: %d" % (top.name, len(layout.top_cells()) - 1))

layout.write(os.path.abspath(out))
print("gds: %s, %d cell layouts, %d unused top cells removed" % (out, len(replaced), len(unused)))

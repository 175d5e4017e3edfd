# Final GDS: the routed DEF streamed with the kit's layer map, each cell
# replaced by its own layout and kept as an instance

import os
import re
import sys

import pya

def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
tech_file = os.environ["GDS_TECH"]
lef_files = os.environ["GDS_LEFS"].split()
cell_files = os.environ["GDS_CELLS"].split()
allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()

# The technology's LEF list counts from the DEF's folder, so we hand the
# reader absolute paths instead, or the GDS would lose its vias.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every cell but the top and the vias loses what the LEF gave it, and
# takes the shapes of its GDS.
placeholders = {}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        placeholders[cell.name] = cell

# Cells are imported by name, so the standard cells and vias inside a
# partition's GDS are the same cells as the top's own, not renamed copies.
filled = {cell.name for cell in layout.each_cell() if cell.name not in placeholders}


def import_cell(library, source):
    target = layout.cell(source.name)
    if target is None:
        target = layout.create_cell(source.name)
    elif source.name in filled:
        return target.cell_index()
    filled.add(source.name)
    for index in library.layer_indexes():
        target.shapes(layout.layer(library.get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = import_cell(library, library.cell(instance.cell_index))
        target.insert(array)
    return target.cell_index()


for path in cell_files:
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"gds: {path} has a database unit of {library.dbu}, the layout {layout.dbu}")
    for source in library.each_cell():
        if source.name in placeholders and source.name not in filled:
            import_cell(library, source)

missing = sorted(name for name in placeholders if name not in filled)
unexpected = [name for name in missing if not any(re.fullmatch(pattern, name) for pattern in allow_empty)]
for name in missing:
    print(f"gds: no layout for {name}{'' if name in unexpected else ' (allowed)'}")
if unexpected:
    sys.exit(f"gds: {len(unexpected)} cells without a layout")

# Cells that no instance uses any more stay out of the file.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

layout.write(out_file)
print(f"gds: wrote {out_file}, {len(filled)} cells from {len(cell_files)} files")

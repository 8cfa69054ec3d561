import os
import re
import sys

import klayout.db as db

definition, stream = sys.argv[1:3]
design = os.environ["DESIGN"]

# the platform's layer map and DEF options, with absolute LEF paths, since relative ones count
# from the DEF's folder and a miss loses the vias with a warning only
technology = db.Technology()
technology.load(os.path.join(os.environ["PLATFORM"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in [os.environ["TECH_LEF"]] + os.environ["LEFS"].split()]

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)

# the cells' LEF views give way to their layouts; vias and the SRAMs, which have no layout, stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in os.environ["CELL_GDS"].split():
    layout.read(library)


# a cell of the partition's stream into the same-named cell here: its shapes, and its instances
# on the cells of that name here, which are made from the partition's where they are missing
def merge(source, target):
    for index in source.layout().layer_indexes():
        target.shapes(layout.layer(source.layout().get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        name = source.layout().cell(instance.cell_index).name
        child = layout.cell(name)
        if child is None:
            child = layout.create_cell(name)
            merge(source.layout().cell(instance.cell_index), child)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)


# at a level with a partition, the hardened partition's own layout in place of its abstract; a trial
# run before the partition is routed sets PARTITION_GDS empty and allows its cell to stay empty
partition = os.environ.get("PARTITION", "")
partition_stream = os.environ.get("PARTITION_GDS", "")
if partition and partition_stream:
    if not os.path.exists(partition_stream):
        sys.exit(f"no layout of {partition}: {partition_stream}")
    streamed = db.Layout()
    streamed.read(partition_stream)
    if streamed.dbu != layout.dbu:
        sys.exit(f"{partition_stream} has a database unit of {streamed.dbu}, the design {layout.dbu}")
    target = layout.cell(partition)
    target.clear()
    merge(streamed.cell(partition), target)
    print(f"{partition}: merged from {partition_stream}")
elif partition:
    print(f"{partition}: no layout merged")

# the design's tree alone, every cell of it an instance
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != design]
unexpected = [name for name in empty if not re.match(os.environ.get("GDS_ALLOW_EMPTY", "^$"), name)]
if unexpected:
    sys.exit(f"cells without a layout: {' '.join(unexpected)}")
print(f"cells without a layout, allowed: {' '.join(empty) or 'none'}")
result.write(stream)

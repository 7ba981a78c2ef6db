# GDS of a routed layout: the DEF's wires, vias and pins through the platform's layer map,
# with the kit's cell layouts merged in as instances.
# Run as: klayout -zz -r stream_gds.py -rd tech=X.lyt -rd lefs="TECH.lef CELLS.lef" \
#   -rd gds="CELLS.gds ..." -rd def=X.def -rd top=NAME -rd out=X.gds
import os
import pya


# KLayout ends with exit status 0 on sys.exit with a message, so faults are raised instead.
def fail(message):
    raise RuntimeError("stream: " + message)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology names its LEF files relative to the DEF's folder; a DEF streamed from
# elsewhere would lose its vias with only a warning, so every LEF is given by its path.
for name in lefs.split() + gds.split() + [globals()["def"]]:
    if not os.path.isfile(name):
        fail("no file " + name)
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
if not layout.has_cell(top):
    fail("the DEF has no cell " + top)
top_index = layout.cell(top).cell_index()

# Cells from the LEF abstracts are emptied, so that the kit's layouts replace them.
# Vias that the DEF reader made keep their shapes.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)
        cell.clear()
for name in gds.split():
    layout.read(name)

# the top and what it instantiates, into a layout of its own
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top)
streamed_top.copy_tree(layout.cell(top))

# every cell that the layout uses has a drawn layout
empty = []
for cell in streamed.each_cell():
    if cell.cell_index() != streamed_top.cell_index() and cell.is_empty():
        empty.append(cell.name)
if empty:
    fail("%d cells have no layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# without the time of writing, so that the same layout gives the same file
instances = streamed_top.child_instances()
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
streamed.write(out, save)
print("stream: %s, %d cell instances, %d cells, from %d abstracts" % (out, instances, streamed.cells(), len(abstracts)))

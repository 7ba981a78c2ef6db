# GDS of the routed top, with the cells' and the tile's own layouts

import fnmatch
import os
import re
import pya

# KLayout ends with status 0 on sys.exit with a message, so faults are raised instead.
def fail(message):
    raise RuntimeError("merge: " + message)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# Every LEF by its absolute path: the reader takes a relative one from the DEF's folder,
# and a macro that it cannot find becomes an empty stand-in with a warning only, which
# put the turned tiles of the lower row one tile away from their place.
lef_files = [os.path.abspath(name) for name in lefs.split()]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# every master of the DEF is in the LEF files
macros = set()
for lef in lef_files:
    macros.update(re.findall(r"^MACRO (\S+)", open(lef).read(), re.M))
text = open(globals()["def"]).read()
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
missing = set(re.findall(r"^\s*- \S+ (\S+)", section, re.M)) - macros
if missing:
    fail("no LEF macro for %s" % ", ".join(sorted(missing)))

layout = pya.Layout()
layout.read(globals()["def"], options)
if not layout.has_cell(top):
    fail("the DEF has no cell " + top)
top_index = layout.cell(top).cell_index()

# Abstract cells are emptied, so that the drawn layouts replace them. Vias that the DEF
# reader made keep their shapes.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)
        cell.clear()

# A cell drawn in more than one file (the tile's GDS holds the kit's cells too) takes
# the last file's copy once, instead of adding the shapes twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in gds.split():
    layout.read(os.path.abspath(name), merge)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top)
streamed_top.copy_tree(layout.cell(top))

# Every cell that the layout uses has a drawn layout, but for the black boxes: the SRAMs
# stay abstracts, as in the kit's own flow, since the kit ships no layout for them.
patterns = black_boxes.split()
empty = []
boxes = 0
for cell in streamed.each_cell():
    if cell.cell_index() == streamed_top.cell_index() or not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in patterns):
        boxes += 1
    else:
        empty.append(cell.name)
if empty:
    fail("%d cells have no layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

streamed.write(out)
print("merge: %s, %d cell instances, %d cells, %d black boxes" % (out, streamed_top.child_instances(), streamed.cells(), boxes))

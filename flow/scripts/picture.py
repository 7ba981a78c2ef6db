# Picture of a placed layout from its DEF, drawn by KLayout: every cell as a box coloured
# by the unit it belongs to, with the supply straps and the M6 corridors.
# Run as: klayout -zz -r picture.py -rd lefs="A.lef B.lef" -rd def=X.def -rd image=X.png
import re
import pya


# KLayout ends with status 0 on SystemExit, even with a message, so faults are raised as
# errors, which end it with status 1.
def fail(message):
    raise RuntimeError("picture: " + message)


# units by instance name, in drawing order; the colours are the picture's legend
UNITS = [
    ("register file", r"^u_regfile\.", "#1f77b4"),
    ("force pipeline 0", r"^g_pipe\\?\[0\\?\]\.", "#d62728"),
    ("force pipeline 1", r"^g_pipe\\?\[1\\?\]\.", "#ff7f0e"),
    ("candidate slots", r"^u_slots\.", "#2ca02c"),
    ("match units", r"^u_match_stage\.", "#9467bd"),
    ("chain stage", r"^u_chain_stage\.", "#8c564b"),
    ("return port", r"^u_return_port\.", "#e377c2"),
    ("scheduler", r"^u_pair_scheduler\.", "#17becf"),
    ("clock tree buffers", r"^clkbuf_", "#000000"),
    ("hold buffers", r"^hold\d", "#bcbd22"),
    ("spare cells", r"^spare_\d+_", "#ff00ff"),
    ("logic and buffers that synthesis named", r".", "#a0a0a0"),
]

# cell sizes from the LEF files
sizes = {}
for lef in lefs.split():
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
physical = layout.layer(100, 0)
straps = layout.layer(101, 0)
corridors = layout.layer(102, 0)
outline = layout.layer(103, 0)

text = open(globals()["def"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
scale = 1000.0 / units
top.shapes(outline).insert(pya.Box(*[int(value * scale) for value in die]))

# placed components
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
counted = 0
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
    if master not in sizes:
        fail("no LEF size for " + master)
    width, height = sizes[master]
    box = pya.Box(int(int(x) * scale), int(int(y) * scale),
                  int(int(x) * scale + width * 1000), int(int(y) * scale + height * 1000))
    # fillers would hide the cells of a routed layout
    if master.startswith(("FILLER", "DECAP")):
        continue
    if master.startswith("TAPCELL"):
        top.shapes(physical).insert(box)
        continue
    for index, (label, pattern, colour) in enumerate(UNITS):
        if re.search(pattern, name):
            # spare cells drawn 1 um larger all round, so that a cluster shows at any scale
            if label == "spare cells":
                box = box.enlarged(1000, 1000)
            top.shapes(layers[index]).insert(box)
            break
    counted += 1
if counted == 0:
    fail("no placed cell in the DEF")

# M6 supply straps and M6 routing blockages
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")] if "\nSPECIALNETS" in text else ""
for width, x0, y0, x1, y1 in re.findall(r"M6 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
    half = int(width) / 2
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
    box = pya.Box(int((min(x0, x1) - (half if y0 == y1 else 0)) * scale), int((min(y0, y1) - (half if x0 == x1 else half)) * scale),
                  int((max(x0, x1) + (half if y0 == y1 else 0)) * scale), int((max(y0, y1) + half) * scale))
    top.shapes(straps).insert(box)
if "\nBLOCKAGES" in text:
    blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    for layer_name, body in re.findall(r"- LAYER (\S+)(.*?);", blockages, re.S):
        if layer_name != "M6":
            continue
        for x0, y0, x1, y1 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            top.shapes(corridors).insert(pya.Box(*[int(int(value) * scale) for value in (x0, y0, x1, y1)]))

view = pya.LayoutView()
view.show_layout(layout, True)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def show(layer_index, colour, dither, frame=None):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % layer_index
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


for index, (label, pattern, colour) in enumerate(UNITS):
    show(index + 1, colour, 0)
show(100, "#d0d0d0", 0)
show(102, "#000000", 9, "#000000")
show(101, "#606060", 0)
show(103, "#ffffff", 1, "#000000")
view.max_hier()
view.zoom_fit()

width = 600
die_box = top.dbbox()
height = int(width * die_box.height() / die_box.width())
view.save_image(image, width, height)
print("picture: %d cells, %s, %d x %d pixels" % (counted, image, width, height))
for label, pattern, colour in UNITS:
    print("legend: %s %s" % (colour, label))

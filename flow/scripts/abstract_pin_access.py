# Obstructions of a block's LEF abstract that keep clear of its signal pins
# Run as: python3 abstract_pin_access.py MERGED.lef EXACT.lef OUT.lef, where MERGED.lef is the
#   abstract as written and EXACT.lef the same with its shapes neither grown nor merged
import re
import sys

import klayout.db as db

merged_path, exact_path, out_path = sys.argv[1:4]

# A merged obstruction counts as wide metal, which keeps 0.072 um from other shapes on
# M4 and M5; 0.1 um also clears the end-of-line windows of 0.04 um.
CLEARANCE_UM = 0.1
# The pin's own wires up to 0.5 um from its edge shape, so that the router's wire, which
# may run over the whole edge shape, ends 0.3 um short of where they meet an obstruction.
REACH_UM = 0.5

RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
SUPPLY = ("POWER", "GROUND")


def nanometres(text):
    return int(round(float(text) * 1000))


def rectangle_line(indent, box):
    values = ["%.3f" % (value / 1000.0) for value in (box.left, box.bottom, box.right, box.top)]
    return "%sRECT  %s ;\n" % (indent, " ".join(value.rstrip("0").rstrip(".") for value in values))


def rectangles(region):
    boxes = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if piece.area() != box.area():
                raise RuntimeError("a piece at %s is not a rectangle" % box)
            boxes.append(box)
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


# pins with their use and shapes by layer, and obstructions by layer
def read_abstract(path, layers=None):
    pins = {}
    obstructions = {}
    section = None
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                section = "pin"
                name = words[1]
                pins[name] = {"use": "SIGNAL", "shapes": {}}
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "pin" and words[1:] == [name]:
                section = None
            elif words == ["END"] and section == "obs":
                section = None
            elif words[0] == "USE" and section == "pin":
                pins[name]["use"] = words[1]
            elif words[0] == "LAYER" and section is not None:
                layer = words[1]
            elif words[0] in ("POLYGON", "PATH") and section is not None:
                raise RuntimeError("%s: %s shapes are not read: %s" % (path, words[0], line.strip()))
            elif words[0] == "RECT" and section is not None:
                if layers is not None and layer not in layers:
                    continue
                match = RECT.match(line)
                if not match:
                    raise RuntimeError("%s: cannot read %s" % (path, line.strip()))
                box = db.Box(*(nanometres(match.group(index)) for index in range(1, 5)))
                if section == "pin":
                    pins[name]["shapes"].setdefault(layer, []).append(box)
                else:
                    obstructions.setdefault(layer, db.Region()).insert(box)
    return pins, obstructions


pins, merged = read_abstract(merged_path)
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY}
pin_layers = sorted({layer for pin in signal_pins.values() for layer in pin["shapes"]})
if not pin_layers:
    raise RuntimeError("%s has no signal pin" % merged_path)
exact_pins, exact = read_abstract(exact_path, set(pin_layers))
if set(exact_pins) != set(pins):
    raise RuntimeError("%s and %s have different pins" % (merged_path, exact_path))

# The writer grows and merges every shape, so the wires that leave a row of edge pins
# close over the pins and their gaps into one wide obstruction. On the pin layers, the
# merged obstructions stay only beyond a clearance around the pins, with the exact shapes
# inside it, and every shape of the layout stays under an obstruction or a pin.
clearance = nanometres(CLEARANCE_UM)
reach = nanometres(REACH_UM)
new_obstructions = {}
pin_additions = {}
for layer in pin_layers:
    shapes = exact.get(layer, db.Region()).merged()

    # Each pin's own wires: the exact shapes that touch it. Within the reach they join the
    # pin; beyond it they stay obstructions and meet the pin's added shapes there.
    pin_region = db.Region()
    beyond_reach = db.Region()
    owner = {}
    for name, pin in signal_pins.items():
        for box in pin["shapes"].get(layer, []):
            own = shapes.interacting(db.Region(box))
            for polygon in own.each():
                if owner.setdefault(str(polygon), name) != name:
                    raise RuntimeError("%s: the shape at %s touches pins %s and %s"
                                       % (layer, polygon.bbox(), owner[str(polygon)], name))
            near = own & db.Region(box.enlarged(reach, reach))
            pin_additions.setdefault((name, layer), db.Region()).insert(near - db.Region(box))
            pin_region.insert(box)
            pin_region.insert(near)
            beyond_reach.insert(own - near)
    pin_region.merge()

    # merged obstructions beyond the clearance, exact shapes within it
    band = pin_region.sized(clearance)
    others = shapes.not_interacting(pin_region)
    obstruction = (merged.get(layer, db.Region()) - band) + others + (beyond_reach - pin_region)
    obstruction.merge()

    if not (obstruction & pin_region).is_empty():
        raise RuntimeError("%s: an obstruction still overlaps a pin" % layer)
    uncovered = shapes - obstruction - pin_region
    if not uncovered.is_empty():
        raise RuntimeError("%s: %d shapes of the layout lie under no obstruction or pin, such as %s"
                           % (layer, uncovered.count(), uncovered.bbox()))
    new_obstructions[layer] = rectangles(obstruction)

# The merged abstract again, with the pin layers' obstructions replaced, and each pin's
# added shapes after its edge shape
added = sum(1 for region in pin_additions.values() if not region.is_empty())
written = set()
output = []
section = None
name = None
layer = None
indent = "        "
with open(merged_path) as lef:
    for line in lef:
        words = line.split()
        if words and words[0] == "PIN":
            section = "pin"
            name = words[1]
        elif words and words[0] == "OBS":
            section = "obs"
        elif words and words[0] == "END" and section == "pin" and words[1:] == [name]:
            section = None
        elif words == ["END"] and section == "obs":
            section = None
        elif words == ["END"] and section == "pin" and (name, layer) in pin_additions:
            output.extend(rectangle_line(indent, box) for box in rectangles(pin_additions.pop((name, layer))))
        elif words and words[0] == "RECT" and section == "pin":
            indent = line[:len(line) - len(line.lstrip())]
        elif words and words[0] == "RECT" and section == "obs" and layer in written:
            continue
        elif words and words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
            if section == "obs" and layer in new_obstructions:
                written.add(layer)
                output.append(line)
                rectangle_indent = line[:len(line) - len(line.lstrip())] + " "
                output.extend(rectangle_line(rectangle_indent, box) for box in new_obstructions.pop(layer))
                continue
        output.append(line)
if new_obstructions:
    raise RuntimeError("%s has no obstructions on %s" % (merged_path, ", ".join(sorted(new_obstructions))))

with open(out_path, "w") as out:
    out.write("".join(output))
print("abstract: %s, %d signal pins on %s, obstructions %.3f um clear of them, %d pins with their own wires"
      " up to %.3f um" % (out_path, len(signal_pins), ", ".join(pin_layers), CLEARANCE_UM, added, REACH_UM))

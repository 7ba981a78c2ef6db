# Obstructions of a block's LEF abstract opened over the pin access regions of its layout
# Run as: python3 abstract_pin_access.py MERGED.lef EXACT.lef REGIONS.txt OUT.lef, where
#   MERGED.lef is the abstract as written, EXACT.lef the same with its shapes neither grown
#   nor merged, and REGIONS.txt the regions in front of the signal pins, which the block's
#   own wires keep out of but for each pin's own wire along its track
import re
import sys

import klayout.db as db

merged_path, exact_path, regions_path, out_path = sys.argv[1:5]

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


# regions: pin layer edge region(x1 y1 x2 y2) pin(x1 y1 x2 y2)
def read_regions(path):
    regions = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 11:
                raise RuntimeError("%s: cannot read %s" % (path, line.strip()))
            name, layer, edge = words[:3]
            region = db.Box(*(nanometres(value) for value in words[3:7]))
            pin = db.Box(*(nanometres(value) for value in words[7:11]))
            regions.setdefault(name, []).append((layer, edge, region, pin))
    return regions


# The pin's own track through its region: the pin's width, the region's depth
def lane(edge, region, pin):
    if edge in ("west", "east"):
        return db.Box(region.left, pin.bottom, region.right, pin.top)
    return db.Box(pin.left, region.bottom, pin.right, region.top)


regions = read_regions(regions_path)
pins, merged = read_abstract(merged_path)
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY}
if set(signal_pins) != set(regions):
    missing = sorted(set(signal_pins) ^ set(regions))
    raise RuntimeError("the abstract's signal pins and the regions differ, such as %s" % missing[:5])
pin_layers = sorted({entry[0] for entries in regions.values() for entry in entries})
exact_pins, exact = read_abstract(exact_path, set(pin_layers))
if set(exact_pins) != set(pins):
    raise RuntimeError("%s and %s have different pins" % (merged_path, exact_path))

# The writer grows and merges every shape, so the wires that leave a row of edge pins
# close over the pins and their gaps into one wide obstruction. The regions are opened,
# so that each pin has the region's depth ahead and its clearance beside it free.
new_obstructions = {}
hidden_pins = 0
for layer in pin_layers:
    shapes = exact.get(layer, db.Region()).merged()
    opened = db.Region()
    lanes = db.Region()
    pin_region = db.Region()
    for name, entries in regions.items():
        for entry_layer, edge, region, pin in entries:
            if entry_layer != layer:
                continue
            if pin not in signal_pins[name]["shapes"].get(layer, []):
                raise RuntimeError("%s: the pin %s of the regions is not in the abstract" % (name, pin))
            opened.insert(region)
            lanes.insert(lane(edge, region, pin))
            pin_region.insert(pin)
            if not (shapes & db.Region(lane(edge, region, pin)) - db.Region(pin)).is_empty():
                hidden_pins += 1
    opened.merge()

    # Inside a region the layout may hold only the pin's own wire along its track
    foreign = (shapes & opened) - lanes
    if not foreign.is_empty():
        raise RuntimeError("%s: %d shapes lie in a pin access region off the pins' tracks, such as %s"
                           % (layer, foreign.count(), foreign.bbox()))

    obstruction = merged.get(layer, db.Region()) - opened
    obstruction.merge()
    if not (obstruction & pin_region).is_empty():
        raise RuntimeError("%s: an obstruction still overlaps a pin" % layer)
    uncovered = shapes - obstruction - opened
    if not uncovered.is_empty():
        raise RuntimeError("%s: %d shapes of the layout lie under no obstruction or region, such as %s"
                           % (layer, uncovered.count(), uncovered.bbox()))
    new_obstructions[layer] = rectangles(obstruction)

# The merged abstract again, with the pin layers' obstructions replaced
written = set()
output = []
section = None
layer = None
with open(merged_path) as lef:
    for line in lef:
        words = line.split()
        if words and words[0] == "PIN":
            section = "pin"
        elif words and words[0] == "OBS":
            section = "obs"
        elif words == ["END"] and section == "obs":
            section = None
        elif words and words[0] == "END" and section == "pin" and len(words) == 2:
            section = None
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
print("abstract: %s, %d signal pins on %s, regions open, %d pins with their own wire in the region"
      % (out_path, len(signal_pins), ", ".join(pin_layers), hidden_pins))

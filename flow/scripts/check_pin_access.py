# Fails where a LEF abstract's obstructions block the way into a signal pin
# Run as: python3 check_pin_access.py TECH.lef BLOCK.lef
import math
import re
import sys

import klayout.db as db

tech_path, block_path = sys.argv[1:3]
SUPPLY = ("POWER", "GROUND")


def nanometres(text):
    return int(round(float(text) * 1000))


# minimum spacing of each routing layer: (width from which it holds, spacing) in nm
def read_spacing(path):
    rules = {}
    text = open(path).read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        body = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", body)
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        layer_rules = [(0, nanometres(plain.group(1)))] if plain else []
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        if table:
            words = table.group(1).split()
            lengths = words[:words.index("WIDTH")]
            rows = " ".join(words[len(lengths):]).split("WIDTH")[1:]
            for row in rows:
                values = [nanometres(value) for value in row.split()]
                layer_rules.append((values[0], max(values[1:])))
        if not layer_rules:
            raise RuntimeError("%s: layer %s has no spacing rule" % (path, name))
        rules[name] = sorted(layer_rules)
    return rules


def read_block(path):
    size = None
    pins = []
    obstructions = {}
    section = None
    name = None
    use = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (nanometres(words[1]), nanometres(words[3]))
        elif words[0] == "PIN":
            section, name, use = "pin", words[1], "SIGNAL"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == name:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "USE" and section == "pin":
            use = words[1]
        elif words[0] == "LAYER" and section is not None:
            layer = words[1]
        elif words[0] == "RECT" and section is not None:
            box = db.Box(*(nanometres(value) for value in words[1:5]))
            if section == "pin" and use not in SUPPLY:
                pins.append((name, layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
        elif words[0] in ("POLYGON", "PATH") and section is not None:
            raise RuntimeError("%s: %s shapes are not read: %s" % (path, words[0], line.strip()))
    if size is None or not pins:
        raise RuntimeError("%s: no block size or no signal pin" % path)
    return size, pins, obstructions


def distance(first, second):
    dx = max(0, second.left - first.right, first.left - second.right)
    dy = max(0, second.bottom - first.top, first.bottom - second.top)
    return math.hypot(dx, dy)


# the pin's shape stretched to its nearest edge and past it
def access_path(box, size, beyond):
    width, height = size
    gaps = {"west": box.left, "east": width - box.right, "south": box.bottom, "north": height - box.top}
    edge = min(gaps, key=gaps.get)
    if edge == "west":
        return edge, db.Box(-beyond, box.bottom, box.right, box.top)
    if edge == "east":
        return edge, db.Box(box.left, box.bottom, width + beyond, box.top)
    if edge == "south":
        return edge, db.Box(box.left, -beyond, box.right, box.top)
    return edge, db.Box(box.left, box.bottom, box.right, height + beyond)


spacing = read_spacing(tech_path)
size, pins, obstructions = read_block(block_path)

# Obstructions by the spacing that they demand: every one the narrow spacing, and the
# parts at least as wide as a table row its spacing.
classes = {}
for layer in {layer for _, layer, _ in pins}:
    if layer not in spacing:
        raise RuntimeError("pins on %s, which the technology has no spacing for" % layer)
    region = db.Region(obstructions.get(layer, [])).merged()
    classes[layer] = []
    for width, rule in spacing[layer]:
        if width == 0:
            parts = region
        else:
            half = (width - 1) // 2
            parts = region.sized(-half).sized(half) & region
        boxes = []
        for polygon in parts.each():
            boxes.extend(piece.bbox() for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids))
        classes[layer].append((rule, boxes))

# A pin is reached from its nearest edge, along its layer: the path runs from the pin's
# shape nearest an edge to that edge and on past it. No obstruction may lie nearer to it
# than the layer's spacing. The pin's other shapes, its own wires inside the block, are
# not judged.
faults = []
shapes = {}
for name, layer, box in pins:
    shapes.setdefault(name, []).append((layer, box))
for name, pin_shapes in shapes.items():
    layer, box = min(pin_shapes, key=lambda shape: min(shape[1].left, shape[1].bottom,
                                                       size[0] - shape[1].right, size[1] - shape[1].top))
    beyond = max(rule for _, rule in spacing[layer])
    edge, path = access_path(box, size, beyond)
    found = {}
    for rule, boxes in classes[layer]:
        for obstruction in boxes:
            gap = distance(path, obstruction)
            if gap < rule:
                key = (obstruction.left, obstruction.bottom, obstruction.right, obstruction.top)
                found[key] = (obstruction, gap, rule)
    for obstruction, gap, rule in sorted(found.values(), key=lambda fault: fault[1]):
        faults.append((name, "%s on %s: obstruction %s lies %.0f nm from its path from the %s edge %s,"
                       " spacing %d nm" % (name, layer, obstruction, gap, edge, path, rule)))

for _, fault in faults:
    print("pin access: " + fault)
if faults:
    raise SystemExit("pin access FAIL: %d of %d signal pins of %s are obstructed (%d obstructions)"
                     % (len({name for name, _ in faults}), len(shapes), block_path, len(faults)))
print("pin access PASS: %d signal pins of %s open from the edge" % (len(shapes), block_path))

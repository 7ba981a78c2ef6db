# Fit and placement of the patch on the base's spare cells, and the patched DEF.
# Each patch gate and each new register is given a free spare of its master within
# REACH um of the base cells that it connects to, before anything is routed; the stage
# fails, naming the gate, where none is left. The chosen spares' inputs leave their tie
# nets and join the patch's nets. Writes OUT/eco_unrouted.def (the base with the touched
# nets rewired and unrouted), OUT/route_scratch.def (every other net held as special
# wiring, the touched nets to route) and OUT/fit.txt.
#
# python3 place_patch.py BASE_DEF PATCH_FOLDER REACH_UM TAG TECH_LEF OUT_FOLDER LIBERTY...

import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_text  # noqa: E402
import netlist  # noqa: E402

base_path, patch_folder, reach, tag, tech_lef, out = sys.argv[1:7]
reach = float(reach)
library = netlist.Library(sys.argv[7:])
os.makedirs(out, exist_ok=True)
report = open(os.path.join(out, "fit.txt"), "w")


def say(text):
    print(text)
    report.write(text + "\n")


def fail(text):
    say(text)
    report.close()
    raise SystemExit(1)


base = def_text.Def(base_path)
units = base.units
net_of = {}
for name, net in base.nets.items():
    for instance, pin in net["pins"]:
        net_of[(instance, pin)] = name


def place(instance):
    master, x, y, _ = base.components[instance]
    return x / units, y / units


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def driver(net):
    for instance, pin in base.nets[net]["pins"]:
        if instance == "PIN":
            return None
        cell = library.cells.get(base.components[instance][0])
        if cell and pin in cell["outputs"]:
            return instance
    return None


# free spares: every input on its cluster's tie net and the output open; a flop with D tied
spares = {}
spare_clocks = {}
for instance, (master, x, y, _) in base.components.items():
    match = re.match(r"spare_(\d+)_(\w+)$", instance)
    if not match or match.group(2).startswith("tie"):
        continue
    cluster = match.group(1)
    ties = {f"spare_{cluster}_hi", f"spare_{cluster}_lo"}
    cell = library.cells[master]
    if master.startswith("SDFH"):
        free = net_of.get((instance, "D")) in ties
    else:
        free = all(net_of.get((instance, pin)) in ties for pin in cell["inputs"]) and \
            all((instance, pin) not in net_of for pin in cell["outputs"])
    if free:
        spares[instance] = master
# Spares whose pins the router could not reach cleanly in an earlier attempt of this
# stage: those on a routed net with a marker, within 2 um of it, are left out
avoid_path = os.path.join(out, "avoid.txt")
avoid = set(open(avoid_path).read().split()) if os.path.isfile(avoid_path) else set()
report_path = os.path.join(out, "route_check.rpt")
if os.path.isfile(report_path) and os.path.isfile(os.path.join(out, "spares_used.json")):
    earlier = set(json.load(open(os.path.join(out, "spares_used.json")))["spares"].values())
    for sources, box in re.findall(r"srcs:([^\n]*)\n\s*bbox = \(([^)]*)\)", open(report_path).read()):
        x, y = (float(v) for v in box.split(","))
        for spare in earlier:
            if distance(place(spare), (x, y)) <= 2.0 + 1.5:
                avoid.add(spare)
    os.remove(report_path)
    with open(avoid_path, "w") as handle:
        handle.write("\n".join(sorted(avoid)) + "\n")
for spare in avoid:
    spares.pop(spare, None)
say(f"fit: {len(spares)} free spare cells in the base" + (f", {len(avoid)} left out after an earlier route" if avoid else ""))

# the patch: mapped gates, its ports' meaning, and aliases that ABC wrote as assigns
description = json.load(open(os.path.join(patch_folder, "patch.json")))
text = open(os.path.join(patch_folder, "patch_mapped.v")).read()
aliases = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text))
if any(value.startswith(("1'", "0'", "~")) for value in aliases.values()):
    fail("fit: the mapped patch drives an output with a constant or an inverted assign, which is not placed")
with open(os.path.join(out, "patch_gates.v"), "w") as handle:
    handle.write(re.sub(r"assign[^;]*;", "", text))
patch = netlist.Netlist(os.path.join(out, "patch_gates.v"))

targets = [t for t in description["outputs"].values() if t["kind"] == "changed"]
centre_points = [place(t["pin"]["instance"] if "pin" in t else t["base_instance"]) for t in targets]
for port, what in description["inputs"].items():
    if len(what.get("base_nets", [])) == 1 and driver(what["base_nets"][0]):
        centre_points.append(place(driver(what["base_nets"][0])))
if not centre_points:
    fail("fit: the patch connects to no placed base cell")
centre = (sum(p[0] for p in centre_points) / len(centre_points), sum(p[1] for p in centre_points) / len(centre_points))
say(f"fit: the patch's logic lies around ({centre[0]:.2f}, {centre[1]:.2f}) um, reach {reach:g} um")

# each base input: of equal nets, the earliest for a late input, else the one whose
# driver lies nearest the patch's logic
base_net = {}
for port, what in sorted(description["inputs"].items()):
    if "base_nets" in what:
        candidates = [n for n in what["base_nets"] if n in base.nets and driver(n)]
        if not candidates:
            fail(f"fit: patch input {port} has no driven net in the base layout")
        if what.get("late"):
            # the difference lists a late input's nets by their gate levels from the ports
            base_net[port] = candidates[0]
        else:
            base_net[port] = min(candidates, key=lambda n: (distance(place(driver(n)), centre), n))

# elements to place: gates, and a spare flop for each new register
# Each element's anchors are the base cells on its own nets: the drivers of the base
# nets that it reads and the register whose D it drives. An element with none, inside
# the patch or a new register, takes those of the elements that it shares a net with.
elements = {}
nets_of = {}
for instance in sorted(patch.instances.values(), key=lambda i: i.name):
    anchors = []
    for pin, net in instance.pins.items():
        net = aliases.get(net, net)
        nets_of.setdefault(instance.name, set()).add(net)
        if net in base_net:
            anchors.append(place(driver(base_net[net])))
        elif net in description["outputs"] and description["outputs"][net]["kind"] == "changed":
            target = description["outputs"][net]
            anchors.append(place(target["pin"]["instance"] if "pin" in target else target["base_instance"]))
    elements[instance.name] = {"master": instance.cell, "anchors": anchors}
new_registers = [t["register"] for t in description["outputs"].values() if t["kind"] == "new"]
for register in new_registers:
    port = [p for p, t in description["outputs"].items() if t.get("register") == register][0]
    reads = [p for p, what in description["inputs"].items() if what.get("new_register") == register]
    nets_of["register " + register] = {port, *reads}
    anchors = [place(driver(base_net[n])) for n in (aliases.get(port, port),) if n in base_net]
    elements["register " + register] = {"master": "SDFHx1_ASAP7_75t_L", "anchors": anchors}
sharing = {}
for name in elements:
    for net in nets_of[name]:
        sharing.setdefault(net, []).append(name)
for _ in range(10):
    empty = [name for name, element in elements.items() if not element["anchors"]]
    if not empty:
        break
    for name in empty:
        points = {a for net in nets_of[name] for other in sharing[net] if other != name for a in elements[other]["anchors"]}
        elements[name]["anchors"] = sorted(points)
for element in elements.values():
    element["anchors"] = element["anchors"] or [centre]

# A spare flop may have been resized with the clock tree and its repairs, since only the
# gates are dont_touch: any size of the scan flop serves a new register.
def fits(master, wanted):
    return master == wanted or (wanted.startswith("SDFH") and master.startswith("SDFH"))


# The clock port behind a flop's clock pin, up through the clock tree's buffers: a new
# register goes only on a spare flop of its own clock. The top's spares stand on clk
# and on cfg_clk, and a register of clk put on a cfg_clk spare left its paths between
# the clocks untimed as a crossing (-699.5 ps at the stage's first look).
def clock_port(instance):
    net = net_of.get((instance, "CLK"))
    for _ in range(60):
        if net is None:
            return None
        pins = base.nets[net]["pins"]
        ports = [pin for inst, pin in pins if inst == "PIN"]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None or not base.components[source][0].startswith(("BUF", "HB")):
            return None
        net = net_of.get((source, "A"))
    return None


for register in new_registers:
    clock = [t.get("clock") for t in description["outputs"].values() if t.get("register") == register][0]
    if clock is None:
        fail(f"fit: the patch gives new register {register} no clock")
    elements["register " + register]["clock"] = clock
for spare, master in list(spares.items()):
    if master.startswith("SDFH"):
        spares_clock = clock_port(spare)
        if spares_clock is None:
            fail(f"fit: spare flop {spare} has no clock port behind its clock pin")
        spare_clocks[spare] = spares_clock


# The fit check, before anything is changed: a spare is in reach of an element when it
# lies within the reach of one of its anchors; nearer to all of them is better
for name, element in elements.items():
    points = element["anchors"]
    element["point"] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    element["candidates"] = sorted((sum(distance(place(s), p) for p in points) / len(points), s)
                                   for s, m in spares.items()
                                   if fits(m, element["master"]) and min(distance(place(s), p) for p in points) <= reach
                                   and element.get("clock", spare_clocks.get(s)) == spare_clocks.get(s))
needed = {}
for element in elements.values():
    needed[element["master"]] = needed.get(element["master"], 0) + 1
say("fit: patch cells by type against free spares within reach of the patch's logic")
for master, count in sorted(needed.items()):
    near = {s for e in elements.values() if e["master"] == master for _, s in e["candidates"]}
    say(f"fit:   {master:24s} needed {count:3d}   free within reach {len(near):3d}")
for name, element in sorted(elements.items(), key=lambda item: (len(item[1]["candidates"]), item[0])):
    if not element["candidates"]:
        fail(f"fit: FAIL patch gate {name} ({element['master']}) has no free spare {element['master']} within "
             f"{reach:g} um of the {len(element['anchors'])} base cells that it connects to, around "
             f"({element['point'][0]:.2f}, {element['point'][1]:.2f}) um")

# The clusters nearest the patch's logic are filled first, so that the patch's gates
# sit together and its own wires stay short; within reach of each gate's logic always
def cluster(spare):
    return spare.split("_")[1]


places = {}
for spare in spares:
    places.setdefault(cluster(spare), []).append(place(spare))
order = sorted(places, key=lambda c: (distance((sum(p[0] for p in places[c]) / len(places[c]),
                                                 sum(p[1] for p in places[c]) / len(places[c])), centre), int(c)))
used = set()
chosen = {}
for number in order:
    for name, element in sorted(elements.items(), key=lambda item: (len(item[1]["candidates"]), item[0])):
        if name in chosen:
            continue
        left = [(d, s) for d, s in element["candidates"] if s not in used and cluster(s) == number]
        if left:
            used.add(left[0][1])
            chosen[name] = left[0][1]
for name, element in sorted(elements.items(), key=lambda item: (len(item[1]["candidates"]), item[0])):
    if name not in chosen:
        fail(f"fit: FAIL patch gate {name} ({element['master']}): its {len(element['candidates'])} free spares "
             f"within {reach:g} um are taken by other gates of the patch")
    spare = chosen[name]
    say(f"fit: {name:40s} {element['master']:22s} on {spare:18s} "
        f"{min(distance(place(spare), p) for p in element['anchors']):6.2f} um from its nearest base cell")

# rewiring: spare inputs off their tie nets, patch nets on the spares' pins
touched = set()
new_nets = {}


def disconnect(instance, pin):
    net = net_of.get((instance, pin))
    if net is not None:
        base.nets[net]["pins"].remove((instance, pin))
        touched.add(net)
        del net_of[(instance, pin)]


def connect(net, instance, pin):
    if net in base.nets:
        base.nets[net]["pins"].append((instance, pin))
        touched.add(net)
    else:
        new_nets.setdefault(net, []).append((instance, pin))
    net_of[(instance, pin)] = net


flop_of = {register: chosen["register " + register] for register in new_registers}
net_name = {}


def layout_net(net):
    net = aliases.get(net, net)
    if net in base_net:
        return base_net[net]
    what = description["inputs"].get(net)
    if what and "new_register" in what:
        flop = flop_of[what["new_register"]]
        if (flop, "QN") not in net_of:
            connect(f"eco_{tag}_{flop}_qn", flop, "QN")
        return net_of[(flop, "QN")]
    if net not in net_name:
        net_name[net] = f"eco_{tag}_{len(net_name)}"
    return net_name[net]


for name, spare in sorted(chosen.items()):
    if name.startswith("register "):
        continue
    instance = patch.instances[name]
    for pin in library.cells[instance.cell]["inputs"]:
        disconnect(spare, pin)
    for pin, net in sorted(instance.pins.items()):
        if net in ("1'b1", "1'b0"):
            connect(f"spare_{cluster(spare)}_{'hi' if net.endswith('1') else 'lo'}", spare, pin)
        else:
            connect(layout_net(net), spare, pin)

for port, target in sorted(description["outputs"].items()):
    net = layout_net(port)
    if target["kind"] == "changed":
        reader, pin = (target["pin"]["instance"], target["pin"]["pin"]) if "pin" in target else (target["base_instance"], "D")
        disconnect(reader, pin)
        connect(net, reader, pin)
    else:
        flop = flop_of[target["register"]]
        disconnect(flop, "D")
        connect(net, flop, "D")

for net, pins in new_nets.items():
    base.nets[net] = {"spelled": net, "pins": pins, "attributes": ["USE SIGNAL"], "wiring": ""}
    base.order.append(net)
    touched.add(net)
for net in touched:
    base.nets[net]["wiring"] = ""
say(f"fit: {len(chosen)} spares used, {len(touched)} nets to route ({len(new_nets)} new): " + " ".join(sorted(touched)))
with open(os.path.join(out, "touched_nets.txt"), "w") as handle:
    handle.write("\n".join(sorted(touched)) + "\n")
endpoints = [f"{t['base_instance']}/D" for t in targets] + [f"{flop}/D" for flop in flop_of.values()]
with open(os.path.join(out, "endpoints.txt"), "w") as handle:
    handle.write(" ".join(base.spell(e.split("/")[0]).replace("\\", "") + "/D" for e in endpoints) + "\n")
with open(os.path.join(out, "spares_used.json"), "w") as handle:
    json.dump({"spares": chosen, "base_inputs": base_net, "nets": sorted(touched)}, handle, indent=1, sort_keys=True)


def write(path, nets, special_extra):
    lines = base.lines
    start, end = base.section["NETS"]
    special_start, special_end = base.section["SPECIALNETS"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines[:special_start]) + "\n")
        count = int(lines[special_start].split()[1]) + len(special_extra)
        handle.write(f"SPECIALNETS {count} ;\n")
        handle.write("\n".join(lines[special_start + 1:special_end]) + "\n")
        for text in special_extra:
            handle.write(text + "\n")
        handle.write("\n".join(lines[special_end:start]) + "\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for net in nets:
            handle.write(base.net_text(net, wiring=net not in touched) + "\n")
        handle.write("\n".join(lines[end:]))


write(os.path.join(out, "eco_unrouted.def"), base.order, [])

# Held nets as special wiring: each regular wire, with its default extension of half the
# width, patch and via becomes a special path of the same shape
widths = {}
layer = None
for line in open(tech_lef):
    match = re.match(r"\s*LAYER\s+(\S+)", line)
    if match:
        layer = match.group(1)
    match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
    if match and layer and layer not in widths:
        widths[layer] = round(float(match.group(1)) * units)


def special(name):
    net = base.nets[name]
    shapes = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", net["wiring"])[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        layer = tokens[0]
        point = None
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                closing = tokens.index(")", position)
                values = tokens[position + 1:closing]
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if point is not None:
                    half = widths[layer] // 2
                    before = point[2] if point[2] is not None else half
                    after = extension if extension is not None else half
                    if point[1] == y:
                        low, high = sorted((point[0], x))
                        shapes.append(f"NEW {layer} {2 * half} ( {low - before} {y} ) ( {high + after} {y} )")
                    else:
                        low, high = sorted((point[1], y))
                        shapes.append(f"NEW {layer} {2 * half} ( {x} {low - before} ) ( {x} {high + after} )")
                point = (x, y, extension)
                position = closing + 1
            elif token == "RECT":
                closing = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[position + 2:closing])
                x1, y1, x2, y2 = point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2
                if x2 - x1 >= y2 - y1:
                    width = y2 - y1 + (y2 - y1) % 2
                    shapes.append(f"NEW {layer} {width} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
                else:
                    width = x2 - x1 + (x2 - x1) % 2
                    shapes.append(f"NEW {layer} {width} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
                position = closing + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif token in ("TAPER", "VIRTUAL"):
                position += 1
            else:
                shapes.append(f"NEW {layer} 0 ( {point[0]} {point[1]} ) {token}")
                match = re.match(r"VIA(\d)(\d)", token)
                if match:
                    layer = "M" + match.group(2) if layer == "M" + match.group(1) else "M" + match.group(1)
                position += 1
    if not shapes:
        return None
    shapes[0] = "+ ROUTED" + shapes[0][3:]
    pins = " ".join(f"( {base.spell(i)} {p} )" for i, p in net["pins"] if i != "PIN")
    attributes = " ".join(f"+ {a}" for a in net["attributes"] if a.startswith("USE"))
    return f"    - {net['spelled']} {pins} {attributes}\n      " + "\n      ".join(shapes) + " ;"


held = []
for name in base.order:
    if name in touched or not base.nets[name]["wiring"]:
        continue
    text = special(name)
    if text:
        held.append(text)
write(os.path.join(out, "route_scratch.def"), sorted(touched, key=base.order.index), held)
say(f"fit: {len(held)} nets held as special wiring in the routing copy")
report.close()

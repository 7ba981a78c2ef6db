"""Copy of a netlist in which one flop no longer takes its reset, for the reset check's
failing run.

usage: python3 cut_reset.py NETLIST OUT TARGET RESET_FLOP

TARGET is an output port, traced back through buffers and inverters to its flop, or a
flop. RESET_FLOP holds the active-low reset of that flop's domain, and the nets that it
drives through buffers and inverters form the reset tree. Flops are named as in the
RTL, without the suffix that synthesis appends after a dollar sign. Every pin in the
data cone of the flop (back to flops and ports) that is on the reset tree is tied to
the value that the reset has while inactive, so the flop's next state is what it would
be out of reset.
"""
import re
import sys

INSTANCE = re.compile(r"^ ([A-Za-z_]\w*) +(\\\S+|[A-Za-z_]\w*) +\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    sys.exit("cut_reset: " + message)


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


netlist, out, target, reset_flop = sys.argv[1:5]
text = open(netlist).read()

# Instances, their pins, and each net's driver and loads. Nets driven by the SRAMs and
# the tiles, whose outputs are not kit pins, have no driver here, so cones end there.
instances = {}
driver = {}
loads = {}
for match in INSTANCE.finditer(text):
    cell, name, body = match.groups()
    pins = dict(PIN.findall(body))
    instances[name] = (cell, pins, match.start(3), match.end(3))
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))


def flop_named(name):
    """The flop whose instance name, without escape and suffix, is NAME."""
    found = [instance for instance in instances if instance.lstrip("\\").split("$")[0] == name]
    if len(found) != 1:
        fail("%d instances named %s" % (len(found), name))
    return found[0]


# the flop to cut
net = target
cut_flop = None
if target not in driver:
    cut_flop = flop_named(target)
while cut_flop is None:
    if net not in driver:
        fail("%s is not driven by a cell" % net)
    name, pin = driver[net]
    cell, pins = instances[name][:2]
    if is_buffer(cell) or is_inverter(cell):
        net = pins["A"]
        continue
    if not is_flop(cell):
        fail("%s is driven by %s (%s), not by a flop" % (target, name, cell))
    cut_flop = name
if not is_flop(instances[cut_flop][0]):
    fail("%s is a %s, not a flop" % (cut_flop, instances[cut_flop][0]))

# reset tree, with the value of each net while the reset is active
reset_flop = flop_named(reset_flop)
active = {}
cell, pins = instances[reset_flop][:2]
if "QN" in pins:
    todo = [(pins["QN"], 1)]
else:
    todo = [(pins["Q"], 0)]
while todo:
    net, value = todo.pop()
    if net in active:
        continue
    active[net] = value
    for name, pin in loads.get(net, []):
        cell, pins = instances[name][:2]
        if is_buffer(cell):
            todo.append((pins["Y"], value))
        elif is_inverter(cell):
            todo.append((pins["Y"], 1 - value))

# reset pins in the flop's data cone
cuts = []
seen = set()
todo = [instances[cut_flop][1]["D"]]
while todo:
    net = todo.pop()
    if net in seen:
        continue
    seen.add(net)
    if net in active:
        cuts.append((cut_flop, "D", net))
        continue
    if net not in driver:
        continue
    name, output = driver[net]
    cell, pins = instances[name][:2]
    if is_flop(cell):
        continue
    for pin, input_net in pins.items():
        if pin == output:
            continue
        if input_net in active:
            cuts.append((name, pin, input_net))
        else:
            todo.append(input_net)
if not cuts:
    fail("no reset pin in the data cone of %s" % cut_flop)

# the copy, with each cut pin tied to the inactive value
edits = {}
for name, pin, net in cuts:
    edits.setdefault(name, []).append((pin, net))
pieces = []
position = 0
for name in sorted(edits, key=lambda name: instances[name][2]):
    start, end = instances[name][2:4]
    body = text[start:end]
    for pin, net in edits[name]:
        body, count = re.subn(r"\.%s\(%s\)" % (pin, re.escape(net)), ".%s(1'b%d)" % (pin, 1 - active[net]), body)
        if count != 1:
            fail("%s has %d pins %s on %s" % (name, count, pin, net))
    pieces.append(text[position:start])
    pieces.append(body)
    position = end
pieces.append(text[position:])
open(out, "w").write("".join(pieces))

for name, pin, net in cuts:
    cell, pins = instances[name][:2]
    output_net = pins.get("Y", net)
    print("cut_reset: %s: pin %s of %s (%s) tied to %d, was %s; its output has %d loads"
          % (cut_flop, pin, name, cell, 1 - active[net], net, len(loads.get(output_net, []))))

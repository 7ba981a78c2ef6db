"""Copy of a netlist without its free spare cells, for the equivalence check with scan_en
held at 0. The spares are not in the synthesized netlist: their gates drive nothing, and
their flops drive only scan inputs of the next flops in the chains (through the hold
buffers and inverters of the scan links) or a scan output, which scan_en at 0 leaves
unread; the nets that the flops drove are held low instead. A spare whose output reaches
any other pin is in use, and stops the copy.

usage: python3 drop_spares.py NETLIST OUT
"""
import re
import sys

netlist, out = sys.argv[1:3]
text = open(netlist).read()

instance_pattern = re.compile(r"^[ \t]*(\w+)[ \t]+(\\?\S+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
outputs = {"Y", "H", "L", "QN"}

instances = []
for match in instance_pattern.finditer(text):
    master, name, body = match.group(1), match.group(2), match.group(3)
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances.append((match.start(), match.end(), master, name, pins))

spare_name = re.compile(r"^spare_\d+_\w+$")
spares = [entry for entry in instances if spare_name.match(entry[3])]
if not spares:
    sys.exit("drop_spares: %s holds no spare cells" % netlist)
spare_names = {entry[3] for entry in spares}

# loads of each net outside the spares, by pin, and the output net of each cell
loads = {}
output_net = {}
masters = {}
for start, end, master, name, pins in instances:
    masters[name] = master
    for pin, net in pins.items():
        if pin in outputs:
            output_net[name] = net
    if name in spare_names:
        continue
    for pin, net in pins.items():
        if pin not in outputs and net:
            loads.setdefault(net, []).append((name, pin))


def scan_only(net, seen):
    """Whether the net reaches only scan inputs and scan outputs, through buffers and inverters"""
    if net in seen:
        return True
    seen.add(net)
    if re.match(r"^scan_out\b", net):
        return True
    for load, load_pin in loads.get(net, []):
        if load_pin == "SI":
            continue
        if load_pin == "A" and re.match(r"^(BUF|INV|HB)", masters[load]) and load in output_net:
            if scan_only(output_net[load], seen):
                continue
        return False
    return True


for start, end, master, name, pins in spares:
    for pin, net in pins.items():
        if pin not in outputs or not net:
            continue
        if pin == "QN":
            if not scan_only(net, set()):
                sys.exit("drop_spares: %s is in use: its QN reaches a pin other than a scan input" % name)
        elif loads.get(net):
            load, load_pin = loads[net][0]
            sys.exit("drop_spares: %s is in use: its %s drives %s/%s" % (name, pin, load, load_pin))

held = [pins["QN"] for start, end, master, name, pins in spares if pins.get("QN")]
kept = []
position = 0
for start, end, master, name, pins in spares:
    kept.append(text[position:start])
    position = end
rest = text[position:]
last = rest.rindex("endmodule")
kept.append(rest[:last])
kept.extend("  assign %s = 1'b0;\n" % net for net in held)
kept.append(rest[last:])
open(out, "w").write("".join(kept))
print("drop_spares: %d free spare cells left out of %s" % (len(spares), out))

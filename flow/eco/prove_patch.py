# Proof, before routing, that the placed patch gives every changed and new register
# the next state of the resynthesized netlist: the register's logic in the new netlist
# against the patch on the chosen nets of the base layout with the base's logic behind
# them, both back to registers, macros and ports, which are free and shared.
# python3 prove_patch.py BASE_FINAL BASE_REGISTERS NEW_SYNTH NEW_REGISTERS HOLD PATCH_FOLDER \
#   LAYOUT_FOLDER LIBERTY...

import json
import os
import re
import subprocess
import zlib
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

base_path, base_registers, new_path, new_registers, hold, patch_folder, layout, *liberty = sys.argv[1:]
library = netlist.Library(liberty)
held = dict(item.split("=") for item in hold.split(",") if item)
description = json.load(open(os.path.join(patch_folder, "patch.json")))
used = json.load(open(os.path.join(layout, "spares_used.json")))
text = open(os.path.join(patch_folder, "patch_mapped.v")).read()
aliases = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text))
patch = netlist.Netlist(os.path.join(layout, "patch_gates.v"))


class Cone:
    """Gates behind some nets, back to registers, macros and ports, as Verilog lines."""

    def __init__(self, design, instance_of, prefix):
        self.design = design
        self.prefix = prefix
        self.source_of = {instance: source for source, instance in instance_of.items()}
        self.driver = {}
        for instance in design.instances.values():
            cell = library.cells.get(instance.cell)
            if cell is None:
                continue
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in cell["outputs"]:
                    self.driver[net] = (instance, pin)
        self.inputs = set(design.inputs)
        self.lines = []
        self.leaves = {}
        self.done = set()
        # (instance, pin) to a net of the patch, which then drives that pin
        self.override = {}

    def net(self, net):
        if net in self.done:
            return self.name(net)
        self.done.add(net)
        stack = [net]
        while stack:
            current = stack.pop()
            gate = self.driver.get(current)
            if gate is None:
                if current.split("[")[0] in held:
                    self.lines.append(f"  assign {self.name(current)} = 1'b{held[current.split('[')[0]]};")
                else:
                    self.leaves[self.name(current)] = "port " + current if current in self.inputs else "undriven " + current
                continue
            instance, pin = gate
            cell = library.cells[instance.cell]
            if netlist.FLOPS.match(instance.cell):
                source = self.source_of.get(instance.name)
                if source is None:
                    raise SystemExit(f"prove: {instance.name} is a flop of no register record")
                self.leaves[self.name(current)] = "register " + source
                continue
            if cell["sequential"] or cell["gate"] or any(f is None for f in cell["outputs"].values()):
                self.leaves[self.name(current)] = f"macro {instance.name}/{pin}"
                continue
            connections = []
            for other, value in sorted(instance.pins.items()):
                if (instance.name, other) in self.override:
                    connections.append(f".{other}({self.override[(instance.name, other)]})")
                    continue
                connections.append(f".{other}({self.name(value)})")
                if other in cell["inputs"] and value not in self.done:
                    self.done.add(value)
                    stack.append(value)
            self.lines.append(f"  {instance.cell} inst_{self.prefix}{len(self.lines)} ({', '.join(connections)});")
            for other, value in instance.pins.items():
                if other in cell["outputs"]:
                    self.done.add(value)
        return self.name(net)

    def name(self, net):
        return self.prefix + re.sub(r"\W", "_", net) + "_" + format(zlib.crc32(net.encode()), "x")


base = netlist.Netlist(base_path)
new = netlist.Netlist(new_path)
base_instance = netlist.registers(base_registers)
new_instance = netlist.registers(new_registers)
gold = Cone(new, new_instance, "g_")
gate = Cone(base, base_instance, "b_")

# the patch's inputs: chosen base nets, or a new register's output
patch_lines = []
patch_input = {}
for port, what in description["inputs"].items():
    if "base_nets" in what:
        patch_input[port] = gate.net(used["base_inputs"][port])
    else:
        leaf = "p_new_" + re.sub(r"\W", "_", what["new_register"])
        gate.leaves[leaf] = "register " + what["new_register"]
        patch_input[port] = leaf


def patch_net(net):
    net = aliases.get(net, net)
    if net in ("1'b1", "1'b0"):
        return net
    return patch_input.get(net, "p_" + net)


for instance in patch.instances.values():
    connections = ", ".join(f".{pin}({patch_net(net)})" for pin, net in sorted(instance.pins.items()))
    patch_lines.append(f"  {instance.cell} inst_p_{instance.name} ({connections});")

outputs = []
for port, target in sorted(description["outputs"].items()):
    flop = new.instances[new_instance[target["register"]]]
    if "pin" in target:
        # the patch drives a pin inside the register's old logic
        gate.override[(target["pin"]["instance"], target["pin"]["pin"])] = patch_net(port)
        outputs.append((port, gold.net(flop.pins["D"]), gate.net(target["base_d_net"])))
    else:
        outputs.append((port, gold.net(flop.pins["D"]), patch_net(port)))

# both sides read the same leaves, by register, macro pin or port
leaves = {}
for cone in (gold, gate):
    for net, meaning in cone.leaves.items():
        leaves.setdefault(meaning, []).append(net)
names = {meaning: f"leaf{number}" for number, meaning in enumerate(sorted(leaves))}


def module(name, cone, lines, results):
    body = [f"module {name} (" + ", ".join(list(names.values()) + [f"out{n}" for n in range(len(results))]) + ");"]
    body += [f"  input {leaf};" for leaf in names.values()] + [f"  output out{n};" for n in range(len(results))]
    wires = set(re.findall(r"\b[gbp]_\w+", "\n".join(lines))) | set(results)
    body += [f"  wire {w};" for w in sorted(wires)]
    for meaning, nets in leaves.items():
        for net in nets:
            if net in wires:
                body.append(f"  assign {net} = {names[meaning]};")
    body += lines + [f"  assign out{n} = {r};" for n, r in enumerate(results)] + ["endmodule", ""]
    return "\n".join(body)


with open(os.path.join(layout, "proof.v"), "w") as handle:
    handle.write(module("gold", gold, gold.lines, [o[1] for o in outputs]))
    handle.write(module("gate", gate, gate.lines + patch_lines, [o[2] for o in outputs]))

reads = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty if not re.search(r"fakeram|pfe_tile", path))
log = os.path.join(layout, "proof.log")
with open(log, "w") as handle:
    result = subprocess.run(["yosys", "-q", "-p", reads + f"read_verilog {layout}/proof.v; flatten; "
                             "miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
                             "sat -verify -prove-asserts miter"], stdout=handle, stderr=subprocess.STDOUT,
                            env=dict(os.environ, TMPDIR="/tmp"))
if result.returncode != 0:
    print(open(log).read()[-2000:])
    raise SystemExit("prove: the placed patch does not give the resynthesized next state")
print(f"prove: {len(outputs)} next states of the placed patch proved equal to the resynthesized netlist's "
      f"({len(gold.lines)} and {len(gate.lines) + len(patch_lines)} gates, {len(names)} shared leaves)")

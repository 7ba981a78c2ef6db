# The functional difference between the base and the changed design, as a patch over
# nets of the base layout: registers whose next state changed or that are new, and for
# each the resynthesized logic above the nearest nets that the base layout already holds.
#
# python3 difference.py BASE_SYNTH BASE_REGISTERS BASE_FINAL NEW_SYNTH NEW_REGISTERS \
#   HOLD OUT_FOLDER LIBERTY...      (HOLD: input ports held in functional mode, a=0,b=1)

import json
import os
import re
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

WORDS = 1024
# the literal searches see the first half of the patterns, and what they find must
# hold on all of them; a proof follows before routing
SEARCH = 512
SEED = 7
# patterns that must need a term before it is taken, and the depth of logic behind a D
# pin that is searched for the net to join it to
EVIDENCE = 64
DEPTH = 6
# patterns of the second search on a register's own logic, where a term may rest on
# fewer patterns, each among a million
BIG_WORDS = 16384
BIG_EVIDENCE = 16
# A net that is 1 (or 0) in fewer than this share of the random patterns is not taken
# as a match: such functions can agree on every pattern and still differ.
RARE = 0.01


def popcount(array):
    return numpy.bitwise_count(array).sum(axis=-1)


def find_cube(onset, offset, pool, most):
    """At most `most` literals (rows of pool) whose AND is 1 on every onset pattern and 0
    on every offset pattern, chosen greedily; None if there is none."""
    covering = numpy.nonzero(numpy.all((pool & onset) == onset, axis=1))[0]
    left = offset.copy()
    chosen = []
    while popcount(left) > 0:
        if len(chosen) == most or len(covering) == 0:
            return None
        counts = popcount(pool[covering] & left)
        best = covering[int(numpy.argmin(counts))]
        if counts.min() == popcount(left):
            return None
        chosen.append(int(best))
        left = left & pool[best]
    return chosen


def find_sum(onset, offset, pool, cubes, most):
    """At most `cubes` cubes of at most `most` literals each, whose OR is 1 on every onset
    pattern and 0 on every offset pattern, chosen greedily; None if there is none."""
    left = onset.copy()
    found = []
    while popcount(left) > 0:
        if len(found) == cubes:
            return None
        value = numpy.full_like(onset, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        chosen = []
        while popcount(value & offset) > 0:
            if len(chosen) == most:
                return None
            # of the literals that keep at least half of what the cube covers, the one
            # that leaves the fewest offset patterns
            covered = popcount(pool & value & left)
            remaining = popcount(pool & value & offset)
            keeps = covered * 2 >= popcount(value & left)
            if not keeps.any():
                return None
            best = int(numpy.argmin(numpy.where(keeps, remaining, numpy.iinfo(numpy.int64).max)))
            if remaining[best] >= popcount(value & offset) or covered[best] == 0:
                return None
            chosen.append(best)
            value = value & pool[best]
        found.append(chosen)
        left = left & ~value
    return found


def main():
    base_synth_path, base_registers_path, base_final_path, new_synth_path, new_registers_path, hold, out = sys.argv[1:8]
    library = netlist.Library(sys.argv[8:])
    base_synth = netlist.Netlist(base_synth_path)
    base_final = netlist.Netlist(base_final_path)
    new_synth = netlist.Netlist(new_synth_path)
    base_instance = netlist.registers(base_registers_path)
    new_instance = netlist.registers(new_registers_path)
    held = dict(item.split("=") for item in hold.split(",") if item)

    unknown = sorted({i.cell for n in (base_synth, base_final, new_synth) for i in n.instances.values()} - set(library.cells))
    if unknown:
        raise SystemExit("difference: cells without Liberty: " + " ".join(unknown))
    if sorted(base_synth.inputs) != sorted(new_synth.inputs) or sorted(base_synth.outputs) != sorted(new_synth.outputs):
        raise SystemExit("difference: the changed design has other ports than the base")

    # the same random state of every register and port in all three netlists
    rng = numpy.random.default_rng(SEED)
    register_values = {}
    for source in sorted(set(base_instance) | set(new_instance)):
        register_values[source] = netlist.biased_word(rng, WORDS)
    port_values = {}
    for port in sorted(base_synth.inputs):
        name = port.split("[")[0]
        if name in held:
            fill = numpy.uint64(0xFFFFFFFFFFFFFFFF) if held[name] == "1" else numpy.uint64(0)
            port_values[port] = numpy.full(WORDS, fill)
        else:
            port_values[port] = netlist.biased_word(rng, WORDS)

    def simulate(design, instance_of):
        register_of = {instance: source for source, instance in instance_of.items()}
        return netlist.simulate(design, library, register_of, register_values, dict(port_values), WORDS, numpy.random.default_rng(SEED + 1))

    base_values, base_flops, _ = simulate(base_synth, base_instance)
    new_values, new_flops, new_driver = simulate(new_synth, new_instance)
    final_values, final_flops, final_driver = simulate(base_final, base_instance)

    # registers whose next state differs, and new ones
    changed = []
    for source, instance in sorted(new_instance.items()):
        new_d = new_values.get(new_synth.instances[instance].pins.get("D"))
        if source not in base_instance:
            changed.append((source, "new"))
            continue
        base_d = base_values.get(base_synth.instances[base_instance[source]].pins.get("D"))
        if new_d is None or base_d is None or not numpy.array_equal(new_d, base_d):
            changed.append((source, "changed"))
    removed = sorted(set(base_instance) - set(new_instance))
    ports = [p for p in base_synth.outputs if not numpy.array_equal(base_values.get(p, 0), new_values.get(p, 0))]
    if ports:
        raise SystemExit("difference: output ports change outside registers, which the stage does not patch: " + " ".join(ports))
    for source, kind in changed:
        clock = new_synth.instances[new_instance[source]].pins.get("CLK")
        if clock not in new_synth.inputs:
            raise SystemExit(f"difference: {source} is clocked by {clock}, not by a clock port; a gated clock's enable is not patched")

    # Gate levels from the input ports in the base layout, clocks and held inputs aside:
    # such nets come late in the cycle, since every input has a budget
    clocks = {i.pins.get("CLK") for i in new_synth.instances.values() if i.pins.get("CLK") in new_synth.inputs}
    readers = {}
    for instance in base_final.instances.values():
        cell = library.cells.get(instance.cell)
        if cell is None or cell["sequential"] or cell["gate"]:
            continue
        for pin in cell["inputs"]:
            if pin in instance.pins:
                readers.setdefault(instance.pins[pin], []).append(instance)
    level = {p: 0 for p in base_final.inputs if p not in clocks and p.split("[")[0] not in held and not p.startswith("scan_in")}
    frontier = list(level)
    while frontier:
        following = []
        for net in frontier:
            for gate in readers.get(net, []):
                for pin, driven in gate.pins.items():
                    if pin in library.cells[gate.cell]["outputs"] and driven not in level:
                        level[driven] = level[net] + 1
                        following.append(driven)
        frontier = following

    # nets of the base layout by their function, either polarity
    index = {}
    for net, value in final_values.items():
        index.setdefault(value.tobytes(), []).append((net, False))
        index.setdefault((~value).tobytes(), []).append((net, True))
    patterns = WORDS * 64

    def usable(value):
        ones = int(popcount(value))
        return RARE * value.size * 64 <= ones <= (1 - RARE) * value.size * 64

    # cut the resynthesized cone of each target at the nearest nets of the base layout
    new_qn = {}
    for source, kind in changed:
        if kind == "new":
            new_qn[new_synth.instances[new_instance[source]].pins["QN"]] = source
    inputs = {}
    gates = {}
    visited = set()

    def visit(net):
        if net in visited:
            return
        visited.add(net)
        if net in new_qn:
            inputs[net] = {"new_register": new_qn[net]}
            return
        value = new_values.get(net)
        if value is None:
            raise SystemExit(f"difference: net {net} of the changed design has no value")
        matches = index.get(value.tobytes(), [])
        if matches and usable(value):
            plain = [m for m in matches if not m[1]]
            chosen = plain if plain else matches
            inputs[net] = {"base_nets": sorted(m[0] for m in chosen), "inverted": not plain}
            return
        instance = new_driver.get(net)
        if instance is None:
            raise SystemExit(f"difference: net {net} is neither in the base layout nor driven by a gate")
        gates[instance.name] = instance
        for pin in library.cells[instance.cell]["inputs"]:
            if pin in instance.pins:
                visit(instance.pins[pin])

    # Literals for the difference of a changed register: nets of the base layout in
    # either polarity, and the new registers' outputs
    def fanin(net):
        cone = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            gate = final_driver.get(net)
            if gate is not None:
                stack.extend(v for p, v in gate.pins.items() if p in library.cells[gate.cell]["inputs"])
        return cone

    def literal_pool(cone, known=None):
        known = final_values if known is None else known
        names = []
        values = []
        seen = set()
        for net in sorted(cone):
            value = known.get(net)
            if value is None or value.tobytes() in seen or not usable(value):
                continue
            seen.add(value.tobytes())
            seen.add((~value).tobytes())
            names += [(net, False), (net, True)]
            values += [value, ~value]
        for net, source in new_qn.items():
            value = new_values[net] if known is final_values else known[("new", net)]
            names += [(net, False), (net, True)]
            values += [value, ~value]
        return names, numpy.array(values)

    def holds(pool, cube, onset, offset):
        value = numpy.full_like(onset, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        for i in cube:
            value = value & pool[i]
        return popcount(onset & ~value) == 0 and popcount(offset & value) == 0

    def literal_input(literal):
        net, inverted = literal
        if net in new_qn:
            inputs.setdefault(net, {"new_register": new_qn[net]})
            return net, inverted
        value = final_values[net]
        if inverted and any(not i for _, i in index.get((~value).tobytes(), [])):
            value = ~value
            inverted = False
        key = ("base", value.tobytes())
        nets = [n for n, i in index[value.tobytes()] if not i]
        late = all(n in level for n in nets)
        inputs.setdefault(key, {"base_nets": sorted(nets, key=lambda n: (level.get(n, 0), n)), "inverted": False, "late": late})
        return key, inverted

    # A changed register's new next state as a net of its old logic joined with one small
    # term: N | AND(literals), or N & ~AND(literals), where N is the old next state or a
    # net behind it that feeds only that logic (a read multiplexer, say), whose reader
    # pin the patch then drives. A term must rest on at least EVIDENCE patterns that
    # need it (BIG_EVIDENCE in the second search); otherwise, and if none is found, the
    # register takes its whole cut cone.
    readers_of = {}
    for instance in base_final.instances.values():
        cell = library.cells.get(instance.cell)
        if cell is None:
            continue
        for pin in cell["inputs"]:
            if pin in instance.pins:
                readers_of.setdefault(instance.pins[pin], []).append((instance, pin))

    def points(d_net, register):
        """(net, reader, pin, path) along the fanout-free logic behind a D pin; path is the
        gates from the reader to the one that drives D."""
        found = [(d_net, register, "D", [])]
        frontier = [(d_net, [])]
        for _ in range(DEPTH):
            following = []
            for net, path in frontier:
                gate = final_driver.get(net)
                if gate is None or len(readers_of.get(net, [])) != 1:
                    continue
                for pin in library.cells[gate.cell]["inputs"]:
                    inner = gate.pins.get(pin)
                    if inner is None or inner not in final_driver or len(readers_of.get(inner, [])) != 1:
                        continue
                    found.append((inner, gate, pin, [gate] + path))
                    following.append((inner, [gate] + path))
            frontier = following
        return found

    def forced(path, pin, value, known, words):
        """The old next state with the reader pin of the path held at value."""
        signal = numpy.full(words, numpy.uint64(0xFFFFFFFFFFFFFFFF if value else 0))
        changed_pin = pin
        for gate in path:
            cell = library.cells[gate.cell]
            inputs = {p: (signal if p == changed_pin else known[n]) for p, n in gate.pins.items() if p in cell["inputs"]}
            output = [p for p in cell["outputs"] if p in gate.pins][0]
            signal = library.function(gate.cell, output)(inputs, words)
            following = gate.pins[output]
            changed_pin = next((p for g, p in readers_of.get(following, []) if path and g in path), None)
        return signal

    def search(register, old_net, new_d, known, words, search_words, evidence):
        """The first reader pin behind the register's D, and term, that give the new next
        state on these patterns."""
        names, pool = literal_pool(fanin(old_net), known)
        search_pool = pool[:, :search_words]
        for net, reader, pin, path in points(old_net, register):
            old = known[net]
            if path:
                zero, one = forced(path, pin, 0, known, words), forced(path, pin, 1, known, words)
            else:
                zero = numpy.zeros(words, dtype=numpy.uint64)
                one = ~zero
            if popcount(~(zero ^ one) & (zero ^ new_d)):
                continue
            need_one = ~(one ^ new_d) & (zero ^ new_d)
            need_zero = ~(zero ^ new_d) & (one ^ new_d)
            forms = []
            if popcount(old & need_zero) == 0 and popcount((need_one & ~old)[:search_words]) >= evidence:
                onset, offset = need_one & ~old, need_zero
                cube = find_cube(onset[:search_words], offset[:search_words], search_pool, 10)
                if cube is not None and holds(pool, cube, onset, offset):
                    forms.append(("or", cube))
            if popcount(~old & need_one) == 0 and popcount((need_zero & old)[:search_words]) >= evidence:
                onset, offset = need_zero & old, need_one
                cube = find_cube(onset[:search_words], offset[:search_words], search_pool, 10)
                if cube is not None and holds(pool, cube, onset, offset):
                    forms.append(("and", cube))
            if forms:
                form, cube = min(forms, key=lambda f: len(f[1]))
                return (form, net, [names[i] for i in cube], reader, pin)
        return None

    # Values of the nets behind some nets, on many patterns: registers, ports and macro
    # pins take the same patterns in either design
    def leaf(key, words):
        if key.startswith("port ") and key[5:].split("[")[0] in held:
            return numpy.full(words, numpy.uint64(0xFFFFFFFFFFFFFFFF if held[key[5:].split("[")[0]] == "1" else 0))
        return netlist.biased_word(numpy.random.default_rng(zlib.crc32(key.encode())), words)

    def cone_values(design, driver, instance_of, starts, words):
        source_of = {instance: source for source, instance in instance_of.items()}
        leaves = {}
        for instance in design.instances.values():
            if netlist.FLOPS.match(instance.cell) and "QN" in instance.pins:
                leaves[instance.pins["QN"]] = ("register " + source_of.get(instance.name, instance.name), True)
            cell = library.cells.get(instance.cell)
            if cell and not cell["sequential"] and not cell["gate"] and any(f is None for f in cell["outputs"].values()):
                for pin, net in instance.pins.items():
                    if pin.split("[")[0] in cell["outputs"]:
                        leaves[net] = (f"macro {instance.name}/{pin}", False)
        known = {}

        def value(net):
            if net in known:
                return known[net]
            gate = driver.get(net)
            if net in leaves:
                key, inverted = leaves[net]
                result = ~leaf(key, words) if inverted else leaf(key, words)
            elif gate is None:
                result = leaf("port " + net if net in design.inputs else "net " + net, words)
            else:
                cell = library.cells[gate.cell]
                output = [p for p, n in gate.pins.items() if n == net][0]
                result = library.function(gate.cell, output)({p: value(n) for p, n in gate.pins.items() if p in cell["inputs"]}, words)
            known[net] = result
            return result

        for net in starts:
            value(net)
        return known

    expressions = {}
    for source, kind in changed:
        if kind != "changed":
            continue
        flop = new_synth.instances[new_instance[source]]
        register = base_final.instances[base_instance[source]]
        old_net = register.pins.get("D")
        if old_net not in final_values:
            continue
        found = search(register, old_net, new_values[flop.pins["D"]], final_values, WORDS, SEARCH, EVIDENCE)
        if found is None:
            # A term that few patterns need (a condition of many bits, such as the register
            # port's access to one address) is searched again on the register's own logic,
            # simulated on many more patterns
            known = cone_values(base_final, final_driver, base_instance, fanin(old_net), BIG_WORDS)
            new_known = cone_values(new_synth, new_driver, new_instance, [flop.pins["D"]] + list(new_qn), BIG_WORDS)
            for net in new_qn:
                known[("new", net)] = new_known[net]
            found = search(register, old_net, new_known[flop.pins["D"]], known, BIG_WORDS, BIG_WORDS // 2, BIG_EVIDENCE)
        if found is not None:
            expressions[source] = found

    # A new register's next state as a sum of up to three cubes over the nets that feed
    # the registers of its own module in the base; else its whole cut cone
    sums = {}
    for source, kind in changed:
        if kind != "new":
            continue
        module = source.rsplit(".", 1)[0] + "."
        cone = set()
        for other, instance in base_instance.items():
            if other.startswith(module) and other.count(".") == source.count("."):
                cone |= fanin(base_final.instances[instance].pins.get("D", ""))
        names, pool = literal_pool(cone)
        new_d = new_values[new_synth.instances[new_instance[source]].pins["D"]]
        found = find_sum(new_d[:SEARCH], ~new_d[:SEARCH], pool[:, :SEARCH], 3, 5)
        if found is None:
            continue
        value = numpy.zeros(WORDS, dtype=numpy.uint64)
        for cube in found:
            term = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
            for i in cube:
                term = term & pool[i]
            value = value | term
        if numpy.array_equal(value, new_d):
            sums[source] = [[names[i] for i in cube] for cube in found]

    expressions_at = {source: (e[3].name, e[4]) for source, e in expressions.items()}
    targets = []
    for source, kind in changed:
        flop = new_synth.instances[new_instance[source]]
        d_net = flop.pins["D"]
        if source in expressions:
            form, old_net, literals, reader, pin = expressions[source]
            old_key = ("base", final_values[old_net].tobytes())
            inputs.setdefault(old_key, {"base_nets": [old_net], "inverted": False})
            terms = [literal_input(literal) for literal in literals]
            expressions[source] = (form, old_key, terms)
        elif source in sums:
            sums[source] = [[literal_input(literal) for literal in cube] for cube in sums[source]]
        else:
            visit(d_net)
        target = {"register": source, "kind": kind, "net": d_net,
                  "clock": new_synth.instances[new_instance[source]].pins.get("CLK")}
        if kind == "changed":
            target["base_instance"] = base_instance[source]
            final_flop = base_final.instances.get(base_instance[source])
            if final_flop is None:
                raise SystemExit(f"difference: the base layout has no register {base_instance[source]}")
            target["base_d_net"] = final_flop.pins.get("D")
            if source in expressions and expressions_at[source][1] != "D":
                target["pin"] = {"instance": expressions_at[source][0], "pin": expressions_at[source][1]}
        targets.append(target)

    # the patch as a module over its inputs, and what each port joins
    names = {}

    def name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = []
    ports_in = []
    description = {"inputs": {}, "outputs": {}, "removed_registers": removed}
    port_of = {}
    for number, (net, what) in enumerate(sorted(inputs.items(), key=lambda item: str(item[0]))):
        port = f"in{number}"
        port_of[net] = port
        ports_in.append(port)
        description["inputs"][port] = what
        if what.get("inverted"):
            lines.append(f"  assign {name(net)} = ~{port};")
        else:
            lines.append(f"  assign {name(net)} = {port};")
    ports_out = []
    for number, target in enumerate(targets):
        port = f"out{number}"
        ports_out.append(port)
        description["outputs"][port] = target
        if target["register"] in expressions:
            form, old_key, terms = expressions[target["register"]]
            literals = [("~" if inverted else "") + name(key) for key, inverted in terms]
            late = [(key, inverted) for key, inverted in terms if inputs[key].get("late")]
            if form == "or" and len(late) == 1 and not late[0][1]:
                # The late literal and the old next state each pass one AO22, whose
                # fourth input is held high; the early literals are ANDed ahead of it.
                early = [("~" if inverted else "") + name(key) for key, inverted in terms if (key, inverted) != late[0]]
                term_port = "1'b1"
                if early:
                    term_port = f"term{number}"
                    ports_out.append(term_port)
                    lines.append(f"  assign {term_port} = {' & '.join(early)};")
                target["final"] = {"cell": "AO22x1_ASAP7_75t_L", "Y": port,
                                   "pins": {"A1": port_of[late[0][0]], "A2": term_port, "B1": port_of[old_key], "B2": "1'b1"}}
                target["form"] = form
                ports_out.remove(port)
                continue
            if form == "or":
                term = " & ".join(literals)
                lines.append(f"  assign {port} = {name(old_key)} | ({term});")
            else:
                term = " | ".join("~" + l if not l.startswith("~") else l[1:] for l in literals)
                lines.append(f"  assign {port} = {name(old_key)} & ({term});")
            target["form"] = form
        elif target["register"] in sums:
            cubes = [" & ".join(("~" if inverted else "") + name(key) for key, inverted in cube)
                     for cube in sums[target["register"]]]
            lines.append(f"  assign {port} = " + " | ".join(f"({c})" for c in cubes) + ";")
            target["form"] = "sum"
        else:
            lines.append(f"  assign {port} = {name(target['net'])};")
    cells = {}
    for instance in sorted(gates.values(), key=lambda i: i.name):
        cells[instance.cell] = cells.get(instance.cell, 0) + 1
        connections = ", ".join(f".{pin}({name(net)})" for pin, net in sorted(instance.pins.items()))
        lines.append(f"  {instance.cell} g{len(lines)} ({connections});")
    wires = [f"  wire {n};" for n in sorted(names.values(), key=lambda n: int(n[1:]))]
    module = ["module eco_patch (" + ", ".join(ports_in + ports_out) + ");"]
    module += [f"  input {p};" for p in ports_in] + [f"  output {p};" for p in ports_out]
    module += wires + lines + ["endmodule", ""]
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "patch_cone.v"), "w") as handle:
        handle.write("// generated by flow/eco/difference.py\n" + "\n".join(module))
    with open(os.path.join(out, "patch.json"), "w") as handle:
        json.dump(description, handle, indent=1, sort_keys=True)

    print(f"difference: {len(changed)} registers ({sum(k == 'new' for _, k in changed)} new), "
          f"{len(inputs)} inputs, {len(gates)} gates of the resynthesized cone")
    for source, kind in changed:
        print(f"difference: {kind} {source}")
    for port, what in sorted(description["inputs"].items()):
        print(f"difference: {port} {json.dumps(what)[:160]}")
    if removed:
        print(f"difference: {len(removed)} registers of the base are gone from the changed design and stay: {' '.join(removed[:5])}")


if __name__ == "__main__":
    main()

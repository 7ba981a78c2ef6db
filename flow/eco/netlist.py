# Flat gate netlists and Liberty cell functions, read for the ECO stage's scripts

import gzip
import hashlib
import re

import numpy


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        header, _, body = text.partition(");")
        self.module = header.split()[1].split("(")[0]
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
                continue
            if words[0] in ("wire", "endmodule"):
                continue
            if words[0] == "assign":
                raise SystemExit("netlist: assign statements are not read: " + statement[:80])
            cell = words[0]
            rest = words[1]
            if rest.startswith("\\"):
                name, rest = rest.split(None, 1)
            else:
                name, rest = re.match(r"([^\s(]+)\s*(.*)", rest, re.S).groups()
            pins = {}
            for pin, net in connection.findall(rest):
                if net.startswith("{"):
                    bits = [b for b in re.findall(r"\\\S+\s|[^\s,{}]+", net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = unescape(bit)
                elif net.strip():
                    pins[pin] = unescape(net)
            self.instances[unescape(name)] = Instance(cell, unescape(name), pins)

    def declare(self, direction, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = [f"{unescape(n)}[{i}]" for n in names.split(",") for i in range(min(low, high), max(low, high) + 1)]
        else:
            bits = [unescape(n) for n in text.split(",")]
        (self.inputs if direction == "input" else self.outputs).extend(bits)


class Library:
    """Pin directions and functions of the cells; sequential and clock-gating cells marked."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read())

    def read(self, text):
        depth = 0
        cell = None
        pin = None
        for line in text.splitlines():
            stripped = line.strip()
            if depth == 1:
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    cell = self.cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False, "gate": False})
            elif depth == 2 and cell is not None:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                pin = match.group(1) if match else None
                if re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell["sequential"] = True
                if stripped.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
            elif depth == 3 and pin is not None:
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    cell["outputs"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                cell = None if depth < 1 else cell
                pin = None
            elif depth == 2:
                pin = pin if line.count("{") > line.count("}") else None

    def function(self, cell, pin):
        text = self.cells[cell]["outputs"][pin]
        python = text.replace("!", "~").replace("*", "&").replace("+", "|")
        python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
        if python.strip() in ("1", "0"):
            constant = python.strip() == "1"
            return lambda v, words: numpy.full(words, numpy.uint64(0xFFFFFFFFFFFFFFFF if constant else 0))
        code = compile(python, cell + "." + pin, "eval")
        return lambda v, words: eval(code, {}, {"v": v})


FLOPS = re.compile(r"^(DFFHQN|SDFH)")


def simulate(netlist, library, register_of, register_values, port_values, words, rng):
    """Values of every net: flops give the state of their register (QN inverted),
    input ports and undriven nets their given or random values, and gates their
    function. Clock-gating cells are left out, as only clock pins read them."""
    values = dict(port_values)
    driver = {}
    flops = {}
    gates = []
    for instance in netlist.instances.values():
        cell = library.cells.get(instance.cell)
        if cell is None:
            continue
        if FLOPS.match(instance.cell):
            flops[instance.name] = instance
            source = register_of.get(instance.name)
            state = register_values[source] if source in register_values else rng.integers(0, 2**63, words, dtype=numpy.uint64) * numpy.uint64(2) + rng.integers(0, 2, words, dtype=numpy.uint64)
            if "QN" in instance.pins:
                values[instance.pins["QN"]] = ~state
            continue
        if cell["sequential"] or cell["gate"]:
            continue
        if any(function is None for function in cell["outputs"].values()):
            # a macro or hardened block: its outputs are free, the same in every netlist
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in cell["outputs"]:
                    seed = int(hashlib.sha1(f"{instance.name}/{pin}".encode()).hexdigest()[:12], 16)
                    values[net] = random_word(numpy.random.default_rng(seed), words)
            continue
        for pin in cell["outputs"]:
            if pin in instance.pins:
                driver[instance.pins[pin]] = instance
        gates.append(instance)

    pending = {}
    readers = {}
    for instance in gates:
        count = 0
        for pin in library.cells[instance.cell]["inputs"]:
            net = instance.pins.get(pin)
            if net is not None and net in driver and net not in values:
                count += 1
                readers.setdefault(net, []).append(instance)
        pending[instance.name] = count
    ready = [g for g in gates if pending[g.name] == 0]
    done = 0
    while ready:
        instance = ready.pop()
        done += 1
        cell = library.cells[instance.cell]
        inputs = {}
        for pin in cell["inputs"]:
            net = instance.pins.get(pin)
            if net is None:
                inputs[pin] = numpy.zeros(words, dtype=numpy.uint64)
                continue
            if net not in values:
                values[net] = random_word(rng, words)
            inputs[pin] = values[net]
        for pin in cell["outputs"]:
            net = instance.pins.get(pin)
            if net is None:
                continue
            values[net] = library.function(instance.cell, pin)(inputs, words)
            for reader in readers.get(net, []):
                pending[reader.name] -= 1
                if pending[reader.name] == 0:
                    ready.append(reader)
    if done != len(gates):
        raise SystemExit(f"simulate: {len(gates) - done} gates of {netlist.module} lie on a loop")
    return values, flops, driver


def random_word(rng, words):
    return rng.integers(0, 2**63, words, dtype=numpy.uint64) * numpy.uint64(2) + rng.integers(0, 2, words, dtype=numpy.uint64)


def biased_word(rng, words):
    """Random patterns, of which every fourth word has ones with a probability of 1/8 and
    every fourth 7/8, so that decodes of many bits (an address) are met often."""
    value = random_word(rng, words)
    sparse = random_word(rng, words) & random_word(rng, words) & random_word(rng, words)
    dense = random_word(rng, words) | random_word(rng, words) | random_word(rng, words)
    index = numpy.arange(words) % 4
    return numpy.where(index == 2, sparse, numpy.where(index == 3, dense, value))


def registers(path):
    """Register records of synthesis: source name to instance, for kept registers."""
    instance_of = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 5 and fields[1] == "kept":
            if fields[3] != "QN" or fields[4] != "inverted":
                raise SystemExit(f"registers: {fields[0]} is kept as {fields[3]} {fields[4]}, not read here")
            instance_of[fields[0]] = fields[2]
    return instance_of

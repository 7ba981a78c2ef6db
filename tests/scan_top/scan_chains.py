"""Scan chains of the routed top and its tiles, traced in both netlists.

usage: python3 scan_chains.py TOP_NETLIST TILE_NETLIST CELL_MODELS... --out FOLDER [--break-chain K]

Writes chains.txt, the flush bench's plusargs.txt and, with --break-chain, break.txt:
the first top flop behind the last tile on chain K.
"""
import argparse
import os
import re
import sys

TILE = "pfe_tile"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:=]")


class NetlistError(Exception):
    pass


def fail(message):
    print("scan chains: " + message)
    print("SCAN CHAINS FAIL")
    sys.exit(1)


# pin directions of the cells, from their simulation models
def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;,)]*(?:,(?!\s*(?:input|output|inout)\b)[^;,)]*)*)", body):
                for word in re.findall(r"[A-Za-z_]\w*", declaration.group(1)):
                    if word not in ("reg", "wire", "logic"):
                        pins.add(word)
            outputs[name] = pins
    return outputs


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.driver = {}

    def bits(self, name, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError("%s: expected '%s', found '%s' at token %d" % (path, expected, token, position))
        position += 1
        return token

    def peek():
        return tokens[position]

    def select():
        take("[")
        high = int(take())
        low = high
        if peek() == ":":
            take(":")
            low = int(take())
        take("]")
        return high, low

    def expression(module):
        if peek() == "{":
            take("{")
            bits = expression(module)
            while peek() == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        token = take()
        if "'" in token:
            return constant_bits(token)
        name = token.rstrip()
        if peek() == "[":
            return module.bits(name, select())
        return module.bits(name)

    while position < len(tokens):
        take("module")
        module = Module(take())
        take("(")
        while peek() != ")":
            take()
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire"):
                take()
                declared = None
                if peek() == "[":
                    declared = select()
                while True:
                    name = take()
                    if declared is not None:
                        module.ranges[name] = declared
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if peek() == ";":
                        break
                    take(",")
                take(";")
                continue
            if keyword == "assign":
                raise NetlistError("%s: assign statements are not traced (token %d)" % (path, position))
            cell = take()
            instance = take()
            pins = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression(module) if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((cell, instance, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


def index_drivers(module, outputs):
    for number, (cell, instance, pins) in enumerate(module.instances):
        if cell not in outputs:
            raise NetlistError("%s: no model of cell %s (instance %s)" % (module.name, cell, instance))
        for pin, bits in pins.items():
            if pin not in outputs[cell]:
                continue
            for offset, bit in enumerate(bits):
                if bit.startswith("1'b"):
                    continue
                if bit in module.driver:
                    raise NetlistError("%s: net %s has two drivers" % (module.name, bit))
                module.driver[bit] = (number, pin, offset)


def pin_bit(module_of_cell, pin, offset):
    """Name of bit OFFSET (from the left) of PIN of a hardened block."""
    high, low = module_of_cell.ranges.get(pin, (0, 0))
    if pin not in module_of_cell.ranges:
        return pin
    step = -1 if high >= low else 1
    return "%s[%d]" % (pin, high + step * offset)


def bit_offset(module_of_cell, pin_name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_name)
    if not match:
        return pin_name, 0
    pin, bit = match.group(1), int(match.group(2))
    high, low = module_of_cell.ranges[pin]
    return pin, (high - bit) if high >= low else (bit - high)


def kind_of(cell):
    if cell.startswith("SDFH"):
        return "flop"
    if cell.startswith("BUF") or cell.startswith("HB"):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    return cell


class Chain:
    def __init__(self):
        self.flops = []
        self.inverters = 0
        self.buffers = 0
        self.segments = []


def trace(module, net, tile_chains, label):
    """Follow NET back to an input port of MODULE; returns the chain and the port bit.

    The path runs through buffers and inverters, from each scan flop's QN to its SI,
    and through a tile from its scan_out[j] to the scan_in that its chain j starts at.
    Any other driver, a constant, an undriven net or a loop ends the trace as a fault.
    """
    chain = Chain()
    seen = set()
    while True:
        if net.startswith("1'b"):
            raise NetlistError("%s: ends on the constant %s" % (label, net))
        if net in seen:
            raise NetlistError("%s: loops at net %s" % (label, net))
        seen.add(net)
        base = net.split("[")[0]
        if module.ports.get(base) == "input":
            chain.segments.reverse()
            return chain, net
        if net not in module.driver:
            raise NetlistError("%s: net %s has no driver" % (label, net))
        number, pin, offset = module.driver[net]
        cell, instance, pins = module.instances[number]
        kind = kind_of(cell)
        if kind == "flop" and pin == "QN":
            chain.flops.append(instance)
            chain.segments.append(("flop", instance))
            net = pins["SI"][0]
        elif kind == "buffer" and pin == "Y":
            chain.buffers += 1
            net = pins["A"][0]
        elif kind == "inverter" and pin == "Y":
            chain.inverters += 1
            net = pins["A"][0]
        elif cell == TILE and tile_chains is not None:
            tile_module, chains = tile_chains
            out_bit = pin_bit(tile_module, pin, offset)
            if out_bit not in chains:
                raise NetlistError("%s: %s.%s is not a scan output of the tile" % (label, instance, out_bit))
            inner, in_bit = chains[out_bit]
            chain.flops.extend(instance + "/" + flop for flop in inner.flops)
            chain.inverters += inner.inverters
            chain.buffers += inner.buffers
            chain.segments.append(("tile", instance, in_bit, out_bit, len(inner.flops), inner.inverters))
            in_pin, in_offset = bit_offset(tile_module, in_bit)
            net = pins[in_pin][in_offset]
        else:
            raise NetlistError("%s: net %s is driven by %s (%s, pin %s), which is no scan path" % (label, net, instance, cell, pin))


def clock_root(module, net, cache):
    """Port that clocks NET through the tree's buffers, inverters and clock gates."""
    path = []
    while net not in cache:
        base = net.split("[")[0]
        if module.ports.get(base) == "input":
            cache[net] = net
            break
        if net not in module.driver:
            cache[net] = "undriven " + net
            break
        path.append(net)
        number, pin, offset = module.driver[net]
        cell, instance, pins = module.instances[number]
        if cell.startswith("ICG"):
            net = pins["CLK"][0]
        elif kind_of(cell) in ("buffer", "inverter"):
            net = pins["A"][0]
        else:
            cache[net] = "%s/%s" % (instance, pin)
            break
    root = cache[net]
    for visited in path:
        cache[visited] = root
    return root


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("tile")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", type=int)
    arguments = parser.parse_args()

    outputs = {}
    for name, pins in model_outputs(arguments.models).items():
        outputs[name] = pins
        if name.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                outputs[name[:-1] + flavour] = pins

    try:
        tile_modules = parse(arguments.tile)
        if TILE not in tile_modules:
            raise NetlistError("%s holds no module %s" % (arguments.tile, TILE))
        tile = tile_modules[TILE]
        top_modules = parse(arguments.top)
        tops = [name for name in top_modules if name != TILE]
        if len(tops) != 1:
            raise NetlistError("%s holds modules %s, expected one top" % (arguments.top, tops))
        top = top_modules[tops[0]]
        outputs[TILE] = {port for port, direction in tile.ports.items() if direction == "output"}
        index_drivers(tile, outputs)
        index_drivers(top, outputs)

        # every chain of the tile, from its scan_out[j] back to its scan_in
        tile_chains = {}
        for out_bit in tile.bits("scan_out"):
            tile_chains[out_bit] = trace(tile, out_bit, None, "tile " + out_bit)
            if not tile_chains[out_bit][1].startswith("scan_in["):
                raise NetlistError("tile %s starts at port %s" % (out_bit, tile_chains[out_bit][1]))

        chains = []
        for out_bit in top.bits("scan_out"):
            chain, in_bit = trace(top, out_bit, (tile, tile_chains), out_bit)
            if not in_bit.startswith("scan_in["):
                raise NetlistError("%s starts at port %s" % (out_bit, in_bit))
            chains.append((out_bit, in_bit, chain))
    except NetlistError as error:
        fail(str(error))

    # every scan flop on exactly one chain
    problems = []
    tile_seen = {}
    for out_bit, (inner, in_bit) in tile_chains.items():
        for flop in inner.flops:
            tile_seen[flop] = tile_seen.get(flop, 0) + 1
    tile_flops = [instance for cell, instance, pins in tile.instances if kind_of(cell) == "flop"]
    top_flops = [instance for cell, instance, pins in top.instances if kind_of(cell) == "flop"]
    tiles = [instance for cell, instance, pins in top.instances if cell == TILE]
    for flop in tile_flops:
        if tile_seen.get(flop, 0) != 1:
            problems.append("tile flop %s is on %d chains" % (flop, tile_seen.get(flop, 0)))
    top_seen = {}
    for out_bit, in_bit, chain in chains:
        for flop in chain.flops:
            top_seen[flop] = top_seen.get(flop, 0) + 1
    for flop in top_flops:
        if top_seen.get(flop, 0) != 1:
            problems.append("top flop %s is on %d chains" % (flop, top_seen.get(flop, 0)))
    for instance in tiles:
        for out_bit, (inner, in_bit) in tile_chains.items():
            count = sum(1 for o, i, chain in chains for segment in chain.segments
                        if segment[0] == "tile" and segment[1] == instance and segment[3] == out_bit)
            if count != 1:
                problems.append("%s chain %s is on %d chains of the top" % (instance, out_bit, count))
    other_sequential = sorted({cell for cell, instance, pins in tile.instances + top.instances
                               if re.match(r"(DFF|DHL|DLL|SDF)", cell) and kind_of(cell) != "flop"})
    if other_sequential:
        problems.append("flops without scan: " + ", ".join(other_sequential))

    # the clock of every flop of each chain
    top_cache = {}
    tile_cache = {}
    tile_clock_pin = {}
    for cell, instance, pins in top.instances:
        if cell == TILE:
            tile_clock_pin[instance] = clock_root(top, pins["clk"][0], top_cache)
    clocks_of = []
    for out_bit, in_bit, chain in chains:
        clocks = set()
        for flop in chain.flops:
            if "/" in flop:
                instance, inner_flop = flop.split("/", 1)
                root = clock_root(tile, pin_of(tile, inner_flop, "CLK"), tile_cache)
                clocks.add(tile_clock_pin[instance] if root == "clk" else instance + "/" + root)
            else:
                clocks.add(clock_root(top, pin_of(top, flop, "CLK"), top_cache))
        clocks_of.append(clocks)
        if len(clocks) != 1:
            problems.append("%s has flops on the clocks %s" % (out_bit, ", ".join(sorted(clocks))))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as report:
        report.write("# chain  flops  inverting  buffers  clock  source  route\n")
        for (out_bit, in_bit, chain), clocks in zip(chains, clocks_of):
            inversions = len(chain.flops) + chain.inverters
            route = []
            top_run = 0
            for segment in chain.segments:
                if segment[0] == "flop":
                    top_run += 1
                    continue
                if top_run:
                    route.append("top:%d" % top_run)
                    top_run = 0
                route.append("%s.%s:%d" % (segment[1], segment[3], segment[4]))
            if top_run:
                route.append("top:%d" % top_run)
            report.write("%s %d %d %d %s %s %s\n" % (out_bit, len(chain.flops), inversions, chain.buffers,
                                                   "+".join(sorted(clocks)), in_bit, " ".join(route)))
    with open(os.path.join(arguments.out, "plusargs.txt"), "w") as plusargs:
        for out_bit, in_bit, chain in chains:
            index = int(re.search(r"\[(\d+)\]", out_bit).group(1))
            source = int(re.search(r"\[(\d+)\]", in_bit).group(1))
            inversions = len(chain.flops) + chain.inverters
            plusargs.write("+length%d=%d +invert%d=%d +source%d=%d\n" % (index, len(chain.flops), index,
                                                                       inversions % 2, index, source))

    if arguments.break_chain is not None:
        wanted = "scan_out[%d]" % arguments.break_chain
        matches = [entry for entry in chains if entry[0] == wanted]
        if not matches:
            fail("no chain ends at " + wanted)
        out_bit, in_bit, chain = matches[0]
        last_tile = max(number for number, segment in enumerate(chain.segments) if segment[0] == "tile")
        following = [segment for segment in chain.segments[last_tile + 1:] if segment[0] == "flop"]
        if not following:
            fail("%s has no top flop after its last tile" % out_bit)
        with open(os.path.join(arguments.out, "break.txt"), "w") as cut:
            cut.write(following[0][1] + "\n")

    for (out_bit, in_bit, chain), clocks in zip(chains, clocks_of):
        print("scan chain %s: %d flops, %d inverting, from %s, clock %s" % (out_bit, len(chain.flops),
              len(chain.flops) + chain.inverters, in_bit, "+".join(sorted(clocks))))
    tile_lengths = ", ".join("%s %d" % (out_bit, len(tile_chains[out_bit][0].flops))
                             for out_bit in sorted(tile_chains, key=lambda name: int(re.sub(r"\D", "", name))))
    print("scan chains: %d chains, %d top flops, %d tiles with chains of %s flops" % (
        len(chains), len(top_flops), len(tiles), tile_lengths))
    if problems:
        for problem in problems[:20]:
            print("scan chains: " + problem)
        fail("%d problems" % len(problems))
    print("SCAN CHAINS PASS")


def pin_of(module, instance, pin):
    if not hasattr(module, "by_name"):
        module.by_name = {name: pins for cell, name, pins in module.instances}
    return module.by_name[instance][pin][0]


if __name__ == "__main__":
    main()

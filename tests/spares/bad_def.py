"""Copy of a DEF with spare cells removed, for the spare report's failing runs.

usage: python3 bad_def.py DEF OUT incomplete [ROLE] | corner [DISTANCE_UM] | share [KEEP_ONE_IN]
"""
import math
import re
import sys

SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def fail(text):
    sys.exit("bad_def: " + text)


# each net statement as its name, connection groups, the rest of its first lines and its
# routing lines
def read_nets(lines, start, end):
    nets = []
    index = start
    while index < end:
        if not lines[index].strip():
            index += 1
            continue
        tokens = []
        while True:
            tokens.extend(lines[index].split())
            index += 1
            if "+" in tokens or tokens[-1] == ";":
                break
        if tokens[0] != "-":
            fail(f"unreadable net statement at line {index}")
        groups = []
        position = 2
        while tokens[position] == "(":
            close = tokens.index(")", position)
            groups.append(tokens[position:close + 1])
            position = close + 1
        rest = tokens[position:]
        routing = []
        while rest[-1] != ";" and not (routing and routing[-1].rstrip().endswith(";")):
            routing.append(lines[index])
            index += 1
        nets.append({"name": tokens[1], "groups": groups, "rest": rest, "routing": routing})
    return nets


def main():
    source, out, case = sys.argv[1:4]
    option = sys.argv[4] if len(sys.argv) > 4 else None
    lines = open(source).read().split("\n")

    def section(name):
        first = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
        last = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
        return first, last

    component_first, component_last = section("COMPONENTS")
    clusters = {}
    for index in range(component_first + 1, component_last):
        words = lines[index].split()
        match = SPARE_NAME.match(unescape(words[1])) if len(words) > 1 else None
        if match:
            place = re.search(r"\( (-?\d+) (-?\d+) \)", lines[index])
            clusters.setdefault(int(match.group(1)), []).append(
                (unescape(words[1]), match.group(2), int(place.group(1)), int(place.group(2))))
    if not clusters:
        fail(f"{source} holds no spare cells")

    if case == "incomplete":
        role = option or "nand2"
        number = min(clusters)
        removed = {name for name, cell_role, x, y in clusters[number] if cell_role == role}
        if not removed:
            fail(f"cluster {number} has no {role}")
        what = f"{role} of cluster {number}"
    elif case == "corner":
        units = float(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
        die = [int(value) for value in re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA")))]
        limit = float(option or 50.0)
        chosen = []
        for number, cells in clusters.items():
            x = sum(cell[2] for cell in cells) / len(cells)
            y = sum(cell[3] for cell in cells) / len(cells)
            if math.hypot(x - die[0], y - die[1]) / units <= limit:
                chosen.append(number)
        if not chosen or len(chosen) == len(clusters):
            fail(f"{len(chosen)} of {len(clusters)} clusters lie within {limit:g} um of the corner")
        removed = {cell[0] for number in chosen for cell in clusters[number]}
        what = f"clusters {' '.join(map(str, sorted(chosen)))} (within {limit:g} um of the lower left corner)"
    elif case == "share":
        keep = int(option or 10)
        chosen = [number for number in clusters if number % keep]
        removed = {cell[0] for number in chosen for cell in clusters[number]}
        what = f"{len(chosen)} of {len(clusters)} clusters (all but one in {keep})"
    else:
        fail(f"unknown case {case}")

    # Nets: connections to removed cells go. A removed flop's scan output net is joined to
    # its scan input net, so the chains through it stay whole.
    net_first, net_last = section("NETS")
    nets = read_nets(lines, net_first + 1, net_last)
    scan_in = {}
    scan_out = {}
    for net in nets:
        for group in net["groups"]:
            instance = unescape(group[1])
            if instance in removed and group[2] == "SI":
                scan_in[instance] = net["name"]
            if instance in removed and group[2] == "QN":
                scan_out[instance] = net["name"]
    redirect = {scan_out[flop]: scan_in[flop] for flop in scan_out if flop in scan_in}

    def target(name):
        while name in redirect:
            name = redirect[name]
        return name

    moved = {}
    for net in nets:
        net["groups"] = [group for group in net["groups"] if unescape(group[1]) not in removed]
        if net["name"] in redirect:
            moved.setdefault(target(net["name"]), []).extend(net["groups"])
            net["groups"] = []
    kept = []
    for net in nets:
        net["groups"].extend(moved.get(net["name"], []))
        if net["groups"]:
            kept.append(net)

    text = []
    for index in range(0, component_first):
        text.append(lines[index])
    text.append(f"COMPONENTS {component_last - component_first - 1 - len(removed)} ;")
    for index in range(component_first + 1, component_last):
        words = lines[index].split()
        if len(words) > 1 and unescape(words[1]) in removed:
            continue
        text.append(lines[index])
    text.extend(lines[component_last:net_first])
    text.append(f"NETS {len(kept)} ;")
    for net in kept:
        groups = " ".join(" ".join(group) for group in net["groups"])
        text.append(f"    - {net['name']} {groups} {' '.join(net['rest'])}")
        text.extend(net["routing"])
    text.extend(lines[net_last:])
    open(out, "w").write("\n".join(text))
    print(f"bad_def: removed {len(removed)} spare cells, {what}; {len(nets) - len(kept)} nets emptied, "
          f"{len(redirect)} scan nets joined")


main()

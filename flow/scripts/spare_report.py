#!/usr/bin/env python3
"""Spare cells of one level: types, clusters, share, reach and scan connections."""

import argparse
import math
import re
import sys

# Spare mix: role to master. Every spare instance is named spare_<cluster>_<role>.
SPARE_MIX = {
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "inv_a": "INVx1_ASAP7_75t_L",
    "inv_b": "INVx1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "buf_a": "BUFx2_ASAP7_75t_L",
    "buf_b": "BUFx4f_ASAP7_75t_L",
    "flop_a": "SDFHx1_ASAP7_75t_L",
    "flop_b": "SDFHx1_ASAP7_75t_L",
    "tie_hi": "TIEHIx1_ASAP7_75t_L",
    "tie_lo": "TIELOx1_ASAP7_75t_L",
}
# The layout's repairs may give a spare flop another drive; it stays a spare scan flop.
RESIZABLE = {"flop_a": re.compile(r"SDFHx\d+_ASAP7_75t_L$"), "flop_b": re.compile(r"SDFHx\d+_ASAP7_75t_L$")}
TIE_LOW_ROLE = "tie_lo"
TIE_HIGH_ROLE = "tie_hi"
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
SHARE_BAR = 1.0
PERCENTILES = (50, 90, 99)
BUCKET_UM = 10.0
# Scan paths may pass hold buffers and the placement's inverter pairs.
REPEATER_PREFIXES = ("BUF", "HB", "INV")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
COMPONENT_KEYWORDS = {"EEQMASTER", "SOURCE", "FIXED", "COVER", "PLACED", "UNPLACED", "MASKSHIFT",
                      "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY", "GENERATE"}


class ReportError(Exception):
    pass


def role_master(role, master):
    """Whether a master serves the role: the mix's own, or another drive of a resizable role"""
    return master == SPARE_MIX[role] or (role in RESIZABLE and RESIZABLE[role].match(master) is not None)


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.directions = {}
        self.uses = {}

    def signal_pins(self, direction):
        return [pin for pin, value in self.directions.items()
                if value == direction and self.uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")]


def unescape(name):
    if "\\" in name:
        return re.sub(r"\\(.)", r"\1", name)
    return name


# LEF: sites, and each macro's class, size and pin directions
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        definitions = False
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None and site is None:
                if key == "PROPERTYDEFINITIONS":
                    definitions = True
                elif key == "MACRO" and len(words) >= 2:
                    macro = Macro(words[1])
                elif key == "SITE" and len(words) >= 2:
                    site = words[1]
                continue
            if site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and words[1:2] == [site]:
                    site = None
                continue
            if pin is not None:
                if key == "DIRECTION":
                    macro.directions[pin] = words[1]
                elif key == "USE":
                    macro.uses[pin] = words[1]
                elif key == "END" and words[1:2] == [pin]:
                    pin = None
                continue
            if key == "PIN":
                pin = words[1]
            elif key == "CLASS":
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "END" and words[1:2] == [macro.name]:
                if macro.kind is None or macro.width is None:
                    raise ReportError(f"LEF {path}: macro {macro.name} without class or size")
                macros[macro.name] = macro
                macro = None
    if not macros:
        raise ReportError("the LEFs given hold no macros")
    return macros, sites


def is_standard_cell(macro):
    return macro.kind.startswith("CORE")


def is_fill(master_name):
    return master_name.startswith("FILLER") or master_name.startswith("DECAP")


class Component:
    __slots__ = ("name", "master", "x", "y", "orientation")

    def __init__(self, name, master, x, y, orientation):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.rows = []
        self.components = []
        self.nets = {}


def section_count(words, path, number):
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise ReportError(f"{path}:{number}: unparsed section header: {' '.join(words)}")
    return int(words[1])


def parse_component(words, path, number, macros):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise ReportError(f"{path}:{number}: unparsed COMPONENTS entry")
    name = unescape(words[1])
    master = words[2]
    if master not in macros:
        raise ReportError(f"{path}:{number}: component {name} of master {master}, which no LEF given holds")
    place = None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+" or index + 1 >= len(words) or words[index + 1] not in COMPONENT_KEYWORDS:
            raise ReportError(f"{path}:{number}: unparsed COMPONENTS entry for {name}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ORIENTATIONS:
                    raise ValueError
                place = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: unparsed place of component {name}")
            index += 5
        else:
            while index < len(words) - 1 and words[index] != "+":
                index += 1
    if place is None:
        raise ReportError(f"{path}:{number}: component {name} is not placed")
    return Component(name, master, *place)


# Net connections: the ( instance pin ) groups ahead of the net's first option. The
# routing that follows is skipped line by line up to the statement's end.
def parse_connections(words, state, path, number):
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            try:
                end = words.index(")", index)
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed connection of net {state['net']}")
            if end - index < 3:
                raise ReportError(f"{path}:{number}: unparsed connection of net {state['net']}")
            state["connections"].append((unescape(words[index + 1]), words[index + 2]))
            index = end + 1
        elif word == "+":
            state["options"] = True
            return
        elif word == ";":
            state["done"] = True
            return
        else:
            raise ReportError(f"{path}:{number}: unparsed NETS entry {state['net']}: {word}")


def read_def(path, macros, need_nets, need_rows):
    design = Design(path)
    section = None
    expected = {}
    statement = []
    statement_line = 0
    net_state = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS":
                if net_state is not None and net_state["options"]:
                    if line.rstrip().endswith(";"):
                        design.nets[net_state["net"]] = net_state["connections"]
                        net_state = None
                    continue
                words = line.split()
                if not words:
                    continue
                if net_state is None:
                    if words[0] == "END" and words[1:2] == ["NETS"]:
                        section = None
                        continue
                    if words[0] != "-" or len(words) < 2:
                        raise ReportError(f"{path}:{number}: unparsed NETS entry")
                    net_state = {"net": unescape(words[1]), "connections": [], "options": False, "done": False}
                    words = words[2:]
                parse_connections(words, net_state, path, number)
                if net_state["done"]:
                    design.nets[net_state["net"]] = net_state["connections"]
                    net_state = None
                elif net_state["options"] and line.rstrip().endswith(";"):
                    design.nets[net_state["net"]] = net_state["connections"]
                    net_state = None
                continue

            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    if statement:
                        raise ReportError(f"{path}:{statement_line}: unterminated COMPONENTS entry")
                    section = None
                    continue
                if not statement:
                    statement_line = number
                statement.extend(words)
                if words[-1] == ";":
                    design.components.append(parse_component(statement, path, statement_line, macros))
                    statement = []
                continue
            if section is not None:
                if words[0] == "END" and words[1:2] == [section.split("_")[0]]:
                    section = None
                continue

            key = words[0]
            if key == "DESIGN" and len(words) >= 2:
                design.name = words[1]
            elif key == "UNITS":
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise ReportError(f"{path}:{number}: unparsed UNITS line")
                design.units = float(words[3])
            elif key == "ROW":
                design.rows.append(parse_row(words, path, number))
            elif key == "COMPONENTS" or (key == "NETS" and need_nets):
                expected[key] = section_count(words, path, number)
                section = key
            elif key == "NETS":
                section = "NETS_UNREAD"
            elif key in ("VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "BLOCKAGES", "SPECIALNETS",
                         "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"):
                section = key
    if section is not None or net_state is not None or statement:
        raise ReportError(f"{path}: ends inside its {section} section")
    if design.units is None:
        raise ReportError(f"{path}: no UNITS line")
    if "COMPONENTS" not in expected:
        raise ReportError(f"{path}: no COMPONENTS section")
    if len(design.components) != expected["COMPONENTS"]:
        raise ReportError(f"{path}: COMPONENTS declares {expected['COMPONENTS']} entries, "
                          f"{len(design.components)} were read")
    if need_nets:
        if "NETS" not in expected:
            raise ReportError(f"{path}: no NETS section")
        if len(design.nets) != expected["NETS"]:
            raise ReportError(f"{path}: NETS declares {expected['NETS']} entries, {len(design.nets)} were read")
    if need_rows and not design.rows:
        raise ReportError(f"{path}: no ROW lines")
    return design


def parse_row(words, path, number):
    # ROW name site x y orientation [DO columns BY rows [STEP dx dy]] ;
    try:
        if words[-1] != ";" or words[5] not in ORIENTATIONS:
            raise ValueError
        row = {"site": words[2], "x": int(words[3]), "y": int(words[4]),
               "columns": 1, "rows": 1, "dx": 0, "dy": 0}
        rest = words[6:-1]
        if rest:
            if rest[0] != "DO" or rest[2] != "BY":
                raise ValueError
            row["columns"] = int(rest[1])
            row["rows"] = int(rest[3])
            if len(rest) > 4:
                if rest[4] != "STEP" or len(rest) != 7:
                    raise ValueError
                row["dx"] = int(rest[5])
                row["dy"] = int(rest[6])
            elif len(rest) != 4:
                raise ValueError
    except (IndexError, ValueError):
        raise ReportError(f"{path}:{number}: unparsed ROW line")
    return row


# Core: the bounding box of the rows, as the layout database gives it
def core_area(design, sites):
    x_low = y_low = math.inf
    x_high = y_high = -math.inf
    for row in design.rows:
        if row["site"] not in sites:
            raise ReportError(f"{design.path}: row site {row['site']} is in no LEF given")
        width, height = (value * design.units for value in sites[row["site"]])
        x_low = min(x_low, row["x"])
        y_low = min(y_low, row["y"])
        x_high = max(x_high, row["x"] + (row["columns"] - 1) * row["dx"] + width)
        y_high = max(y_high, row["y"] + (row["rows"] - 1) * row["dy"] + height)
    return (x_high - x_low) * (y_high - y_low) / design.units / design.units


def box_of(component, macros, units):
    macro = macros[component.master]
    width, height = macro.width, macro.height
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component.x / units
    y = component.y / units
    return x, y, x + width, y + height


def centre_of(component, macros, units):
    x_low, y_low, x_high, y_high = box_of(component, macros, units)
    return (x_low + x_high) / 2, (y_low + y_high) / 2


def area_of(component, macros):
    macro = macros[component.master]
    return macro.width * macro.height


def spare_role(name):
    match = SPARE_NAME.match(name)
    if match:
        return int(match.group(1)), match.group(2)
    if name.startswith("spare_"):
        return None, None
    return None


class Connectivity:
    def __init__(self, design, macros):
        self.macros = macros
        self.masters = {component.name: component.master for component in design.components}
        self.nets = design.nets
        self.pin_net = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if instance not in self.masters:
                    raise ReportError(f"{design.path}: net {net} connects {instance}, which COMPONENTS does not hold")
                self.pin_net[(instance, pin)] = net

    def direction(self, instance, pin):
        master = self.masters.get(instance)
        if master is None:
            return None
        return self.macros[master].directions.get(pin)

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def others(self, net, instance, pin):
        return [connection for connection in self.nets.get(net, []) if connection != (instance, pin)]

    def is_flop(self, instance):
        macro = self.macros[self.masters[instance]]
        return any(use == "CLOCK" for use in macro.uses.values())

    # a hardened block's scan pin
    def is_scan_port(self, instance, pin):
        master = self.masters.get(instance)
        if master is None or instance == "PIN":
            return False
        return self.macros[master].kind.startswith("BLOCK") and pin.startswith(("scan_in", "scan_out"))

    def is_repeater(self, instance):
        master = self.masters.get(instance)
        if master is None or not master.startswith(REPEATER_PREFIXES):
            return False
        macro = self.macros[master]
        return len(macro.signal_pins("INPUT")) == 1 and len(macro.signal_pins("OUTPUT")) == 1

    # loads reached from a net through buffers and inverters
    def leaf_loads(self, net, instance, pin):
        loads = []
        pending = [(net, instance, pin)]
        seen = set()
        while pending:
            net, source_instance, source_pin = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load_instance, load_pin in self.others(net, source_instance, source_pin):
                if load_instance == "PIN":
                    loads.append((load_instance, load_pin))
                elif self.direction(load_instance, load_pin) == "INPUT" and self.is_repeater(load_instance):
                    output = self.macros[self.masters[load_instance]].signal_pins("OUTPUT")[0]
                    next_net = self.net_of(load_instance, output)
                    if next_net is not None:
                        pending.append((next_net, load_instance, output))
                elif self.direction(load_instance, load_pin) != "OUTPUT":
                    loads.append((load_instance, load_pin))
        return loads

    # the driver of a net, followed back through buffers and inverters
    def source(self, net, instance, pin):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = [(other_instance, other_pin) for other_instance, other_pin in self.others(net, instance, pin)
                       if other_instance == "PIN" or self.direction(other_instance, other_pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "PIN" or not self.is_repeater(instance):
                return instance, pin
            pin = self.macros[self.masters[instance]].signal_pins("INPUT")[0]
            net = self.net_of(instance, pin)
        return None


def percentile(ordered, share):
    index = min(len(ordered) - 1, max(0, math.ceil(share / 100.0 * len(ordered)) - 1))
    return ordered[index]


class Cluster:
    def __init__(self, number):
        self.number = number
        self.cells = {}
        self.problems = []
        self.used = []

    def points(self):
        return [cell["centre"] for cell in self.cells.values()]


# Nearest full cluster for every logic cell. A cluster's distance is the largest distance
# from the cell to any of its cells. Cells are bucketed; in each bucket only clusters whose
# lower bound (distance to the cluster's mean) is within the bucket's best upper bound are
# measured.
def reach(logic_cells, clusters):
    prepared = []
    for cluster in clusters:
        points = cluster.points()
        mean_x = sum(point[0] for point in points) / len(points)
        mean_y = sum(point[1] for point in points) / len(points)
        radius = max(math.hypot(point[0] - mean_x, point[1] - mean_y) for point in points)
        prepared.append((cluster.number, mean_x, mean_y, radius, points))

    buckets = {}
    for name, x, y in logic_cells:
        buckets.setdefault((int(x // BUCKET_UM), int(y // BUCKET_UM)), []).append((name, x, y))

    results = []
    for (column, row), cells in buckets.items():
        x_low, y_low = column * BUCKET_UM, row * BUCKET_UM
        x_high, y_high = x_low + BUCKET_UM, y_low + BUCKET_UM
        bounds = []
        for entry in prepared:
            number, mean_x, mean_y, radius, points = entry
            dx = max(x_low - mean_x, 0.0, mean_x - x_high)
            dy = max(y_low - mean_y, 0.0, mean_y - y_high)
            lower = math.hypot(dx, dy)
            upper = math.hypot(max(abs(x_low - mean_x), abs(x_high - mean_x)),
                               max(abs(y_low - mean_y), abs(y_high - mean_y))) + radius
            bounds.append((lower, upper, entry))
        best_upper = min(upper for lower, upper, entry in bounds)
        candidates = sorted((lower, entry) for lower, upper, entry in bounds if lower <= best_upper)
        for name, x, y in cells:
            best = math.inf
            best_cluster = None
            for lower, (number, mean_x, mean_y, radius, points) in candidates:
                if lower >= best:
                    break
                if math.hypot(x - mean_x, y - mean_y) >= best:
                    continue
                distance = max(math.hypot(x - point_x, y - point_y) for point_x, point_y in points)
                if distance < best:
                    best = distance
                    best_cluster = number
            results.append((best, name, x, y, best_cluster))
    return results


def run(arguments, out):
    failures = []
    macros, sites = read_lefs(arguments.lef)
    for role, master in SPARE_MIX.items():
        if master not in macros:
            raise ReportError(f"the mix names {master} ({role}), which no LEF given holds")
    tie_low_master = macros[SPARE_MIX[TIE_LOW_ROLE]]
    tie_high_master = macros[SPARE_MIX[TIE_HIGH_ROLE]]
    if tie_low_master.kind != "CORE TIELOW" or tie_high_master.kind != "CORE TIEHIGH":
        raise ReportError("the mix's tie roles are not tie-low and tie-high cells")
    flop_roles = {role for role, master in SPARE_MIX.items()
                  if any(macros[master].uses.get(pin) == "CLOCK" for pin in macros[master].directions)}

    spares_def = read_def(arguments.spares_def, macros, need_nets=True, need_rows=False)
    placed_def = read_def(arguments.placed_def, macros, need_nets=False, need_rows=True)
    for design in (spares_def, placed_def):
        if design.name != arguments.level:
            failures.append(f"{design.path} holds design {design.name}, not {arguments.level}")
    units = spares_def.units

    def say(text=""):
        out.append(text)

    say(f"Spare cells of {arguments.level}")
    say(f"DEF with spares: {arguments.spares_def}")
    say(f"placed DEF without spares: {arguments.placed_def}")
    say(f"reach limit {arguments.reach:g} um; distances are straight lines between cell centres")
    say()

    # spares by cluster and role
    clusters = {}
    spare_names = set()
    unknown = []
    for component in spares_def.components:
        role = spare_role(component.name)
        if role is None:
            continue
        number, role = role
        if number is None or role not in SPARE_MIX:
            unknown.append(component.name)
            continue
        spare_names.add(component.name)
        cluster = clusters.setdefault(number, Cluster(number))
        if role in cluster.cells:
            cluster.problems.append(f"{role} twice")
            continue
        if not role_master(role, component.master):
            cluster.problems.append(f"{role} is {component.master}, not {SPARE_MIX[role]}")
        cluster.cells[role] = {"component": component,
                               "box": box_of(component, macros, units),
                               "centre": centre_of(component, macros, units)}
    if unknown:
        failures.append(f"{len(unknown)} spare cells of no known role, first {unknown[0]}")
    if not spare_names:
        failures.append(f"{arguments.spares_def} holds no spare cells")

    # use and ties from the nets
    connectivity = Connectivity(spares_def, macros)
    flop_lines = {"free": 0, "used": 0, "tied": 0, "scan_in": 0, "scan_out": 0, "clock": 0, "enable": 0}
    flop_faults = []
    gate_inputs = 0
    gate_inputs_held = 0
    gate_faults = []
    incomplete = []
    for number, cluster in sorted(clusters.items()):
        missing = [role for role in SPARE_MIX if role not in cluster.cells]
        if missing:
            cluster.problems.append("missing " + " ".join(missing))
        tie_nets = {}
        for role in (TIE_LOW_ROLE, TIE_HIGH_ROLE):
            if role in cluster.cells:
                component = cluster.cells[role]["component"]
                output = macros[component.master].signal_pins("OUTPUT")[0]
                tie_nets[role] = connectivity.net_of(component.name, output)
        for role, cell in sorted(cluster.cells.items()):
            component = cell["component"]
            macro = macros[component.master]
            outputs = macro.signal_pins("OUTPUT")
            used = False
            for output in outputs:
                net = connectivity.net_of(component.name, output)
                if net is None:
                    continue
                if role in flop_roles:
                    loads = [load for load in connectivity.leaf_loads(net, component.name, output)
                             if load[0] != "PIN" and load[1] != "SI"]
                elif role in (TIE_LOW_ROLE, TIE_HIGH_ROLE):
                    loads = [load for load in connectivity.others(net, component.name, output)
                             if load[0] not in spare_names]
                else:
                    loads = connectivity.others(net, component.name, output)
                if loads:
                    used = True
            cell["used"] = used
            if used:
                cluster.used.append(role)
            if role in flop_roles:
                flop_lines["used" if used else "free"] += 1
                check_flop(component, role, used, cluster, tie_nets, connectivity, flop_lines, flop_faults)
            elif role not in (TIE_LOW_ROLE, TIE_HIGH_ROLE) and not used:
                for pin in macro.signal_pins("INPUT"):
                    gate_inputs += 1
                    net = connectivity.net_of(component.name, pin)
                    if net is not None and net in tie_nets.values():
                        gate_inputs_held += 1
                    else:
                        gate_faults.append(f"{component.name}/{pin}")
        if cluster.problems:
            incomplete.append(f"cluster {number} ({', '.join(cluster.problems)})")

    if len(incomplete) == 1:
        failures.append(f"incomplete {incomplete[0]}")
    elif incomplete:
        failures.append(f"{len(incomplete)} clusters incomplete, first {incomplete[0]}")
    full = [cluster for number, cluster in sorted(clusters.items()) if not cluster.problems and not cluster.used]

    # by type
    say("Spare cells by type")
    say(f"{'role':8} {'master':22} {'count':>6} {'in use':>7} {'area um2':>10}")
    total_count = 0
    total_used = 0
    spare_area = 0.0
    for role, master in SPARE_MIX.items():
        cells = [cluster.cells[role] for cluster in clusters.values()
                 if role in cluster.cells and role_master(role, cluster.cells[role]["component"].master)]
        area = sum(area_of(cell["component"], macros) for cell in cells)
        used = sum(1 for cell in cells if cell["used"])
        say(f"{role:8} {master:22} {len(cells):6d} {used:7d} {area:10.3f}")
    by_master = {}
    for cluster in clusters.values():
        for cell in cluster.cells.values():
            component = cell["component"]
            count, area = by_master.get(component.master, (0, 0.0))
            by_master[component.master] = (count + 1, area + area_of(component, macros))
            total_count += 1
            total_used += cell["used"]
            spare_area += area_of(component, macros)
    say(f"{'all':8} {'':22} {total_count:6d} {total_used:7d} {spare_area:10.3f}")
    say()
    say(f"{'master':22} {'count':>6} {'area um2':>10}")
    for master, (count, area) in sorted(by_master.items()):
        say(f"{master:22} {count:6d} {area:10.3f}")
    say()

    # clusters
    say(f"Clusters: {len(clusters)}, {len(full)} full (every role of the mix present and free)")
    say(f"{'cluster':>7} {'cells':>5} {'full':>4} {'x um':>8} {'y um':>8} {'spread um':>9}  note")
    for number, cluster in sorted(clusters.items()):
        boxes = [cell["box"] for cell in cluster.cells.values()]
        centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        points = cluster.points()
        spread = max(math.hypot(a[0] - b[0], a[1] - b[1]) for a in points for b in points)
        notes = cluster.problems + (["in use: " + " ".join(cluster.used)] if cluster.used else [])
        is_full = "yes" if cluster in full else "no"
        say(f"{number:7d} {len(cluster.cells):5d} {is_full:>4} {centre_x:8.2f} {centre_y:8.2f} {spread:9.2f}  "
            f"{'; '.join(notes)}")
    say()

    # share of the standard-cell area
    other_area = 0.0
    logic_cells = []
    for component in spares_def.components:
        macro = macros[component.master]
        if not is_standard_cell(macro) or is_fill(component.master) or component.name in spare_names:
            continue
        other_area += area_of(component, macros)
        if macro.kind in ("CORE WELLTAP", "CORE TIEHIGH", "CORE TIELOW"):
            continue
        if component.master.startswith("TIEHI") or component.master.startswith("TIELO"):
            continue
        x, y = centre_of(component, macros, units)
        logic_cells.append((component.name, x, y))
    share = 100.0 * spare_area / other_area if other_area else 0.0
    say("Spare share of the standard-cell area (DEF with spares)")
    say(f"spare cells {spare_area:.1f} um2 over the other standard cells' {other_area:.1f} um2 "
        f"(taps counted, fill and decap not): {share:.2f}% (at least {SHARE_BAR:g}%)")
    if other_area <= 0:
        failures.append("no standard cells besides the spares")
    elif share < SHARE_BAR:
        failures.append(f"spare share {share:.2f}% under {SHARE_BAR:g}%")
    say()

    # reach
    say("Reach: distance from each logic cell to its nearest full cluster (DEF with spares)")
    say(f"logic cells {len(logic_cells)} (spares, taps, ties, fill and decap excluded)")
    if not logic_cells:
        failures.append("no logic cells")
    elif not full:
        failures.append("reach: no full cluster")
    else:
        results = reach(logic_cells, full)
        distances = sorted(result[0] for result in results)
        for value in PERCENTILES:
            say(f"  {value}th percentile {percentile(distances, value):7.2f} um")
        farthest = max(results)
        distance, name, x, y, number = farthest
        over = sum(1 for value in distances if value > arguments.reach)
        say(f"  farthest {distance:7.2f} um: {name} at ({x:.2f}, {y:.2f}) um, cluster {number}")
        say(f"  cells over {arguments.reach:g} um: {over}")
        if distance > arguments.reach:
            failures.append(f"reach {distance:.2f} um over {arguments.reach:g} um ({over} logic cells, "
                            f"farthest {name})")
    say()

    # utilization at the start
    placed_spares = [component.name for component in placed_def.components if spare_role(component.name) is not None]
    if placed_spares:
        failures.append(f"the placed DEF holds {len(placed_spares)} spare cells")
    core = core_area(placed_def, sites)
    cell_area = 0.0
    tap_area = 0.0
    block_area = 0.0
    for component in placed_def.components:
        macro = macros[component.master]
        if is_fill(component.master):
            continue
        area = area_of(component, macros)
        if is_standard_cell(macro):
            cell_area += area
            if macro.kind == "CORE WELLTAP":
                tap_area += area
        else:
            block_area += area
    start = 100.0 * (cell_area + block_area) / core
    spare_core = 100.0 * spare_area / core
    say("Utilization at the start (placed DEF without spares)")
    say(f"core {core:.1f} um2 (bounding box of the rows)")
    say(f"standard cells {cell_area:.1f} um2 with {tap_area:.1f} um2 of taps, macros {block_area:.1f} um2, "
        f"fill and decap excluded")
    say(f"utilization at the start {start:.1f}% (standard cells and macros over the core)")
    say(f"spare cells {spare_area:.1f} um2, {spare_core:.2f}% of the core; with the spares {start + spare_core:.1f}%")
    say()

    # spare flops
    say("Spare flops")
    say(f"flops {flop_lines['free'] + flop_lines['used']}: {flop_lines['free']} free, {flop_lines['used']} in use")
    say(f"  free flops with D on their cluster's tie-low net: {flop_lines['tied']} of {flop_lines['free']}")
    say(f"  SI driven from a chain (a flop or a port, through buffers and inverters): {flop_lines['scan_in']}")
    say(f"  QN reaching an SI or a port (through buffers and inverters): {flop_lines['scan_out']}")
    say(f"  CLK connected: {flop_lines['clock']}, SE connected: {flop_lines['enable']}")
    if flop_faults:
        say("  faults: " + ", ".join(flop_faults[:20]) + (" ..." if len(flop_faults) > 20 else ""))
        failures.append(f"{len(flop_faults)} spare flop connection faults (first {flop_faults[0]})")
    if clusters and not flop_lines["free"] + flop_lines["used"]:
        failures.append("no spare flops")
    say(f"free spare gates' inputs on their cluster's ties: {gate_inputs_held} of {gate_inputs}")
    if gate_faults:
        say("  not held: " + ", ".join(gate_faults[:20]) + (" ..." if len(gate_faults) > 20 else ""))
        failures.append(f"{len(gate_faults)} free spare gate inputs not on their cluster's ties "
                        f"(first {gate_faults[0]})")
    say()
    return failures


def check_flop(component, role, used, cluster, tie_nets, connectivity, flop_lines, faults):
    name = component.name
    pin_nets = {pin: connectivity.net_of(name, pin) for pin in ("D", "SI", "SE", "CLK", "QN")}
    if not used:
        if pin_nets["D"] is not None and pin_nets["D"] == tie_nets.get(TIE_LOW_ROLE):
            flop_lines["tied"] += 1
        else:
            faults.append(f"{name} D not on the cluster's tie-low net")
    source = None
    if pin_nets["SI"] is not None:
        source = connectivity.source(pin_nets["SI"], name, "SI")
    # a chain may come from a hardened block's scan output (the top's chains run through
    # the tiles)
    if source is not None and (source[0] == "PIN" or connectivity.is_flop(source[0])
                               or connectivity.is_scan_port(source[0], source[1])):
        flop_lines["scan_in"] += 1
    else:
        faults.append(f"{name} SI not driven from a chain")
    loads = []
    if pin_nets["QN"] is not None:
        loads = connectivity.leaf_loads(pin_nets["QN"], name, "QN")
    if any(load[0] == "PIN" or load[1] == "SI" or connectivity.is_scan_port(load[0], load[1]) for load in loads):
        flop_lines["scan_out"] += 1
    else:
        faults.append(f"{name} QN reaches no SI")
    for pin, key in (("CLK", "clock"), ("SE", "enable")):
        if pin_nets[pin] is not None and connectivity.others(pin_nets[pin], name, pin):
            flop_lines[key] += 1
        else:
            faults.append(f"{name} {pin} not connected")


def main():
    parser = argparse.ArgumentParser(description="Spare cell report of one level.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then cell and macro LEFs")
    parser.add_argument("--spares-def", required=True, help="the level's DEF with spares")
    parser.add_argument("--placed-def", required=True, help="the level's placed DEF without spares")
    parser.add_argument("--level", required=True, help="design name, such as pfe_tile")
    parser.add_argument("--reach", type=float, required=True, help="reach limit in um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    out = []
    try:
        failures = run(arguments, out)
    except (ReportError, OSError) as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"{type(error).__name__}: {error}"]
    if failures:
        out.append("spare report: FAIL (" + "; ".join(failures) + ")")
    else:
        out.append("spare report: PASS")
    text = "\n".join(out) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Setup repair of the top by net against the repeaters that each net needs."""

import collections
import csv
import gzip
import math
import re
import sys

LENGTH_BANDS = [(0, 25), (25, 50), (50, 100), (100, 200), (200, 400), (400, 1e9)]
# input slew of the net's driver in the model, in ps
DRIVER_SLEW = 40.0
MOST_REPEATERS = 80
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(text):
    sys.exit("repair cause: " + text)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# wire resistance (kohm/um) and capacitance (fF/um) per layer from the kit's set_layer_rc
def read_layer_rc(path):
    layers = {}
    signal = None
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(r"\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            signal = (float(match.group(1)), float(match.group(2)))
    if not layers or signal is None:
        fail(f"{path} gives no layer or signal wire values")
    return layers, signal


# Limits that the constraints set on slew, fanout and capacitance. Only a design-wide
# value is understood; any other form stops the report.
def read_sdc_limits(path):
    limits = {}
    for number, line in enumerate(open(path), 1):
        code = line.split("#", 1)[0]
        for command in ("set_max_transition", "set_max_fanout", "set_max_capacitance"):
            if command in code:
                match = re.match(r"\s*" + command + r"\s+([0-9.eE+-]+)\s+\[current_design\]\s*$", code)
                if not match:
                    fail(f"{path}:{number}: {command} in a form this report does not read")
                limits[command] = float(match.group(1))
    return limits


def liberty_numbers(text):
    return [float(value) for value in re.findall(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", text)]


# Slew limits of the macros' pins (tiles, SRAMs), in ps: each pin's max_transition, else
# the library's default, scaled by the library's time unit.
def read_pin_limits(paths, masters):
    limits = {}
    defaults = {}
    for path in paths:
        if not any(path.endswith(suffix) for suffix in (".lib", ".lib.gz")):
            continue
        text = open_text(path).read()
        cells = re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not set(cells) & masters:
            continue
        unit = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
        if not unit:
            fail(f"{path} has no time_unit")
        scale = 1000.0 if unit.group(1) == "ns" else 1.0
        default = re.search(r"default_max_transition\s*:\s*([0-9.]+)", text)
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            master = cell_match.group(1)
            if master not in masters:
                continue
            if default:
                defaults[master] = float(default.group(1)) * scale
            body = text[cell_match.end():]
            following = re.search(r"\bcell\s*\(", body)
            if following:
                body = body[:following.start()]
            current = None
            for line in body.splitlines():
                pin = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if pin:
                    current = pin.group(1)
                    continue
                limit = re.match(r"\s*max_transition\s*:\s*([0-9.]+)", line)
                if limit and current is not None:
                    limits[(master, current)] = float(limit.group(1)) * scale
    return limits, defaults


class Table:
    def __init__(self, index_1, index_2, values):
        self.index_1 = index_1
        self.index_2 = index_2
        self.values = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]

    @staticmethod
    def span(index, value):
        for position in range(len(index) - 2):
            if value < index[position + 1]:
                return position
        return len(index) - 2

    def at(self, slew, load):
        row = self.span(self.index_1, slew)
        column = self.span(self.index_2, load)
        x0, x1 = self.index_1[row], self.index_1[row + 1]
        y0, y1 = self.index_2[column], self.index_2[column + 1]
        u = (slew - x0) / (x1 - x0)
        v = (load - y0) / (y1 - y0)
        corner = self.values
        return ((1 - u) * (1 - v) * corner[row][column] + u * (1 - v) * corner[row + 1][column]
                + (1 - u) * v * corner[row][column + 1] + u * v * corner[row + 1][column + 1])


class Buffer:
    """An LVT buffer from the kit's SS Liberty: worse of rise and fall."""

    def __init__(self, name, body):
        self.name = name
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)", body)]
        pins = {}
        for position, (start, pin) in enumerate(starts):
            end = starts[position + 1][0] if position + 1 < len(starts) else len(body)
            pins[pin] = body[start:end]
        if "A" not in pins or "Y" not in pins:
            fail(f"{name}: pins A and Y not found")
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([0-9.]+)", pins["A"])
        limit = re.search(r"max_capacitance\s*:\s*([0-9.]+)", pins["Y"])
        if not capacitance or not limit:
            fail(f"{name}: no input capacitance or output capacitance limit")
        self.input_capacitance = float(capacitance.group(1))
        self.max_capacitance = float(limit.group(1))
        tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            match = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(([^)]*)\);\s*index_2\s*\(([^)]*)\);\s*values\s*\((.*?)\);",
                              pins["Y"], re.S)
            if not match:
                fail(f"{name}: no {kind} table")
            tables[kind] = Table(liberty_numbers(match.group(1)), liberty_numbers(match.group(2)),
                                 liberty_numbers(match.group(3)))
        self.tables = tables
        self.reach = {}
        # drive resistance (kohm) between the table's loads of 23 and 92 fF, at the
        # driver's input slew, for the report
        self.resistance = (self.delay(DRIVER_SLEW, 92.16) - self.delay(DRIVER_SLEW, 23.04)) / (92.16 - 23.04)
        self.slew_resistance = (self.slew(DRIVER_SLEW, 92.16) - self.slew(DRIVER_SLEW, 23.04)) / (92.16 - 23.04)

    def delay(self, slew, load):
        return max(self.tables["cell_rise"].at(slew, load), self.tables["cell_fall"].at(slew, load))

    def slew(self, slew, load):
        return max(self.tables["rise_transition"].at(slew, load), self.tables["fall_transition"].at(slew, load))

    def load_for_slew(self, limit):
        """Largest load within the slew limit and the pin's capacitance limit."""
        if limit not in self.reach:
            self.reach[limit] = self.search_load(limit)
        return self.reach[limit]

    def search_load(self, limit):
        low, high = 0.0, self.max_capacitance
        if self.slew(limit, high) <= limit:
            return high
        for _ in range(40):
            middle = (low + high) / 2
            if self.slew(limit, middle) <= limit:
                low = middle
            else:
                high = middle
        return low


def read_buffers(path):
    text = open_text(path).read()
    buffers = []
    for match in re.finditer(r"\bcell\s*\(\s*(BUFx\w+_ASAP7_75t_L)\s*\)\s*\{", text):
        body = text[match.end():]
        following = re.search(r"\bcell\s*\(", body)
        if following:
            body = body[:following.start()]
        buffers.append(Buffer(match.group(1), body))
    if not buffers:
        fail(f"{path} holds no LVT buffer")
    return sorted(buffers, key=lambda buffer: buffer.input_capacitance)


class Driver:
    """A net's driver at its best LVT size: output slew rises by `resistance` (kohm, the
    Liberty drive resistance, slew over load) and delay by `resistance / ratio`, the ratio
    of slew to delay slope of the LVT buffers."""

    def __init__(self, resistance, ratio):
        self.resistance = resistance
        self.ratio = ratio

    def delay(self, slew, load):
        return self.resistance * load / self.ratio

    def slew(self, slew, load):
        return self.resistance * load


def chain(driver, buffer, length, resistance, capacitance, end_load, repeaters, at_driver, end_limit, inner_limit):
    """Delay from the driver through `repeaters` buffers along `length` um to the far end,
    and whether every segment keeps its slew limit and the buffers' capacitance limit.
    The repeaters stand evenly along the trunk, or the first at the driver and the rest
    evenly after it."""
    if repeaters and at_driver:
        segments = [0.0] + [length / repeaters] * repeaters
    else:
        segments = [length / (repeaters + 1)] * (repeaters + 1)
    slew = DRIVER_SLEW
    delay = 0.0
    legal = True
    for stage, segment in enumerate(segments):
        gate = driver if stage == 0 else buffer
        last = stage == len(segments) - 1
        load = end_load if last else buffer.input_capacitance
        total = capacitance * segment + load
        wire = resistance * segment * (capacitance * segment / 2 + load)
        gate_slew = gate.slew(slew, total)
        delay += gate.delay(slew, total) + wire
        slew = math.hypot(gate_slew, math.log(9) * wire)
        if (stage > 0 and total > buffer.max_capacitance) or slew > (end_limit if last else inner_limit):
            legal = False
    return delay, legal


def best_chain(driver, buffer, net, end_load, repeaters, inner_limit):
    resistance, capacitance = net["rc"]
    results = [chain(driver, buffer, net["longest"], resistance, capacitance, end_load, repeaters, at_driver,
                     net["limit"], inner_limit) for at_driver in ((False, True) if repeaters else (False,))]
    legal = [delay for delay, ok in results if ok]
    return min(delay for delay, _ in results), (min(legal) if legal else None)


def bound(net, driver, buffer, inner_limit):
    """Repeaters that the net needs with this buffer: for its slack, for slew along its
    longest leg, and for its whole load."""
    length = net["longest"]
    resistance, capacitance = net["rc"]
    total_load = capacitance * net["routed"] + net["pin_load"]
    end_load = max(total_load - capacitance * length, net["pin_load"])
    reach = buffer.load_for_slew(min(net["limit"], inner_limit))
    driver_reach = min(net["limit"], inner_limit) / driver.resistance
    for_load = math.ceil(max(0.0, total_load - driver_reach) / reach)

    for_slew = MOST_REPEATERS
    for repeaters in range(MOST_REPEATERS + 1):
        if best_chain(driver, buffer, net, net["far_load"], repeaters, inner_limit)[1] is not None:
            for_slew = repeaters
            break

    for_slack = 0
    short = False
    if net["slack_sized"] is not None and net["slack_sized"] < 0:
        unbuffered = best_chain(driver, buffer, net, end_load, 0, inner_limit)[0]
        best_gain, best_count = 0.0, 0
        for_slack = None
        for repeaters in range(1, MOST_REPEATERS + 1):
            gain = unbuffered - best_chain(driver, buffer, net, end_load, repeaters, inner_limit)[0]
            if gain >= -net["slack_sized"]:
                for_slack = repeaters
                break
            # the gain rises to the delay-optimal count and falls after it
            if gain <= best_gain:
                break
            best_gain, best_count = gain, repeaters
        if for_slack is None:
            for_slack = best_count
            short = True
    return max(for_slack, for_slew, for_load), for_slack, for_slew, for_load, short


def band_of(length):
    for low, high in LENGTH_BANDS:
        if low <= length < high:
            return f"{low:.0f}-{high:.0f} um" if high < 1e9 else f"over {low:.0f} um"
    return "?"


def number(text):
    return None if text == "" else float(text)


def main():
    if len(sys.argv) < 7:
        fail("usage: repair_cause.py TABLE REPORT CSV SETRC SDC LIBERTY...")
    table_path, report_path, csv_path, setrc_path, sdc_path = sys.argv[1:6]
    liberty_paths = sys.argv[6:]

    layer_rc, signal_rc = read_layer_rc(setrc_path)
    sdc_limits = read_sdc_limits(sdc_path)
    buffer_libraries = [path for path in liberty_paths if re.search(r"INVBUF_LVT_SS", path)]
    if len(buffer_libraries) != 1:
        fail("exactly one INVBUF LVT SS Liberty expected among the libraries")
    buffers = read_buffers(buffer_libraries[0])
    ratio = sum(buffer.slew_resistance / buffer.resistance for buffer in buffers) / len(buffers)
    # Standard cell pins: every pin's own max_transition (the SIMPLE libraries' default of
    # 4 ns is overridden on each of their pins).
    cell_limits = set()
    for path in liberty_paths:
        if re.search(r"asap7sc7p5t_", path):
            text = open_text(path).read()
            unit = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
            values = re.findall(r"\bmax_transition\s*:\s*([0-9.]+)", text)
            if not unit or not values:
                fail(f"{path}: no time_unit or no pin max_transition")
            scale = 1000.0 if unit.group(1) == "ns" else 1.0
            cell_limits.update(float(value) * scale for value in values)
    if len(cell_limits) != 1:
        fail(f"standard cell pins differ in max_transition: {sorted(cell_limits)}")
    cell_limit = cell_limits.pop()
    if "set_max_transition" in sdc_limits:
        cell_limit = min(cell_limit, sdc_limits["set_max_transition"])
    if "set_max_fanout" in sdc_limits or "set_max_capacitance" in sdc_limits:
        fail("fanout and capacitance limits of the constraints are not modelled")

    header_line = None
    with open(table_path) as table:
        lines = []
        for line in table:
            if line.startswith("#"):
                header_line = line[1:].strip()
            else:
                lines.append(line)
    csv.field_size_limit(1 << 30)
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if header_line is None or not rows:
        fail(f"{table_path} has no header or no nets")
    facts = dict(item.split("=", 1) for item in header_line.split()[1:])
    facts["database"] = header_line.split()[0]

    macro_masters = set()
    for row in rows:
        for sink in row["sinks"].split():
            limit_pin = sink.split("@")[3]
            if limit_pin:
                macro_masters.add(limit_pin.split("/")[0])
    pin_limits, default_limits = read_pin_limits(liberty_paths, macro_masters)

    nets = []
    for row in rows:
        sinks = []
        for sink in row["sinks"].split():
            name, point, region, limit_pin, load = sink.split("@")
            x, y = (float(value) for value in point.split(","))
            if limit_pin:
                master, pin = limit_pin.split("/", 1)
                limit = pin_limits.get((master, pin), default_limits.get(master))
                if limit is None:
                    fail(f"no slew limit found for {limit_pin}")
                limit = min(limit, cell_limit)
            else:
                limit = cell_limit
            sinks.append((name, x, y, region.replace("~", " "), limit, float(load)))
        driver_x, driver_y = float(row["driver_x"]), float(row["driver_y"])
        wires = {layer: float(row["wire_" + layer]) for layer in LAYERS}
        routed = sum(wires.values())
        if routed > 0:
            resistance = sum(wires[layer] * layer_rc[layer][0] for layer in LAYERS if wires[layer] and layer in layer_rc) / routed
            capacitance = sum(wires[layer] * layer_rc[layer][1] for layer in LAYERS if wires[layer] and layer in layer_rc) / routed
        else:
            resistance, capacitance = signal_rc
        if sinks:
            distances = [abs(x - driver_x) + abs(y - driver_y) for _, x, y, _, _, _ in sinks]
            far = max(range(len(sinks)), key=lambda index: distances[index])
            longest = distances[far]
            far_region = sinks[far][3]
            far_load = sinks[far][5]
        else:
            longest, far_region, far_load = 0.0, "no sink", 0.0
        ranked = sorted(((length, layer) for layer, length in wires.items() if length > 0), reverse=True)
        layers = " ".join(f"{layer}:{100 * length / routed:.0f}%" for length, layer in ranked[:3]) if routed else "unrouted"
        pair = "+".join(sorted(layer for _, layer in ranked[:2])) if routed else "unrouted"
        regions = collections.Counter(sink[3] for sink in sinks)
        repair_buffers = int(row["repair_buffers"])
        restructured = int(row["restructured"])
        driver_region = row["driver_region"]
        net = {
            "net": row["net"], "driver": row["driver"], "driver_master": row["driver_master"],
            "driver_region": driver_region, "fanout": len(sinks), "routed": routed, "longest": longest,
            "layers": layers, "pair": pair, "rc": (resistance, capacitance),
            "limit": min((sink[4] for sink in sinks), default=cell_limit),
            "pin_load": sum(sink[5] for sink in sinks), "far_load": far_load,
            "slack": number(row["slack_before"]), "slack_extracted": number(row["slack_extracted"]),
            "slack_estimated": number(row["slack_estimated"]), "slack_all_removed": number(row["slack_all_removed"]),
            "slew_before": number(row["slack_before_slew"]), "slack_sized": number(row["slack_sized"]),
            "slew_sized": number(row["slack_sized_slew"]), "far_region": far_region, "regions": regions,
            "repair_buffers": repair_buffers, "restructured": restructured, "repair": repair_buffers + restructured,
            "cells": (row["repair_cells"] + " " + row["restructured_cells"]).strip(),
            "other": f"slew {row['slew_buffers']}, hold {row['hold_buffers']}, port {row['port_buffers']}",
        }
        driver = Driver(float(row["driver_best_resistance"]), ratio)
        net["driver_best"] = row["driver_best"]
        net["driver_resistance"] = float(row["driver_best_resistance"])
        results = []
        for buffer in buffers:
            results.append((bound(net, driver, buffer, cell_limit), buffer))
        (count, for_slack, for_slew, for_load, short), buffer = min(results, key=lambda item: (item[0][0], item[1].input_capacitance))
        # what the timer measured with the repair removed: nothing needed, sizing enough, or neither
        if not repair_buffers:
            need = "restructured only"
        elif net["slew_before"] is None or net["slew_sized"] is None:
            need = "not measured"
        elif (net["slack"] is None or net["slack"] >= 0) and net["slew_before"] <= net["limit"]:
            need = "none"
        elif (net["slack_sized"] is None or net["slack_sized"] >= 0) and net["slew_sized"] <= net["limit"]:
            need = "sizing"
        else:
            need = "repeaters"
        if need in ("none", "sizing", "restructured only"):
            count = 0
        elif need == "repeaters":
            count = max(1, count)
        net.update(bound=count, for_slack=for_slack, for_slew=for_slew, for_load=for_load, short=short, need=need,
                   buffer=buffer.name, excess=max(0, repair_buffers - count))
        net["path"] = f"{driver_region} -> {far_region}"
        net["band"] = band_of(longest)
        nets.append(net)

    write_csv(csv_path, nets)
    write_report(report_path, nets, facts, buffers, layer_rc, cell_limit, sdc_limits)


def write_csv(path, nets):
    fields = ["net", "driver", "driver_master", "driver_best", "source", "sink", "fanout", "routed_um", "longest_um",
              "layers", "r_kohm_per_um", "c_ff_per_um", "slew_limit_ps", "pin_load_ff", "slack_extracted_ps",
              "slack_estimated_ps", "slack_before_ps", "slew_before_ps", "slack_sized_ps", "slew_sized_ps",
              "slack_all_removed_ps", "need", "model_slack", "model_slew", "model_load", "model_short", "buffer",
              "bound", "repair_buffers", "restructured", "excess", "other_buffers", "sink_regions", "repair_cells"]
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(fields)
        for net in sorted(nets, key=lambda item: (-item["excess"], -item["repair"], item["net"])):
            writer.writerow([
                net["net"], net["driver"], net["driver_master"], net["driver_best"], net["driver_region"],
                net["far_region"], net["fanout"], f"{net['routed']:.1f}", f"{net['longest']:.1f}", net["layers"],
                f"{net['rc'][0]:.5f}", f"{net['rc'][1]:.4f}", f"{net['limit']:.0f}", f"{net['pin_load']:.1f}",
                *("" if net[key] is None else f"{net[key]:.1f}" for key in
                  ("slack_extracted", "slack_estimated", "slack", "slew_before", "slack_sized", "slew_sized",
                   "slack_all_removed")),
                net["need"], net["for_slack"], net["for_slew"], net["for_load"], int(net["short"]), net["buffer"],
                net["bound"], net["repair_buffers"], net["restructured"], net["excess"], net["other"],
                "; ".join(f"{region} {count}" for region, count in net["regions"].most_common()),
                net["cells"],
            ])


NEEDS = ["none", "sizing", "repeaters", "not measured", "restructured only"]


def summary(nets, key):
    groups = collections.defaultdict(lambda: collections.Counter())
    for net in nets:
        group = groups[key(net)]
        group["nets"] += 1
        group["fanout"] += net["fanout"]
        group["buffers"] += net["repair_buffers"]
        group["restructured"] += net["restructured"]
        group["bound"] += net["bound"]
        group["excess"] += net["excess"]
        group["on " + net["need"]] += net["repair_buffers"]
    return sorted(groups.items(), key=lambda item: (-item[1]["excess"], -item[1]["buffers"], item[0]))


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))] if ordered else float("nan")


def write_report(path, nets, facts, buffers, layer_rc, cell_limit, sdc_limits):
    lines = []
    say = lines.append
    totals = summary(nets, lambda net: "all")[0][1]
    say(f"Setup repair of pfe_top by net, {facts.get('stage', '?')} database "
        f"({facts.get('database', '?')}; parasitics with repair: {facts.get('extracted') or 'none read'})")
    say(f"setup-repair cells {totals['buffers'] + totals['restructured']} on {len(nets)} nets: "
        f"{totals['buffers']} buffers and clones, {totals['restructured']} restructured")
    say(f"buffers: bound {totals['bound']}, excess {totals['excess']} (net by net, repair buffers above the bound)")
    say(f"buffers on nets that need none {totals['on none']}, that driver sizing serves {totals['on sizing']}, "
        f"that need repeaters {totals['on repeaters']}, not measured {totals['on not measured']}")
    say("")
    say("Method")
    say("Each setup-repair cell is put on the synthesized net that it serves: a buffer on the net of the first")
    say("driver upstream that is no repair buffer (repair, slew, hold and port buffers are passed through), a")
    say("restructured cell on the net that its cone drives, a clone on the net of the gate it copies.")
    say("The timer (SS, functional constraints, propagated clocks) is read at each net's driver on placement")
    say("estimates, with only that net's setup-repair buffers removed and the rest of the layout as built")
    say("(undone after each net): slack and the worst slew at its sinks, first with the driver as it is,")
    say("then with the driver at the best LVT size of its cell (tiles, SRAMs and ports keep theirs).")
    say("  need none:      slack >= 0 and slew within the limit without repair      -> bound 0")
    say("  need sizing:    the same once the driver is sized                        -> bound 0")
    say("  need repeaters: neither                                                  -> bound max(1, model)")
    say("Restructured cells stay in every timing (no command takes them back), so they are counted apart and no")
    say("bound is judged for them.")
    say(f"Slew limit: each sink pin's Liberty max_transition (standard cells {cell_limit:.0f} ps, SRAM and tile pins by pin);")
    say("the constraints set " + ("none" if not sdc_limits else ", ".join(f"{key} {value}" for key, value in sdc_limits.items()))
        + "; no library or constraint sets a fanout limit, so no net needs buffers for fanout.")
    say("")
    say("Model (for nets that need repeaters, and for those the timer cannot judge):")
    say("  bound = min over LVT buffers b of max(k_slack, k_slew, k_load), on the net's own wire:")
    say("  r, c = set_layer_rc per layer, weighted by the net's routed length on each layer;")
    say("  trunk = longest driver-to-sink Manhattan distance L; driver at its best LVT size (drive resistance R_d,")
    say("  output slew R_d*C, delay R_d*C/2.3); k repeaters b evenly along L, or the first beside the driver;")
    say("  segment l drives C = c*l + C_next: delay = d_b(s_in, C) + r*l*(c*l/2 + C_next),")
    say("  slew at its end = sqrt(t_b(s_in, C)^2 + (ln 9 * r*l*(c*l/2 + C_next))^2), d_b and t_b from b's tables;")
    say("  k_slack = fewest k whose delay gain over k = 0 covers -(slack with the sized driver), the far end loaded")
    say("            by the sinks and the rest of the tree, c*(T - L); the delay-optimal k where none covers it;")
    say("  k_slew  = fewest k that keep each segment within the slew limit (far end: the farthest sink's pin) and")
    say("            within b's max_capacitance;")
    say("  k_load  = ceil((c*T + sum of sink pins - C_max(driver)) / C_max(b)), C_max the largest load within the")
    say("            slew limit (and max_capacitance); T = routed length of the repaired tree.")
    say("Excess of a net = max(0, its setup-repair buffers - bound).")
    say("")
    say("LVT buffers (SS Liberty, worse of rise and fall; delay slope from 23 to 92 fF at 40 ps input slew):")
    for buffer in buffers:
        say(f"  {buffer.name:22s} C_in {buffer.input_capacitance:6.3f} fF  R {buffer.resistance:6.3f} kohm  "
            f"max_capacitance {buffer.max_capacitance:7.2f} fF  C_max at {cell_limit:.0f} ps {buffer.load_for_slew(cell_limit):7.2f} fF")
    say("Layers (set_layer_rc): " + ", ".join(f"{layer} {values[0] * 1000:.1f} ohm/um {values[1]:.3f} fF/um"
                                               for layer, values in sorted(layer_rc.items())))
    gaps = [net["slack_estimated"] - net["slack_extracted"] for net in nets
            if net["slack_estimated"] is not None and net["slack_extracted"] is not None]
    if gaps:
        say(f"Placement estimate against extraction, slack at the {len(gaps)} drivers with repair: median "
            f"{quantile(gaps, 0.5):+.1f} ps, 10% {quantile(gaps, 0.1):+.1f} ps, 90% {quantile(gaps, 0.9):+.1f} ps")
    say("")

    negative = [net for net in nets if net["slack"] is not None and net["slack"] < 0]
    say(f"nets with negative slack once their own repair is removed: {len(negative)}; "
        f"after sizing: {sum(1 for net in nets if net['slack_sized'] is not None and net['slack_sized'] < 0)}; "
        f"over the slew limit: {sum(1 for net in nets if net['slew_before'] is not None and net['slew_before'] > net['limit'])}, "
        f"after sizing: {sum(1 for net in nets if net['slew_sized'] is not None and net['slew_sized'] > net['limit'])}")
    say("")

    header = (f"  {'class':46s} {'nets':>5s} {'fanout':>6s} {'buffers':>7s} {'restr':>5s} {'bound':>5s} {'excess':>6s}"
              f" {'on none':>7s} {'sizing':>6s} {'repeat':>6s}")

    def line(name, group):
        return (f"  {name[:46]:46s} {group['nets']:5d} {group['fanout']:6d} {group['buffers']:7d} {group['restructured']:5d}"
                f" {group['bound']:5d} {group['excess']:6d} {group['on none']:7d} {group['on sizing']:6d} {group['on repeaters']:6d}")

    def table(title, key, limit=None):
        say(title)
        say(header)
        rows = summary(nets, key)
        shown = rows if limit is None else rows[:limit]
        for name, group in shown:
            say(line(name, group))
        if limit is not None and len(rows) > limit:
            rest = collections.Counter()
            for _, group in rows[limit:]:
                rest.update(group)
            say(line(f"({len(rows) - limit} more classes)", rest))
        say(line("total", totals))
        say("")

    def coarse(region):
        return re.sub(r"^u_tile_[0-3]$", "upper tiles", re.sub(r"^u_tile_[4-7]$", "lower tiles", region))

    table("by source region -> region of the farthest sink", lambda net: net["path"], 30)
    table("by the same classes with the tiles of a row together",
          lambda net: f"{coarse(net['driver_region'])} -> {coarse(net['far_region'])}", 20)
    table("by longest driver-to-sink distance", lambda net: net["band"])
    table("by the two layers that carry most of the net's wire", lambda net: net["pair"])
    table("by what the timer measured without the net's repair", lambda net: net["need"])
    table("by driver", lambda net: "port" if net["driver_master"] == "port" else
          ("restructured cell" if net["driver"].startswith("remap") else
           ("flop" if re.match(r"(SDF|DFF)", net["driver_master"]) else
            ("tile or SRAM pin" if net["driver_master"].startswith(("pfe_tile", "fakeram")) else "gate"))))

    say("nets with the largest excess")
    say(f"  {'net':12s} {'driver':36s} {'fanout':>6s} {'L um':>5s} {'T um':>6s} {'slack':>6s} {'sized':>6s} {'slew':>5s}"
        f" {'buf':>4s} {'bound':>5s} {'excess':>6s}  class")
    for net in sorted(nets, key=lambda item: -item["excess"])[:25]:
        def show(value):
            return "none" if value is None else f"{value:.0f}"
        say(f"  {net['net'][:12]:12s} {net['driver'][:36]:36s} {net['fanout']:6d} {net['longest']:5.0f} {net['routed']:6.0f} "
            f"{show(net['slack']):>6s} {show(net['slack_sized']):>6s} {show(net['slew_before']):>5s} {net['repair_buffers']:4d} "
            f"{net['bound']:5d} {net['excess']:6d}  {net['path']}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))


if __name__ == "__main__":
    main()

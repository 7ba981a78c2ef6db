"""Flop and clock-gate models of the kit, written from its Liberty for the flush test.

usage: python3 sequential_models.py OUT LIBERTY...
"""

# The kit's Verilog builds its flops from sequential UDPs, which the simulator runs with
# blocking updates, so one clock edge can pass a bit through several flops of a chain.
# These models take the next state and output function from each ff group and update
# with nonblocking assignments. Cells with a clear, a preset or a falling edge are left
# out, so a netlist that uses one fails to build.
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells(text):
    """Each cell's name and body, by brace depth."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1), text[match.end():position - 1]


def pins(body):
    """Pin name, direction, function and attributes, at the cell's top level."""
    result = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        depth = 1
        position = match.end()
        while depth:
            next_open = body.find("{", position)
            next_close = body.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        text = body[match.end():position - 1]
        top_level = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", text))
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", top_level))
        result[match.group(1)] = attributes
    return result


def expression(liberty):
    verilog = liberty.replace("*", " & ").replace("+", " | ")
    verilog = re.sub(r"(\w+)'", r"!\1", verilog)
    return re.sub(r"\s+", " ", verilog).strip()


def flop_model(name, body, cell_pins):
    ff = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^{}]*)\}", body)
    attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", ff.group(3)))
    if set(attributes) - {"clocked_on", "next_state", "power_down_function"}:
        return None
    if not re.fullmatch(r"\w+", attributes["clocked_on"]):
        return None
    state, state_inverted = ff.group(1), ff.group(2)
    inputs = [pin for pin, values in cell_pins.items() if values.get("direction") == "input"]
    outputs = [pin for pin, values in cell_pins.items() if values.get("direction") == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    lines += ["  output %s;" % pin for pin in outputs]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  reg %s;" % state, "  wire %s = !%s;" % (state_inverted, state)]
    lines += ["  always @(posedge %s) %s <= %s;" % (attributes["clocked_on"], state, expression(attributes["next_state"]))]
    for pin in outputs:
        lines.append("  assign %s = %s;" % (pin, expression(cell_pins[pin]["function"])))
    lines.append("endmodule")
    return "\n".join(lines)


def clock_gate_model(name, cell_pins):
    role = {}
    for pin, values in cell_pins.items():
        for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if values.get(key) == "true":
                role[key] = pin
    clock = role["clock_gate_clock_pin"]
    enable = role["clock_gate_enable_pin"]
    test = role["clock_gate_test_pin"]
    out = role["clock_gate_out_pin"]
    return "\n".join([
        "module %s (%s, %s, %s, %s);" % (name, out, enable, test, clock),
        "  output %s;" % out,
        "  input %s, %s, %s;" % (enable, test, clock),
        "  reg enable_latched;",
        "  always_latch if (!%s) enable_latched = %s | %s;" % (clock, enable, test),
        "  assign %s = %s & enable_latched;" % (out, clock),
        "endmodule",
    ])


def main():
    out = sys.argv[1]
    models = []
    names = []
    for path in sys.argv[2:]:
        for name, body in cells(read(path)):
            cell_pins = pins(body)
            gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if gating:
                if gating.group(1) != "latch_posedge_precontrol":
                    continue
                model = clock_gate_model(name, cell_pins)
            elif re.search(r"\bff\s*\(", body):
                model = flop_model(name, body, cell_pins)
            else:
                continue
            if model is not None:
                models.append(model)
                names.append(name)
    if not models:
        sys.exit("sequential_models: no flop or clock gate in " + " ".join(sys.argv[2:]))
    with open(out, "w") as handle:
        handle.write("// Generated by tests/scan_top/sequential_models.py from the kit's Liberty\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(models) + "\n")
    with open(out + ".cells", "w") as handle:
        handle.write("\n".join(names) + "\n")
    print("sequential models: %d cells" % len(models))


if __name__ == "__main__":
    main()

"""Agreement of the hand-off views: ports, timing arcs and the order of the corners."""

import argparse
import re
import sys

DELAY_TYPES = ("rising_edge", "min_clock_tree_path", "max_clock_tree_path", "minimum_period")

# Clock-to-output and insertion delays are compared at the SDC's output load and a sharp clock edge.
REFERENCE_POINT = {
    "input_net_transition": 20.0,
    "related_pin_transition": 20.0,
    "constrained_pin_transition": 20.0,
    "total_output_net_capacitance": 10.0,
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# Liberty groups as (kind, arguments, attributes, children)
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def parse_liberty(path):
    with open(path) as source:
        items = tokens(source.read())
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(items):
            token = items[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if items[position] == ":":
                value = []
                position += 1
                while items[position] != ";":
                    value.append(items[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif items[position] == "(":
                position += 1
                values = []
                while items[position] != ")":
                    if items[position] != ",":
                        values.append(items[position].strip('"'))
                    position += 1
                position += 1
                if items[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    if items[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).append(values)
            else:
                raise ValueError(f"{path}: unexpected '{items[position]}' after '{name}'")
        raise ValueError(f"{path}: group {kind} is not closed")

    if items[:2] != ["library", "("]:
        raise ValueError(f"{path}: no library group")
    position = 2
    name = items[position].strip('"')
    position += 3
    return group("library", [name])


def numbers(entries):
    text = ",".join(value for values in entries for value in values)
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def table_value(table, templates):
    kind, arguments, attributes, _ = table
    if len(attributes.get("values", [])) != 1:
        raise ValueError(f"{kind} table without one list of values")
    rows = [numbers([[row]]) for row in attributes["values"][0]]
    if arguments[0] == "scalar":
        return rows[0][0]
    template = templates[arguments[0]]
    variables = [template.get(f"variable_{k}") for k in (1, 2) if f"variable_{k}" in template]
    indices = []
    for k in range(len(variables)):
        key = f"index_{k + 1}"
        indices.append(numbers(attributes[key]) if key in attributes else numbers(template[key]))
    for variable in variables:
        if variable not in REFERENCE_POINT:
            raise ValueError(f"table variable {variable} has no reference point")
    if len(variables) == 1:
        return interpolate(indices[0], rows[0], REFERENCE_POINT[variables[0]])
    column = [interpolate(indices[1], row, REFERENCE_POINT[variables[1]]) for row in rows]
    return interpolate(indices[0], column, REFERENCE_POINT[variables[0]])


def interpolate(index, values, point):
    if len(index) != len(values):
        raise ValueError("table size does not match its index")
    if len(index) == 1:
        return values[0]
    k = 0
    while k < len(index) - 2 and point > index[k + 1]:
        k += 1
    share = (point - index[k]) / (index[k + 1] - index[k])
    return values[k] + share * (values[k + 1] - values[k])


def read_model(path, top):
    library = parse_liberty(path)
    _, _, attributes, children = library
    if attributes.get("time_unit") != "1ps":
        raise ValueError(f"{path}: time unit is {attributes.get('time_unit')}, not 1ps")
    if attributes.get("capacitive_load_unit") != [["1", "fF"]]:
        raise ValueError(f"{path}: capacitance unit is not 1fF")
    templates = {}
    for kind, arguments, template, _ in children:
        if kind == "lu_table_template":
            templates[arguments[0]] = template
    cells = [child for child in children if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != [top]:
        raise ValueError(f"{path}: expected the one cell {top}, found {[cell[1] for cell in cells]}")
    pin_groups = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pin_groups.append((child, {}))
        elif child[0] == "bus":
            pin_groups.extend((pin, child[2]) for pin in child[3] if pin[0] == "pin")
    pins = {}
    for (kind, arguments, pin_attributes, pin_children), bus_attributes in pin_groups:
        pin_attributes = {**bus_attributes, **pin_attributes}
        arcs = {}
        for timing in (child for child in pin_children if child[0] == "timing"):
            timing_attributes = timing[2]
            related = timing_attributes.get("related_pin", arguments[0])
            timing_type = timing_attributes.get("timing_type", "combinational")
            side = "early" if "sdf_cond" in timing_attributes else "late"
            delays = [
                table_value(table, templates)
                for table in timing[3]
                if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
            ]
            if not delays:
                raise ValueError(f"{path}: {arguments[0]} {timing_type} from {related} has no table")
            key = (related, timing_type, side)
            arcs[key] = max(delays + [arcs.get(key, float("-inf"))])
        pins[arguments[0]] = {
            "direction": pin_attributes.get("direction"),
            "clock": pin_attributes.get("clock") == "true",
            "arcs": arcs,
        }
    return pins


# Ports of the netlist's top module, buses expanded
def read_netlist_ports(path, top):
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    with open(path) as source:
        for line in source:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|[A-Za-z]\w*\s+[\\\w])", line) and ports:
                break
    if not ports:
        raise ValueError(f"{path}: no ports of module {top}")
    return ports


# Pins and obstructions of the abstract
def read_lef(path, top):
    pins = {}
    obstructions = set()
    with open(path) as source:
        text = source.read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin_body = match.groups()
        use = re.search(r"USE (\w+)", pin_body)
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1).lower() if direction else None,
            "layers": set(re.findall(r"LAYER (\w+)", pin_body)),
        }
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        obstructions = set(re.findall(r"LAYER (\w+)", obs.group(1)))
    return pins, obstructions


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"layer range {text} is not like M1-M7")
    return {f"M{k}" for k in range(int(match.group(1)), int(match.group(2)) + 1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--untimed", nargs="*", default=[], help="constant ports, NAME or NAME[FROM:TO]")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--blocked-layers", type=layer_range, required=True)
    parser.add_argument("models", nargs="+", help="CORNER=FILE, slowest first")
    options = parser.parse_args()

    corners = []
    for item in options.models:
        corner, separator, path = item.partition("=")
        if not separator:
            parser.error(f"model {item} is not CORNER=FILE")
        corners.append((corner, path))
    if len(corners) < 2:
        parser.error("at least two corners are needed to check their order")

    try:
        ports = read_netlist_ports(options.netlist, options.top)
        lef_pins, obstructions = read_lef(options.lef, options.top)
        models = {corner: read_model(path, options.top) for corner, path in corners}
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot read the views: {error}")
        print("HANDOFF FAIL")
        return 1

    untimed = set()
    for item in options.untimed:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        if match:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            untimed.update(f"{match.group(1)}[{bit}]" for bit in range(low, high + 1))
        else:
            untimed.add(item)
    if untimed - set(ports):
        fail(f"untimed ports that the netlist lacks: {sorted(untimed - set(ports))[:10]}")

    # Ports against pins
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if set(signal_pins) != set(ports):
        fail(f"LEF pins and netlist ports differ: {sorted(set(signal_pins) ^ set(ports))[:10]}")
    for name, direction in ports.items():
        if name in signal_pins and signal_pins[name]["direction"] != direction:
            fail(f"LEF pin {name} is {signal_pins[name]['direction']}, the netlist's port {direction}")

    # Supply pins and obstructions
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in lef_pins.items() if pin["use"] == use]
        if len(supplies) != 1:
            fail(f"LEF has {len(supplies)} {use.lower()} pins")
        for name in supplies:
            if lef_pins[name]["layers"] != {options.supply_layer}:
                fail(f"supply pin {name} is on {sorted(lef_pins[name]['layers'])}, not {options.supply_layer}")
    missing = options.blocked_layers - obstructions
    if missing:
        fail(f"LEF has no obstruction on {sorted(missing)}")

    # Pins and arcs of each model
    for corner, path in corners:
        pins = models[corner]
        if set(pins) != set(ports):
            fail(f"{corner}: model pins and netlist ports differ: {sorted(set(pins) ^ set(ports))[:10]}")
        for name, direction in ports.items():
            if name in pins and pins[name]["direction"] != direction:
                fail(f"{corner}: model pin {name} is {pins[name]['direction']}, the netlist's port {direction}")
        for clock in options.clocks:
            if not pins.get(clock, {}).get("clock"):
                fail(f"{corner}: {clock} is not a clock pin")
            found = {arc[1] for pin in pins.values() for arc in pin["arcs"] if arc[0] == clock}
            for timing_type in ("setup_rising", "hold_rising", "rising_edge"):
                if timing_type not in found:
                    fail(f"{corner}: no {timing_type} arc from {clock}")
            for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                if (clock, timing_type, "late") not in pins.get(clock, {}).get("arcs", {}):
                    fail(f"{corner}: no {timing_type} on {clock}")
        for name, pin in pins.items():
            types = {arc[1] for arc in pin["arcs"]}
            if name in untimed:
                continue
            if pin["direction"] == "output" and "rising_edge" not in types:
                fail(f"{corner}: output {name} has no clock-to-output arc")
            if pin["direction"] == "input" and name not in options.clocks and "setup_rising" not in types:
                fail(f"{corner}: input {name} has no setup arc")

    # Each corner faster than the one before
    for (slow, _), (fast, _) in zip(corners, corners[1:]):
        compared = 0
        ratios = []
        for name in sorted(ports):
            slow_arcs = models[slow].get(name, {}).get("arcs", {})
            fast_arcs = models[fast].get(name, {}).get("arcs", {})
            keys = {key for key in set(slow_arcs) | set(fast_arcs) if key[1] in DELAY_TYPES}
            for key in sorted(keys):
                if key not in slow_arcs or key not in fast_arcs:
                    fail(f"{name} {key[1]} from {key[0]} ({key[2]}) only at one of {slow} and {fast}")
                    continue
                compared += 1
                ratios.append(fast_arcs[key] / slow_arcs[key])
                if not fast_arcs[key] < slow_arcs[key]:
                    fail(f"{name} {key[1]} from {key[0]} ({key[2]}): {fast} {fast_arcs[key]:.1f} ps "
                         f"is not below {slow} {slow_arcs[key]:.1f} ps")
        if compared == 0:
            fail(f"no delay arcs to compare between {slow} and {fast}")
        else:
            print(f"{fast} against {slow}: {compared} delay arcs, ratio {min(ratios):.2f} to {max(ratios):.2f}")

    # Summary by corner
    print(f"{'corner':8} {'clock':9} {'insertion ps':>14} {'min period ps':>14} {'clock-to-output ps':>19}")
    for corner, _ in corners:
        pins = models[corner]
        for clock in options.clocks:
            arcs = pins.get(clock, {}).get("arcs", {})
            early = arcs.get((clock, "min_clock_tree_path", "late"), float("nan"))
            late = arcs.get((clock, "max_clock_tree_path", "late"), float("nan"))
            period = arcs.get((clock, "minimum_period", "late"), float("nan"))
            outputs = [pin["arcs"][key] for pin in pins.values() for key in pin["arcs"]
                       if key[0] == clock and key[1] == "rising_edge"]
            spread = f"{min(outputs):.0f} to {max(outputs):.0f}" if outputs else "none"
            print(f"{corner:8} {clock:9} {early:6.0f} to {late:4.0f} {period:14.1f} {spread:>19}")

    print("HANDOFF PASS" if not failures else f"HANDOFF FAIL ({len(failures)} faults)")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())

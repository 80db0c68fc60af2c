"""Edit plan of functional ECO 1 for a routed DEF: finds the nets that carry the new logic's inputs by query,
and writes the layout commands that add the logic netlist, the new scan flip-flops and their chain links."""
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

import def_reader

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF of the base grade")
parser.add_argument("--logic", required=True, help="synthesized netlist of the ECO logic")
parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for the functions of cells")
parser.add_argument("--scan-report", required=True, help="chain report of the base grade")
parser.add_argument("--flop", required=True, help="master of the new scan flip-flops")
parser.add_argument("--tcl", required=True, help="layout commands written here")
parser.add_argument("--record", required=True, help="JSON record of the plan")
parser.add_argument("--scan-report-out", required=True, help="chain report with the new flip-flops")
arguments = parser.parse_args()

PREFIX = "eco1_"
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def fail(message):
    print(f"eco plan FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Layout
try:
    units, _, _ = def_reader.header(arguments.def_file)
    place = {}
    master_of = {}
    for name, master, x, y, _ in def_reader.components(arguments.def_file):
        place[name] = (x, y)
        master_of[name] = master
    pins_of = defaultdict(dict)
    driver = {}
    loads = defaultdict(list)
    port_of = {}
    for net, connections, _ in def_reader.nets(arguments.def_file):
        for component, pin in connections:
            if component == "PIN":
                port_of[net] = pin
                continue
            pins_of[component][pin] = net
            if pin in OUTPUT_PINS:
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))
except (OSError, def_reader.ParseError, ValueError, IndexError) as error:
    fail(error)

by_plain = {plain(name): name for name in master_of}


def instance(pattern):
    """The one component whose unescaped name matches the pattern."""
    found = [name for key, name in by_plain.items() if re.fullmatch(pattern, key)]
    if len(found) != 1:
        fail(f"{len(found)} components match {pattern}")
    return found[0]


def flop_pin(pattern, pin):
    name = instance(pattern)
    if pin not in pins_of[name]:
        fail(f"{name} has no net on {pin}")
    return pins_of[name][pin]


# Cell functions
functions = {}
for path in arguments.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        cell = None
        pin = None
        for line in source:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if found and cell and pin:
                functions[(cell, pin)] = found.group(1)

MASK = (1 << 64) - 1


def evaluate(net, values, depth, memo):
    """Value of a net over 64 patterns, from the flip-flop outputs and other leaves in values."""
    if net in memo:
        return memo[net]
    if net in values:
        return values[net]
    component, pin = driver.get(net, (None, None))
    function = functions.get((master_of.get(component), pin)) if component else None
    if function is None or depth == 0 or master_of[component].startswith(("SDF", "DFF", "ICG", "DHL", "DLL")):
        values[net] = random.getrandbits(64)
        return values[net]
    inputs = {p: n for p, n in pins_of[component].items() if p not in OUTPUT_PINS}
    expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda m: f"v[{m.group(1)!r}]", function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    v = {p: evaluate(n, values, depth - 1, memo) for p, n in inputs.items()}
    result = eval(expression, {"v": v}) & MASK
    memo[net] = result
    return result


def cone_nets(net, depth):
    """Nets in the fan-in of a net, nearest first."""
    order, frontier, seen = [], [net], {net}
    for _ in range(depth):
        following = []
        for current in frontier:
            component, pin = driver.get(current, (None, None))
            if component is None or master_of[component].startswith(("SDF", "DFF")):
                continue
            for p, n in pins_of[component].items():
                if p not in OUTPUT_PINS and n not in seen:
                    seen.add(n)
                    order.append(n)
                    following.append(n)
        frontier = following
    return order


# Keep net, by function: keep = decide_valid & ~previous_overlap & ~|stored_overlap, so with the
# flip-flops' inverted outputs it is the AND of their QN nets, decide_valid's inverted.
previous = instance(r"u_suppress\.previous_overlap\$.*")
previous_d = pins_of[previous]["D"]
literals = {flop_pin(r"u_suppress\.decide_valid\$.*", "QN"): 0, pins_of[previous]["QN"]: 1}
for bit in range(16):
    literals[flop_pin(rf"u_suppress\.stored_overlap\[{bit}\]\$.*", "QN")] = 1
random.seed(1)
patterns = [dict(literals)]
for net in literals:
    flipped = dict(patterns[0])
    flipped[net] ^= 1
    patterns.append(flipped)
while len(patterns) < 64:
    patterns.append({net: random.getrandbits(1) for net in literals})
values = {net: sum(p[net] << i for i, p in enumerate(patterns)) for net in literals}
keep_value = MASK
for net, level in literals.items():
    keep_value &= values[net] if level else ~values[net] & MASK
keep_n = None
base_values = dict(values)
for net in cone_nets(previous_d, 6):
    trial = dict(base_values)
    if evaluate(net, trial, 6, {}) == ~keep_value & MASK:
        keep_n = net
        break
if keep_n is None:
    fail("no net in the fan-in of the previous-overlap bit carries the inverted keep")

# Inputs of the ECO logic
suppress_reset = flop_pin(r"u_core_reset\.rst\$.*", "QN")
ports = {
    "keep_n": keep_n,
    "keep_room": flop_pin(r"u_suppress\.event_keep\$.*", "D"),
    "previous_overlap_d": previous_d,
    "row_active_n": flop_pin(r"u_suppress\.row_active\$.*", "QN"),
    "list_ready_n": flop_pin(r"u_sorter\.list_ready\$.*", "QN"),
    "suppress_rst_n": suppress_reset,
    "regs_rst_n": suppress_reset,
    "reg_access_n": flop_pin(r"u_reg_bridge\.reg_access\$.*", "QN"),
    "reg_write_n": flop_pin(r"u_reg_bridge\.reg_write\$.*", "QN"),
    "step_apply_n": flop_pin(r"u_regs\.step_apply\$.*", "QN"),
    "busy_n": flop_pin(r"u_regs\.busy\$.*", "QN"),
}
for bit in range(16):
    ports[f"reg_addr_n[{bit}]"] = flop_pin(rf"u_reg_bridge\.reg_addr\[{bit}\]\$.*", "QN")
for bit in range(6):
    ports[f"reg_wdata_n[{bit}]"] = flop_pin(rf"u_reg_bridge\.reg_wdata\[{bit}\]\$.*", "QN")
for bit in range(2):
    ports[f"status_n[{bit}]"] = flop_pin(rf"u_regs\.status\[{bit}\]\$.*", "QN")
    ports[f"status_d[{bit}]"] = flop_pin(rf"u_regs\.status\[{bit}\]\$.*", "D")
for bit in range(6):
    ports[f"reg_rdata_d[{bit}]"] = flop_pin(rf"u_regs\.reg_rdata\[{bit}\]\$.*", "D")

# New flip-flops, named as synthesis names them from the patched RTL
new_flops = []
for bit in range(6):
    new_flops.append(("suppress", f"u_suppress.row_keeps\\[{bit}\\]$_DFFE_PP_", f"row_keeps_n[{bit}]", f"row_keeps_next[{bit}]"))
new_flops.append(("suppress", "u_suppress.limit_reached$_DFFE_PP_", "limit_reached_n", "limit_reached_next"))
for bit in range(6):
    new_flops.append(("regs", f"u_regs.row_limit\\[{bit}\\]$_DFFE_PP_", f"row_limit_n[{bit}]", f"row_limit_next[{bit}]"))
new_flops.append(("regs", "u_regs.select_row_limit$_DFFE_PP_", "select_row_limit_n", "select_row_limit_next"))
for _, name, _, _ in new_flops:
    if name in master_of:
        fail(f"{name} exists already")

# Changed flip-flops: their D pins move to the ECO logic's outputs
changed = {previous: "previous_overlap_next"}
for bit in range(2):
    changed[instance(rf"u_regs\.status\[{bit}\]\$.*")] = f"status_next[{bit}]"
for bit in range(6):
    changed[instance(rf"u_regs\.reg_rdata\[{bit}\]\$.*")] = f"reg_rdata_next[{bit}]"

# Logic netlist
try:
    text = open(arguments.logic).read()
except OSError as error:
    fail(error)
cells = []
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
    if master in ("module", "input", "output", "wire"):
        continue
    connections = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", body))
    cells.append((master, name.lstrip("\\"), {p: n.strip() for p, n in connections.items()}))
assigns = re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, re.M)
if not cells:
    fail("the logic netlist has no cells")
if assigns:
    fail(f"the logic netlist has assignments, which the edit cannot place: {assigns[:3]}")
if any(master not in {m for (m, _) in functions} for master, _, _ in cells):
    fail("the logic netlist uses a cell without a function in the libraries")

# Flip-flop neighbours: clock leaf, scan enable and chain position come from the nearest flip-flop of
# the same unit on the same branch of the tree.
def clock_root(net):
    while True:
        component, _ = driver.get(net, (None, None))
        if component is None or not master_of[component].startswith(("BUF", "CLKBUF")) and "clkbuf" not in component:
            return component or net
        net = pins_of[component]["A"]


suppress_root = clock_root(flop_pin(r"u_suppress\.row_active\$.*", "CLK"))
regs_root = clock_root(flop_pin(r"u_regs\.status\[0\]\$.*", "CLK"))
neighbours = {"suppress": [], "regs": []}
for name, master in master_of.items():
    if not master.startswith("SDF") or "CLK" not in pins_of[name]:
        continue
    key = plain(name)
    root = clock_root(pins_of[name]["CLK"])
    if key.startswith("u_suppress.") and root == suppress_root:
        neighbours["suppress"].append(name)
    elif key.startswith("u_regs.") and root == regs_root:
        neighbours["regs"].append(name)
for unit, names in neighbours.items():
    if not names:
        fail(f"no flip-flop of {unit} on its branch of the tree")

anchor = {"suppress": place[previous], "regs": place[instance(r"u_regs\.status\[0\]\$.*")]}


def nearest(unit, taken):
    x, y = anchor[unit]
    ranked = sorted((abs(place[n][0] - x) + abs(place[n][1] - y), n) for n in neighbours[unit] if n not in taken)
    return ranked[0][1]


# Chains: the new flip-flop goes in front of its neighbour
chain_of = {}
try:
    report_lines = open(arguments.scan_report).read().splitlines()
except OSError as error:
    fail(error)
header_line, rows = report_lines[0], report_lines[1:]
if not header_line.split()[:2] == ["chain", "flops"]:
    fail("chain report has no header")

nets_after = {}
commands = ["# Written by scripts/eco_plan.py: functional ECO 1 on " + arguments.def_file, "set block [ord::get_db_block]",
            "set db [ord::get_db]", "set eco_cells {}", "set eco_nets {}"]


def tcl_name(name):
    return "{" + name + "}"


def net_command(net, create):
    if create:
        commands.append(f"lappend eco_nets [odb::dbNet_create $block {tcl_name(net)}]")


def connect(instance_name, pin, net):
    commands.append(f"eco_connect {tcl_name(instance_name)} {pin} {tcl_name(net)}")


# Nets of the logic's outputs and internal nets
port_net = dict(ports)
for _, name, net_port, next_port in new_flops:
    port_net[net_port] = None
outputs = {"previous_overlap_next", "limit_reached_next", "select_row_limit_next"} | \
          {f"row_keeps_next[{b}]" for b in range(6)} | {f"row_limit_next[{b}]" for b in range(6)} | \
          {f"status_next[{b}]" for b in range(2)} | {f"reg_rdata_next[{b}]" for b in range(6)}
for output in sorted(outputs):
    port_net[output] = PREFIX + re.sub(r"\W", "_", output)
    net_command(port_net[output], True)

# New flip-flops and their outputs
taken = set()
record_flops = []
for unit, name, net_port, next_port in new_flops:
    neighbour = nearest(unit, taken)
    taken.add(neighbour)
    output_net = PREFIX + re.sub(r"\W", "_", net_port)
    port_net[net_port] = output_net
    net_command(output_net, True)
    commands.append(f"eco_cell {tcl_name(name)} {arguments.flop} {tcl_name(neighbour)}")
    connect(name, "CLK", pins_of[neighbour]["CLK"])
    connect(name, "SE", pins_of[neighbour]["SE"])
    connect(name, "D", port_net[next_port])
    connect(name, "QN", output_net)
    # Chain link: neighbour's old scan input feeds the new flip-flop, whose output feeds the neighbour
    commands.append(f"eco_insert_scan {tcl_name(name)} {tcl_name(neighbour)}")
    record_flops.append({"flop": name, "unit": unit, "neighbour": neighbour, "clock_net": pins_of[neighbour]["CLK"]})

# Logic cells
internal = {}
for master, name, connections in cells:
    cell_name = PREFIX + re.sub(r"\W", "_", name)
    anchor_cell = None
    for pin, net in connections.items():
        key = net.lstrip("\\").strip()
        if key in port_net and port_net[key] and port_net[key] in driver:
            anchor_cell = driver[port_net[key]][0]
            break
    commands.append(f"eco_cell {tcl_name(cell_name)} {master} {tcl_name(anchor_cell or previous)}")
    for pin, net in connections.items():
        key = net.lstrip("\\").strip()
        if key in ("1'b0", "1'b1") or key.startswith("1'h"):
            fail(f"constant on {name}/{pin}")
        if key in port_net:
            target = port_net[key]
        else:
            if key not in internal:
                internal[key] = PREFIX + "n" + re.sub(r"\W", "_", key)
                net_command(internal[key], True)
            target = internal[key]
        connect(cell_name, pin, target)

# Changed flip-flops
for flop, output in changed.items():
    commands.append(f"eco_disconnect {tcl_name(flop)} D")
    connect(flop, "D", port_net[output])

# Chain report with the new flip-flops: each neighbour's chain, traced back to its scan input port
def chain_index(flop):
    net = pins_of[flop]["SI"]
    for _ in range(100000):
        if net in port_of and port_of[net].startswith("scan_in"):
            return int(re.search(r"\d+", port_of[net]).group())
        component, _ = driver.get(net, (None, None))
        if component is None:
            fail(f"scan path of {flop} ends on {net}")
        master = master_of[component]
        net = pins_of[component]["SI"] if master.startswith("SDF") else pins_of[component].get("A", pins_of[component].get("D"))
        if net is None:
            fail(f"scan path of {flop} passes {component} ({master})")
    fail(f"scan path of {flop} does not end")


added = defaultdict(int)
for entry in record_flops:
    entry["chain"] = chain_index(entry["neighbour"])
    added[entry["chain"]] += 1
report = [header_line]
for line in rows:
    words = line.split()
    if len(words) < 6 or not words[0].isdigit():
        fail(f"unparsed line in the chain report: {line}")
    chain = int(words[0])
    flops, clk = int(words[1]) + added[chain], int(words[2]) + added[chain]
    report.append(f"{chain:<8} {flops:>5}  {clk:>5}  {int(words[3]):>5}  {words[4]:<9} {' '.join(words[5:])}")
with open(arguments.scan_report_out, "w") as out:
    out.write("\n".join(report) + "\n")

with open(arguments.tcl, "w") as out:
    out.write("\n".join(commands) + "\n")
record = {"ports": {k: v for k, v in ports.items()}, "flops": record_flops, "changed": sorted(changed),
          "logic_cells": len(cells), "keep_n": keep_n}
with open(arguments.record, "w") as out:
    json.dump(record, out, indent=1)
print(f"eco plan: {len(cells)} logic cells, {len(new_flops)} flip-flops, {len(changed)} changed flip-flops, keep_n = {keep_n}")

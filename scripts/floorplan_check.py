"""Floorplan of a DEF against the plan: pin edges, macro orientation and halos, routing layers, die and core."""
import argparse
import fnmatch
import sys

import def_reader

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--halo", type=float, required=True, help="um kept free of rows and cells around each macro")
parser.add_argument("--aspect", type=float, required=True, help="die width over height")
parser.add_argument("--die", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                    help="die box in um, which the DEF must give to the database unit")
parser.add_argument("--core", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                    help="core box in um: the rows must lie inside it and reach each of its edges")
parser.add_argument("--top-layer", required=True)
arguments = parser.parse_args()

EDGES = [("feat_*", "west"), ("tmpl_*", "north"), ("det_*", "east"),
         ("ring_*", "south"), ("scan_*", "south"), ("clk", "south"), ("rst_n", "south")]
ORIENTATIONS = {"N", "FN"}
LAYERS = [f"M{i}" for i in range(1, 10)] + ["Pad"]

faults = []
try:
    units, die, rows = def_reader.header(arguments.def_file)
    macros = def_reader.lef_macros(def_reader.platform_lefs())
    placed = def_reader.components(arguments.def_file)
    ports = def_reader.pins(arguments.def_file)
    nets = def_reader.nets(arguments.def_file, with_layers=True)
except (OSError, def_reader.ParseError, ValueError, IndexError) as error:
    print(f"floorplan FAIL: {error}")
    sys.exit(1)
top = LAYERS.index(arguments.top_layer)

# Pins on their edges
for name, net, direction, layers, x, y in ports:
    if net in ("VDD", "VSS"):
        continue
    edge = next((side for pattern, side in EDGES if fnmatch.fnmatchcase(name, pattern)), None)
    if edge is None:
        faults.append(f"pin {name} belongs to no interface")
        continue
    if x is None:
        faults.append(f"pin {name} is not placed")
        continue
    found = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    nearest = min(found, key=found.get)
    if nearest != edge:
        faults.append(f"pin {name} on the {nearest} edge, planned {edge}")
    if any(LAYERS.index(layer) > top for layer in layers):
        faults.append(f"pin {name} on {layers}, above {arguments.top_layer}")

# Macros unturned, with rows and cells clear of their halos
halo = round(arguments.halo * units)
blocks = []
for name, master, x, y, orientation in placed:
    if macros.get(master, {}).get("class") != "BLOCK":
        continue
    if orientation not in ORIENTATIONS:
        faults.append(f"macro {name} in {orientation}, only N (R0) or FN (MY) allowed")
    width, height = (round(v * units) for v in macros[master]["size"])
    blocks.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
if not blocks:
    faults.append("no macros found")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


for name, *box in blocks:
    for row in rows:
        if overlaps(box, row):
            faults.append(f"a row lies within the halo of {name}")
            break
    for cell, master, x, y, _ in placed:
        size = macros.get(master, {}).get("size")
        if size is None or macros[master]["class"] == "BLOCK":
            continue
        if overlaps(box, (x, y, x + round(size[0] * units), y + round(size[1] * units))):
            faults.append(f"cell {cell} lies within the halo of {name}")
            break

# Signal routing
for name, connections, layers in nets:
    high = [layer for layer in layers if layer in LAYERS and LAYERS.index(layer) > top]
    if high:
        faults.append(f"net {name} routed on {sorted(high)}")
    unknown = [layer for layer in layers if layer not in LAYERS and not layer.startswith("VIA") and "_" not in layer]
    if unknown:
        faults.append(f"net {name} on unknown layers {unknown}")

# Die aspect ratio, to within one site in width and one row in height
site_width = def_reader.site_width(arguments.def_file) / units
row_height = min(r[3] - r[1] for r in rows) / units
die_width = (die[2] - die[0]) / units
die_height = (die[3] - die[1]) / units
core_width = (max(r[2] for r in rows) - min(r[0] for r in rows)) / units
core_height = (max(r[3] for r in rows) - min(r[1] for r in rows)) / units
aspect = die_width / die_height
if abs(die_width - arguments.aspect * die_height) > site_width + arguments.aspect * row_height:
    faults.append(f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.4f}, planned {arguments.aspect}"
                  f" within one site ({site_width:.3f} um) and one row ({row_height:.3f} um)")

# Die at the planned coordinates, and rows that fill the core box to each edge
planned_die = tuple(round(v * units) for v in arguments.die)
if tuple(die) != planned_die:
    faults.append(f"die ({', '.join(f'{v / units:.3f}' for v in die)}) um, planned "
                  f"({', '.join(f'{v:.3f}' for v in arguments.die)})")
planned_core = tuple(round(v * units) for v in arguments.core)
row_box = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
if row_box != planned_core:
    faults.append(f"rows span ({', '.join(f'{v / units:.3f}' for v in row_box)}) um, planned core "
                  f"({', '.join(f'{v:.3f}' for v in arguments.core)})")

routed = sum(1 for _, _, layers in nets if layers)
print(f"pins {len(ports)}, macros {len(blocks)}, routed nets {routed}, die {die_width:.3f} x {die_height:.3f} um, "
      f"aspect {aspect:.4f}, core {core_width:.3f} x {core_height:.3f} um")
for fault in faults[:20]:
    print(f"  {fault}")
if faults:
    print(f"floorplan FAIL: {len(faults)} faults")
    sys.exit(1)
print("floorplan PASS")

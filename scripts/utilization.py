"""Utilization as the plan defines it: standard cells without taps or fill, plus macros, over the core."""
import argparse
import sys

import def_reader

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--min", type=float, required=True)
parser.add_argument("--max", type=float, required=True)
arguments = parser.parse_args()

try:
    units, die, rows = def_reader.header(arguments.def_file)
    macros = def_reader.lef_macros(def_reader.platform_lefs())
    cell_area = macro_area = 0.0
    for name, master, *_ in def_reader.components(arguments.def_file):
        if master not in macros or macros[master]["size"] is None:
            raise def_reader.ParseError(f"{name}: master {master} not in the LEF files")
        if def_reader.PHYSICAL_ONLY.match(master):
            continue
        width, height = macros[master]["size"]
        if macros[master]["class"] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
except (OSError, def_reader.ParseError, ValueError, IndexError) as error:
    print(f"utilization FAIL: {error}")
    sys.exit(1)

# The core is the box of the rows, which the taps and macro keep-outs only cut.
core_width = (max(r[2] for r in rows) - min(r[0] for r in rows)) / units
core_height = (max(r[3] for r in rows) - min(r[1] for r in rows)) / units
utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_width:.3f} x {core_height:.3f} um")
verdict = "PASS" if arguments.min <= utilization <= arguments.max else "FAIL"
print(f"utilization {verdict}: {utilization:.2f} % (allowed {arguments.min} to {arguments.max} %)")
sys.exit(0 if verdict == "PASS" else 1)

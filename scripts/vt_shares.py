"""Shares of RVT, LVT and SLVT cells in a DEF, by the ASAP7 suffix _R, _L or _SL."""
import argparse
import re
import sys

import def_reader

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--max-slvt", type=float, required=True, help="percent")
parser.add_argument("--min-rvt", type=float, required=True, help="percent")
arguments = parser.parse_args()

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
counts = {"R": 0, "L": 0, "SL": 0}
try:
    for name, master, *_ in def_reader.components(arguments.def_file):
        if def_reader.PHYSICAL_ONLY.match(master) or master.startswith("fakeram"):
            continue
        match = FLAVOUR.search(master)
        if not match:
            raise def_reader.ParseError(f"{name}: master {master} has no threshold suffix")
        counts[match.group(1)] += 1
except (OSError, def_reader.ParseError, ValueError, IndexError) as error:
    print(f"vt shares FAIL: {error}")
    sys.exit(1)

total = sum(counts.values())
if total == 0:
    print("vt shares FAIL: no cells")
    sys.exit(1)
shares = {flavour: 100.0 * count / total for flavour, count in counts.items()}
print(f"cells {total}: RVT {counts['R']} ({shares['R']:.1f} %), LVT {counts['L']} ({shares['L']:.1f} %), "
      f"SLVT {counts['SL']} ({shares['SL']:.1f} %)")
verdict = "PASS" if shares["SL"] <= arguments.max_slvt and shares["R"] >= arguments.min_rvt else "FAIL"
print(f"vt shares {verdict}: SLVT {shares['SL']:.1f} % (at most {arguments.max_slvt}), "
      f"RVT {shares['R']:.1f} % (at least {arguments.min_rvt})")
sys.exit(0 if verdict == "PASS" else 1)

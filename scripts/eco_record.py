"""Record of an ECO level by class: cells added, removed and resized, nets routed again, flip-flops added per
chain, and the keep loop's setup slack at SS before and after the edit."""
import argparse
import json
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--eco-dir", required=True)
parser.add_argument("--fill", nargs="+", required=True, help="masters of fill and decap cells")
arguments = parser.parse_args()


def fail(message):
    print(f"eco record FAIL: {message}")
    sys.exit(1)


def read(name):
    try:
        return open(f"{arguments.eco_dir}/{name}").read()
    except OSError as error:
        fail(error)


def cell_class(master):
    if master in arguments.fill:
        return "fill"
    if master.startswith("SDF"):
        return "scan flip-flop"
    if master.startswith("HB") or master.startswith("BUF"):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return "logic gate"


changes = Counter()
plan = json.loads(read("plan.json"))
for line in read("changes.txt").splitlines():
    words = line.split()
    if words[0] in ("added", "removed") and len(words) == 3:
        changes[(words[0], cell_class(words[2]))] += 1
    elif words[0] == "resized" and len(words) == 4 and words[2] in arguments.fill:
        # New fill can take the name of fill that came out elsewhere in its row
        changes[("renamed", "fill")] += 1
    elif words[0] == "resized" and len(words) == 4:
        kind = "threshold voltage" if re.sub(r"_ASAP7_75t_\w+$", "", words[2]) == re.sub(r"_ASAP7_75t_\w+$", "", words[3]) else "size"
        changes[("resized", kind)] += 1
    elif words[0] == "moved" and len(words) == 2:
        changes[("moved", "cell")] += 1
    else:
        fail(f"unparsed line: {line}")

rerouted = re.search(r"^nets rerouted (\d+)$", read("eco_summary.rpt"), re.M)
route = read("eco_route_summary.rpt")
violations = re.search(r"^router violations (\d+)$", route, re.M)
if not rerouted or not violations:
    fail("summary lines missing")


def loop_slack(name):
    found = re.findall(r"^(u_suppress\.\S+)/D \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", read(name), re.M)
    if not found:
        fail(f"no keep loop endpoint in {name}")
    return min((float(slack), pin) for pin, slack in found)


print(f"{'class':<36} {'count':>6}")
for (change, kind), count in sorted(changes.items()):
    print(f"{change + ', ' + kind:<36} {count:>6}")
print(f"{'nets routed again':<36} {int(rerouted.group(1)):>6}")
print(f"{'router violations':<36} {int(violations.group(1)):>6}")
chains = Counter(flop["chain"] for flop in plan["flops"])
print("flip-flops added per chain: " + ", ".join(f"chain {c}: {n}" for c, n in sorted(chains.items())))
for label, name in (("before", "keep_loop.rpt"), ("after", "keep_loop_after.rpt")):
    slack, pin = loop_slack(name)
    print(f"keep loop at SS {label}: {slack:+.2f} ps at {pin}")

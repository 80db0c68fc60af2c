"""Frozen table of an ECO level, from the changes that its routing stage records against the base grade's
final layout: every start cell that is gone, other than fill, and every new register on the clock tree, is
named with its reason."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--changes", required=True, help="changes.txt of the routing stage")
parser.add_argument("--plan", required=True, help="plan.json of the edit")
parser.add_argument("--start", required=True, help="final DEF of the base grade, the frozen start")
parser.add_argument("--fill", nargs="+", required=True, help="masters of fill and decap cells")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"frozen table FAIL: {message}")
    sys.exit(1)


def quoted(name):
    return json.dumps(name.replace("\\", ""))


try:
    lines = open(arguments.changes).read().splitlines()
    plan = json.load(open(arguments.plan))
except (OSError, ValueError) as error:
    fail(error)

removed, resized, moved = [], [], []
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "added" and len(words) == 3:
        continue
    if words[0] == "removed" and len(words) == 3:
        removed.append((words[1], words[2]))
    elif words[0] == "resized" and len(words) == 4:
        resized.append((words[1], words[2], words[3]))
    elif words[0] == "moved" and len(words) == 2:
        moved.append(words[1])
    else:
        fail(f"unparsed line: {line}")
if moved:
    fail(f"{len(moved)} start cells moved, first {moved[0]}: placement is frozen")

# Fill taken out and cells sized in place change neither placement nor the clock tree, so the frozen check
# counts them as no change, and a name under except that matches no change fails it. They stay in the record.
entries = []
for name, master in removed:
    if master not in arguments.fill:
        entries.append((name, f"removed: {master} taken out by the repair"))
for flop in plan["flops"]:
    entries.append((flop["flop"], f"new register of {flop['unit']} on the clock leaf {flop['clock_net']}"))
if not entries:
    fail("no change recorded")

text = [f"# Frozen table of {arguments.level}, written by scripts/eco_frozen.py from the ECO's changes; do not edit.",
        "[frozen]",
        f"start = {json.dumps(arguments.start)}",
        'keep = ["ports", "pins", "outline", "placement", "clock_tree"]',
        "except = ["]
text += [f"  {quoted(name)},  # {reason}" for name, reason in entries]
text += ["]",
         'reason = "functional ECO 1 adds the row limit on the routed layout, and its new registers hang on leaves of '
         'their unit\'s clock branch"',
         ""]
with open(arguments.out, "w") as out:
    out.write("\n".join(text))
print(f"frozen table: {len(entries)} exceptions; the record holds {len(removed)} removed and {len(resized)} resized cells")

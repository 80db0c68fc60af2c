"""Arcs of the Liberty models against flat timing of the routed layout, port by port and corner by corner."""

import argparse
import os
import re
import sys

KINDS = {
    "input": ("setup", "hold"),
    "output": ("output_late", "output_early"),
}
LINE = re.compile(r"^arc (\S+) (\S+) (setup|hold|output_late|output_early) (rise|fall) (missing|-?\d+(?:\.\d+)?)$")


def read_result(path, view, corner, slew):
    """{(port, clock, kind, transition): ps or None} of one session, or a list of faults."""
    faults = []
    if not os.path.isfile(path):
        return None, [f"{path} is missing, see the session's log beside it"]
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source]
    header = f"view {view} corner {corner} slew {slew}"
    if not lines or lines[0] != header:
        faults.append(f"{path}: first line is not '{header}'")
    if not lines or lines[-1] != "end":
        faults.append(f"{path}: no end line")
    arcs = {}
    for line in lines[1:-1]:
        match = LINE.match(line)
        if not match:
            faults.append(f"{path}: unparsed line '{line}'")
            continue
        port, clock, kind, transition, value = match.groups()
        arcs[(port, clock, kind, transition)] = None if value == "missing" else float(value)
    if not arcs:
        faults.append(f"{path}: no arcs")
    return arcs, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the sessions' results, VIEW_CORNER.txt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--slew", required=True, help="input slew of the sessions, in ps, as they print it")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--groups", nargs="+", required=True, help="port name prefixes that must each be covered")
    options = parser.parse_args()

    faults = []
    rows = []
    for corner in options.corners:
        views = {}
        for view in ("model", "flat"):
            path = os.path.join(options.dir, f"{view}_{corner}.txt")
            arcs, found = read_result(path, view, corner, options.slew)
            faults.extend(found)
            views[view] = arcs or {}
        model, flat = views["model"], views["flat"]
        if set(model) != set(flat):
            faults.append(f"{corner}: the views timed different arcs: {sorted(set(model) ^ set(flat))[:6]}")
        for key in sorted(set(model) & set(flat)):
            port, clock, kind, transition = key
            if model[key] is None or flat[key] is None:
                faults.append(f"{corner}: {port} {kind} {transition} has no path in the "
                              f"{'model' if model[key] is None else 'flat'} view")
                continue
            rows.append((corner, port, clock, kind, transition, model[key], flat[key], model[key] - flat[key]))

    # Coverage of interfaces and arc kinds
    for group in options.groups:
        if not any(row[1].startswith(group) for row in rows):
            faults.append(f"no port of {group}* was compared")
    for kinds in KINDS.values():
        for kind in kinds:
            if not any(row[3] == kind for row in rows):
                faults.append(f"no {kind} arc was compared")
    for corner in options.corners:
        if not any(row[0] == corner for row in rows):
            faults.append(f"no arc was compared at the {corner} corner")

    # Every arc
    print(f"{'corner':8} {'port':18} {'clock':9} {'arc':13} {'edge':5} {'model ps':>9} {'flat ps':>9} {'diff ps':>8}")
    for corner, port, clock, kind, transition, model, flat, difference in rows:
        mark = "" if abs(difference) <= options.tolerance else "  over"
        print(f"{corner:8} {port:18} {clock:9} {kind:13} {transition:5} {model:9.2f} {flat:9.2f} {difference:8.2f}{mark}")
        if mark:
            faults.append(f"{corner}: {port} {kind} {transition} differs by {difference:.2f} ps")

    # Largest difference per port and corner
    print()
    print(f"Largest difference, model less flat, in ps (tolerance {options.tolerance:g} ps)")
    ports = sorted({row[1] for row in rows})
    print(f"{'port':18} {'arcs':26} " + " ".join(f"{corner:>8}" for corner in options.corners))
    for port in ports:
        kinds = sorted({row[3] for row in rows if row[1] == port})
        figures = []
        for corner in options.corners:
            differences = [row[7] for row in rows if row[1] == port and row[0] == corner]
            figures.append(f"{max(differences, key=abs):8.2f}" if differences else f"{'none':>8}")
        print(f"{port:18} {', '.join(kinds):26} " + " ".join(figures))

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"LIBERTY PASS ({len(rows)} arcs)" if not faults else f"LIBERTY FAIL ({len(faults)} faults)")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())

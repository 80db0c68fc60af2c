"""Timing summary of a sign-off run's timing tables, for each mode and corner: worst slack, port
paths by interface, the worst register-to-register paths, and the clock insertion delay at the registers."""
import argparse
import pathlib
import sys
from collections import defaultdict

INTERFACES = ["feat_", "tmpl_", "det_", "ring_", "scan_", "rst_n", "ring_rst_n"]


class SummaryError(Exception):
    pass


def interface(pin):
    if "/" in pin:
        return None
    for prefix in INTERFACES:
        if pin.startswith(prefix):
            return prefix.rstrip("_")
    return "other"


def read_table(path):
    worst = {}
    sinks = defaultdict(list)
    ports = defaultdict(dict)
    registers = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "worst":
                worst[fields[1]] = float(fields[2])
            elif kind == "sink":
                if len(fields) < 4:
                    raise SummaryError(f"{path}:{number}: unparsed sink line")
                sinks[fields[1]].append(float(fields[3]))
            elif kind == "slack" and fields[2] in ("setup", "hold"):
                if len(fields) < 7:
                    raise SummaryError(f"{path}:{number}: unparsed slack line")
                slack = float(fields[4])
                # A path between two register pins is register to register, and the worst of those is kept with its ends.
                if "/" in fields[5] and "/" in fields[6]:
                    if fields[2] not in registers or slack < registers[fields[2]][0]:
                        registers[fields[2]] = (slack, fields[6], fields[5])
                for pin in (fields[5], fields[6]):
                    group = interface(pin)
                    if group is None:
                        continue
                    key = (group, fields[2])
                    ports[key] = min(ports.get(key, slack), slack)
    if "max" not in worst or "min" not in worst:
        raise SummaryError(f"{path}: no worst slack lines")
    if not sinks:
        raise SummaryError(f"{path}: no clock sinks")
    return worst, sinks, ports, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing_dir", help="the timing folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()
    root = pathlib.Path(args.timing_dir)
    try:
        tables = {(mode, corner): read_table(root / mode / corner / "sta.tsv")
                  for mode in args.modes for corner in args.corners}
    except (OSError, ValueError, SummaryError) as error:
        print(f"timing summary FAIL: {error}")
        return 1

    print("Worst slack and clock insertion delay, ps")
    print(f"{'mode':<6} {'corner':<6} {'setup':>8} {'hold':>8}  {'clock':<9} {'registers':>9} "
          f"{'insertion':>15} {'skew':>6}")
    for (mode, corner), (worst, sinks, _, _) in tables.items():
        first = True
        for clock in sorted(sinks):
            registers = sinks[clock]
            head = (f"{mode:<6} {corner:<6} {worst['max'] * 1e3:8.1f} {worst['min'] * 1e3:8.1f}" if first
                    else " " * 31)
            first = False
            span = f"{min(registers) * 1e3:.1f} to {max(registers) * 1e3:.1f}"
            skew = f"{(max(registers) - min(registers)) * 1e3:.1f}"
            print(f"{head}  {clock:<9} {len(registers):9d} {span:>15} {skew:>6}")
    print()
    print("Worst slack of port paths by interface, ps (setup / hold)")
    groups = sorted({group for _, _, ports, _ in tables.values() for group, _ in ports})
    print(f"{'mode':<6} {'corner':<6} " + " ".join(f"{group:>15}" for group in groups))
    for (mode, corner), (_, _, ports, _) in tables.items():
        cells = []
        for group in groups:
            setup = ports.get((group, "setup"))
            hold = ports.get((group, "hold"))
            text = f"{setup * 1e3:.1f}" if setup is not None else "-"
            text += " / " + (f"{hold * 1e3:.1f}" if hold is not None else "-")
            cells.append(f"{text:>15}")
        print(f"{mode:<6} {corner:<6} " + " ".join(cells))
    print()
    print("Worst register-to-register paths, ps")
    for (mode, corner), (_, _, _, registers) in tables.items():
        for check in ("setup", "hold"):
            if check not in registers:
                print(f"timing summary FAIL: {mode} {corner} has no register-to-register {check} path")
                return 1
            slack, start, end = registers[check]
            print(f"{mode:<6} {corner:<6} {check:<5} {slack * 1e3:8.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

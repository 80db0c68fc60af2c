#!/usr/bin/env python3
"""Activity windows of the bench runs, and the idle power check of their power report."""

import argparse
import re
import sys
from pathlib import Path

WINDOWS = ("idle", "load")
REPORT_KEYS = ["activity_file", "duration_ns", "nets_file", "nets_matched", "nets_toggling",
               "nets_unknown", "nets_design", "pins_annotated", "pins_unannotated",
               "sequential_mw", "combinational_mw", "clock_mw", "macro_mw", "pad_mw", "total_mw",
               "stdcell_mw"]


class CheckError(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path.read_text(errors="replace")


def figures(text):
    values = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)\s*$", text, re.M):
        if not re.fullmatch(r"-?\d+", value):
            raise CheckError(f"unparsed FIGURE {name} {value}")
        values[name] = int(value)
    return values


def run_exit(text, path):
    codes = re.findall(r"^exit (\d+)$", text, re.M)
    if not codes:
        raise CheckError(f"{path} has no exit status")
    return int(codes[-1])


def bench_window(log, window):
    """Window in ns of a passing RTL run, from its FIGURE lines."""
    text = read_text(log, "RTL run log")
    if run_exit(text, log) != 0:
        raise CheckError(f"RTL run {log} exited with {run_exit(text, log)}")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("exit ")]
    if "BENCH FAIL" in text or not lines or lines[-1].strip() != "BENCH PASS":
        raise CheckError(f"RTL run {log} did not end with BENCH PASS")
    values = figures(text)
    period = re.search(r"clk period ([0-9.]+) ns", text)
    if not period:
        raise CheckError(f"RTL run {log} gives no clk period")
    try:
        start = values[f"{window}_start_ns"]
        end = values[f"{window}_end_ns"]
    except KeyError as missing:
        raise CheckError(f"RTL run {log} printed no FIGURE {missing.args[0]}") from None
    if end <= start:
        raise CheckError(f"empty window {start} to {end} ns in {log}")
    return start, end, float(period.group(1))


def check_gate_run(log, window, start, end):
    text = read_text(log, "gate-level run log")
    if run_exit(text, log) != 0:
        raise CheckError(f"gate-level run {log} exited with {run_exit(text, log)}")
    if re.search(r"BENCH FAIL|ACTIVITY FAIL", text):
        raise CheckError(f"gate-level run {log} reports a failure")
    if f"ACTIVITY END {end} ns" not in text:
        raise CheckError(f"gate-level run {log} ended before the window end at {end} ns")
    # The netlist must reach the window's start on the same cycle as the RTL.
    values = figures(text)
    if values.get(f"{window}_start_ns") != start:
        raise CheckError(f"gate-level run {log} starts the window at "
                         f"{values.get(f'{window}_start_ns')} ns, the RTL at {start} ns")
    if f"{window}_end_ns" in values and values[f"{window}_end_ns"] != end:
        raise CheckError(f"gate-level run {log} ends the window at "
                         f"{values[f'{window}_end_ns']} ns, the RTL at {end} ns")


def check_activity(path, start, end, period_ns):
    text = read_text(path, "activity file")
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        raise CheckError(f"activity file {path} has no TIMESCALE or DURATION")
    unit_ps = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[scale.group(2)]
    length_ps = int(duration.group(1)) * int(scale.group(1)) * unit_ps
    if abs(length_ps - (end - start) * 1000.0) > 1.0:
        raise CheckError(f"activity file {path} covers {length_ps:.0f} ps, "
                         f"the window {(end - start) * 1000} ps")
    # The clock net must toggle twice a cycle over the window.
    clock = re.search(r"^\s*\(clk\s.*\(TC (\d+)\)", text, re.M)
    if not clock:
        raise CheckError(f"activity file {path} has no clk net")
    cycles = int(clock.group(1)) / 2
    expected = (end - start) / period_ns
    if abs(cycles - expected) > 0.005 * expected:
        raise CheckError(f"activity file {path} holds {cycles:.0f} clk cycles, "
                         f"the window {expected:.0f}")
    return cycles


def read_report(path):
    text = read_text(path, "power report")
    report = {}
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "ratio_pct" and len(fields) == 2:
            report["ratio_pct"] = fields[1]
        elif len(fields) == 3 and fields[0] in WINDOWS:
            report.setdefault(fields[0], {})[fields[1]] = fields[2]
        else:
            raise CheckError(f"unparsed line in {path}: {line}")
    numbers = {}
    for window in WINDOWS:
        entries = report.get(window, {})
        for key in REPORT_KEYS:
            if key not in entries:
                raise CheckError(f"power report has no {window} {key}")
        numbers[window] = {}
        for key in REPORT_KEYS[1:]:
            try:
                numbers[window][key] = float(entries[key])
            except ValueError:
                raise CheckError(f"unparsed {window} {key} {entries[key]}") from None
    if "ratio_pct" not in report:
        raise CheckError("power report has no ratio_pct")
    try:
        numbers["ratio_pct"] = float(report["ratio_pct"])
    except ValueError:
        raise CheckError(f"unparsed ratio_pct {report['ratio_pct']}") from None
    return numbers


def check(args):
    windows = {}
    for entry in args.run:
        window, rtl_log, gate_log, activity = entry.split(":")
        start, end, period_ns = bench_window(rtl_log, window)
        check_gate_run(gate_log, window, start, end)
        cycles = check_activity(activity, start, end, period_ns)
        windows[window] = (start, end, cycles)
    if set(windows) != set(WINDOWS):
        raise CheckError("both the idle and the load run are needed")

    numbers = read_report(args.report)
    failures = []
    rows = []
    for window, (start, end, cycles) in windows.items():
        figures_of = numbers[window]
        pins = figures_of["pins_annotated"] + figures_of["pins_unannotated"]
        pins_pct = 100.0 * figures_of["pins_annotated"] / pins if pins else 0.0
        nets_pct = 100.0 * figures_of["nets_matched"] / figures_of["nets_design"] \
            if figures_of["nets_design"] else 0.0
        if figures_of["nets_matched"] != figures_of["nets_file"]:
            failures.append(f"{window}: {figures_of['nets_file'] - figures_of['nets_matched']:.0f} "
                            "nets of the activity file are not in the design")
        if min(pins_pct, nets_pct) < args.min_annotated:
            failures.append(f"{window}: activity on {nets_pct:.1f}% of nets and {pins_pct:.1f}% "
                            f"of pins, below {args.min_annotated}%")
        if figures_of["stdcell_mw"] <= 0.0:
            failures.append(f"{window}: no standard-cell power")
        rows.append((window, start, end, cycles, figures_of, nets_pct, pins_pct))

    load = numbers["load"]["stdcell_mw"]
    ratio = 100.0 * numbers["idle"]["stdcell_mw"] / load if load > 0.0 else float("inf")
    if abs(ratio - numbers["ratio_pct"]) > 0.01:
        failures.append(f"ratio {numbers['ratio_pct']}% in the report, {ratio:.3f}% from its figures")
    if ratio > args.limit:
        failures.append(f"idle is {ratio:.2f}% of full load, above {args.limit}%")

    # Results
    print(f"{'window':<7}{'start ns':>10}{'end ns':>10}{'cycles':>8}{'nets %':>8}{'pins %':>8}"
          f"{'seq mW':>9}{'comb mW':>9}{'clock mW':>10}{'cells mW':>10}{'macro mW':>10}")
    for window, start, end, cycles, values, nets_pct, pins_pct in rows:
        print(f"{window:<7}{start:>10}{end:>10}{cycles:>8.0f}{nets_pct:>8.1f}{pins_pct:>8.1f}"
              f"{values['sequential_mw']:>9.3f}{values['combinational_mw']:>9.3f}"
              f"{values['clock_mw']:>10.3f}{values['stdcell_mw']:>10.3f}{values['macro_mw']:>10.3f}")
    print(f"idle to load {ratio:.2f}% (limit {args.limit}%)")
    for failure in failures:
        print(f"IDLE FAIL: {failure}")
    if failures:
        return 1
    print("IDLE PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window", help="print the start and end in ns of a run's window")
    window.add_argument("log")
    window.add_argument("window", choices=WINDOWS)
    judge = commands.add_parser("check", help="judge the runs and the power report")
    judge.add_argument("--report", required=True)
    judge.add_argument("--limit", type=float, required=True)
    judge.add_argument("--min-annotated", type=float, required=True)
    judge.add_argument("--run", action="append", default=[],
                       help="WINDOW:RTL_LOG:GATE_LOG:ACTIVITY_FILE")
    args = parser.parse_args()
    try:
        if args.command == "window":
            print(*bench_window(args.log, args.window)[:2])
            return 0
        return check(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"IDLE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

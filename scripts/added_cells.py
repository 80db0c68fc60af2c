"""Cells that the layout stages added, by kind, and the hold buffers by the endpoint they delay."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from def_reader import ParseError

KINDS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_)")),
    ("hold", re.compile(r"^hold\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|remap|gain|clone)\d+$")),
    ("electrical repair", re.compile(r"^(load_slew|max_cap|max_length|wire|fanout)\d+$")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
]
SKIPPED = re.compile(r"^(FILLER_|PHY_EDGE_ROW_|TAP_)")


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return None


def read_def(path):
    """Instances with their masters, and nets as lists of (instance, pin) with PIN for ports."""
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                current = None
                continue
            if section == "components":
                words = line.split()
                if words and words[0] == "-":
                    masters[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    nets[current] = []
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if current is None:
                    continue
                if stripped.startswith("+") or stripped.startswith("NEW") or stripped.startswith(";"):
                    current = None if stripped.endswith(";") or stripped.startswith("+") else current
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                    nets[current].append((inst.replace("\\", ""), pin))
                if stripped.endswith(";"):
                    current = None
    if not masters or not nets:
        raise ParseError(f"{path}: no components or nets")
    return masters, nets


def classify_holds(masters, nets):
    """Hold buffers grouped by the kind of pin at the end of their chain."""
    output_pins = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
    load_of = defaultdict(list)
    driver_of = {}
    for name, pins in nets.items():
        driver = None
        for inst, pin in pins:
            if inst == "PIN" or pin in output_pins or pin.startswith("rd_out"):
                if inst == "PIN":
                    continue
                driver = (inst, pin)
        for inst, pin in pins:
            if (inst, pin) == driver:
                continue
            if driver is not None:
                load_of[driver[0]].append((inst, pin, name))
            if inst != "PIN":
                driver_of[(inst, pin)] = (driver, name)
        if driver is None:
            for inst, pin in pins:
                if inst != "PIN":
                    driver_of[(inst, pin)] = (("PIN", name), name)

    def endpoints(inst, seen):
        found = []
        for load, pin, net in load_of[inst]:
            if load == "PIN":
                found.append("output port")
            elif kind_of(load) == "hold" and load not in seen:
                seen.add(load)
                found.extend(endpoints(load, seen))
            else:
                found.append(pin_class(load, pin))
        return found

    def pin_class(inst, pin):
        master = masters.get(inst, "")
        if master.startswith("fakeram"):
            return "SRAM input"
        if master.startswith("SDF"):
            return "scan shift (SI)" if pin == "SI" else "register data (D)" if pin == "D" else f"register {pin}"
        if master.startswith("ICG"):
            return "clock gate enable"
        if master.startswith("DLL"):
            return "lockup latch"
        return "logic"

    def origin(inst):
        seen = set()
        while kind_of(inst) == "hold" and inst not in seen:
            seen.add(inst)
            driver, net = driver_of.get((inst, "A"), (None, None))
            if driver is None:
                return "unknown"
            if driver[0] == "PIN":
                return "input port"
            inst = driver[0]
        master = masters.get(inst, "")
        if master.startswith("SDF") or master.startswith("DLL"):
            return "register"
        if master.startswith("fakeram"):
            return "SRAM output"
        return "logic"

    classes = Counter()
    for inst in masters:
        if kind_of(inst) != "hold":
            continue
        ends = sorted(set(endpoints(inst, {inst})))
        start = origin(inst)
        if start == "input port":
            label = "input port"
        elif len(ends) == 1:
            label = ends[0]
        else:
            label = "mixed: " + ", ".join(ends)
        classes[label] += 1
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="STAGE=DEF pairs in flow order")
    parser.add_argument("--holds", action="store_true", help="classify the last DEF's hold buffers")
    args = parser.parse_args()
    try:
        rows = []
        last = None
        for pair in args.defs:
            if "=" not in pair:
                raise ParseError(f"expected STAGE=DEF, got {pair}")
            stage, path = pair.split("=", 1)
            masters, nets = read_def(path)
            counts = Counter()
            for name in masters:
                if SKIPPED.match(name):
                    continue
                counts[kind_of(name) or "synthesized"] += 1
            rows.append((stage, counts))
            last = (masters, nets)
    except (OSError, ParseError) as error:
        print(f"added cells FAIL: {error}")
        return 1
    kinds = ["synthesized"] + [kind for kind, _ in KINDS]
    print(f"{'stage':<12}" + "".join(f"{kind:>19}" for kind in kinds) + f"{'total':>10}")
    for stage, counts in rows:
        print(f"{stage:<12}" + "".join(f"{counts[kind]:>19}" for kind in kinds) + f"{sum(counts.values()):>10}")
    if args.holds:
        classes = classify_holds(*last)
        if not classes:
            print("added cells FAIL: no hold buffers to classify")
            return 1
        print()
        print(f"{'hold buffers by endpoint':<48}{'count':>8}")
        for label, count in classes.most_common():
            print(f"{label:<48}{count:>8}")
        print(f"{'total':<48}{sum(classes.values()):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

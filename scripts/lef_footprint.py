"""Footprint of a block's abstract LEF: its size and each pin's direction, use, layers and shapes.

    python3 scripts/lef_footprint.py write LEF FOOTPRINT      write the footprint of LEF to FOOTPRINT
    python3 scripts/lef_footprint.py compare LEF FOOTPRINT    fail unless LEF has that footprint

The obstructions are left out: they follow each grade's routing. A footprint file lists one line a fact, sorted,
after comment lines that start with '#'. Compare fails on a missing or unreadable file, a LEF without a macro, size
or pins, and on any line that differs, which it prints.
"""
import re
import sys


class LefError(Exception):
    pass


def footprint(path):
    """Sorted lines of the first macro's size and pins."""
    with open(path) as source:
        text = source.read()
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M)
    if macro is None:
        raise LefError(f"{path}: no MACRO ... END block")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+([-0-9.]+)\s+BY\s+([-0-9.]+)\s*;", body, re.M)
    if size is None:
        raise LefError(f"{path}: macro {name} has no SIZE")
    lines = [f"macro {name} size {float(size.group(1)):.3f} {float(size.group(2)):.3f}"]
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
    if not pins:
        raise LefError(f"{path}: macro {name} has no PIN")
    for pin, pin_body in pins:
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        lines.append(f"pin {pin} direction {direction.group(1) if direction else '-'} use {use.group(1) if use else '-'}")
        layer = None
        shapes = 0
        for word in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-0-9.\s]+);", pin_body):
            if word.group(1):
                layer = word.group(1)
                continue
            numbers = [float(value) for value in word.group(2).split()]
            if layer is None or len(numbers) != 4:
                raise LefError(f"{path}: pin {pin} has a shape without a layer or four coordinates")
            lines.append(f"pin {pin} {layer} " + " ".join(f"{value:.3f}" for value in numbers))
            shapes += 1
        if shapes == 0:
            raise LefError(f"{path}: pin {pin} has no shape")
    return sorted(lines)


def main(arguments):
    if len(arguments) != 3 or arguments[0] not in ("write", "compare"):
        print(__doc__)
        return 2
    action, lef, reference = arguments
    try:
        lines = footprint(lef)
    except (OSError, LefError) as error:
        print(f"footprint FAIL: {error}")
        return 1
    if action == "write":
        with open(reference, "w") as target:
            target.write(f"# Footprint of {lef}, written by scripts/lef_footprint.py: size and pins, obstructions left out\n")
            target.write("\n".join(lines) + "\n")
        print(f"{reference}: {len(lines)} lines")
        return 0
    try:
        with open(reference) as source:
            expected = [line.rstrip("\n") for line in source if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"footprint FAIL: {error}")
        return 1
    missing = sorted(set(expected) - set(lines))
    extra = sorted(set(lines) - set(expected))
    for line in missing[:20]:
        print(f"  only in {reference}: {line}")
    for line in extra[:20]:
        print(f"  only in {lef}: {line}")
    pins = sum(1 for line in lines if line.endswith(("use SIGNAL", "use CLOCK", "use POWER", "use GROUND", "use -")))
    if missing or extra or not expected:
        print(f"footprint FAIL: {len(missing)} lines missing, {len(extra)} extra, against {reference}")
        return 1
    print(f"footprint PASS: {lef} has the footprint of {reference} ({pins} pins, {len(lines)} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

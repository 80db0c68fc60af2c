"""Small DEF and LEF reader shared by the measurement scripts."""
import gzip
import re


class ParseError(Exception):
    pass


def statements(path, section):
    """Yield the statements of one DEF section, each as a list of tokens."""
    opener = gzip.open if path.endswith(".gz") else open
    inside = False
    buffer = []
    found = False
    with opener(path, "rt") as source:
        for line in source:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                    found = True
                continue
            if line.startswith("END " + section):
                break
            buffer.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(buffer).strip()
                buffer = []
                if not text.startswith("-"):
                    raise ParseError(f"{section}: unparsed statement: {text[:80]}")
                yield text.rstrip(";").split()
    if not found:
        raise ParseError(f"{path}: no {section} section")


def header(path):
    """Units, die box and row boxes of a DEF."""
    units = die = None
    rows = []
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, across, step_x = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + across * step_x, y))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None or len(rows) < 2:
        raise ParseError(f"{path}: units, die area or rows missing")
    heights = sorted({r[1] for r in rows})
    height = min(b - a for a, b in zip(heights, heights[1:]))
    return units, die, [(x0, y0, x1, y1 + height) for x0, y0, x1, y1 in rows]


def site_width(path):
    """Step of the first row, the width of one site."""
    with open(path) as source:
        for line in source:
            if line.startswith("ROW "):
                words = line.split()
                if len(words) < 12 or words[10] != "STEP":
                    raise ParseError(f"{path}: unparsed row: {line.strip()[:80]}")
                return int(words[11])
            if line.startswith("COMPONENTS"):
                break
    raise ParseError(f"{path}: no rows")


def components(path):
    """Each component as (name, master, x, y, orientation)."""
    result = []
    for words in statements(path, "COMPONENTS"):
        if "+" not in words[3:] or not any(w in words for w in ("PLACED", "FIXED", "COVER")):
            raise ParseError(f"unplaced component: {' '.join(words[:3])}")
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                result.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
                break
    return result


def pins(path):
    """Each pin as (name, net, direction, layers, x, y)."""
    result = []
    for words in statements(path, "PINS"):
        name = words[1]
        net = words[words.index("NET") + 1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            result.append((name, net, direction, layers, int(words[at + 2]), int(words[at + 3])))
        else:
            result.append((name, net, direction, layers, None, None))
    return result


def nets(path, with_layers=False):
    """Each net as (name, [(component or PIN, pin)], set of routing layers)."""
    result = []
    for words in statements(path, "NETS"):
        name = words[1]
        connections = []
        layers = set()
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        if with_layers:
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                    layers.add(words[i + 1])
        result.append((name, connections, layers))
    return result


def lef_macros(paths):
    """Size in microns and class of each LEF macro."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return macros


def platform_lefs():
    """LEF files of the ASAP7 cells and the SRAM macros, from PLATFORM_DIR and MACRO_NAMES."""
    import os

    platform = os.environ["PLATFORM_DIR"]
    files = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    files += [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACRO_NAMES"].split()]
    return files


PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

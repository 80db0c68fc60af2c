"""Scan chains traced in a DEF from scan_in[i] to scan_out[i], with their balance."""
import argparse
import re
import sys

import def_reader

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--spread", type=float, required=True, help="largest allowed (max - min) / max, percent")
arguments = parser.parse_args()

SCAN_FLOP = re.compile(r"^SDF")
# Cells that the shift path may pass: buffers, inverter pairs, hold buffers and the lockup latch
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|DLL)")
INPUTS = {"A", "D"}
OUTPUTS = {"Y", "Q", "QN"}


def fail(message):
    print(f"scan chains FAIL: {message}")
    sys.exit(1)


try:
    masters = {name: master for name, master, *_ in def_reader.components(arguments.def_file)}
    loads = {}
    output_net = {}
    port_net = {}
    for net, connections, _ in def_reader.nets(arguments.def_file):
        loads[net] = connections
        for component, pin in connections:
            if component == "PIN":
                port_net[pin] = net
            elif pin in OUTPUTS or pin == "QN":
                output_net[(component, pin)] = net
except (OSError, def_reader.ParseError, ValueError, IndexError) as error:
    fail(error)


def trace(start, end_port):
    """Scan flops and lockup latches met from the net of a scan input to its scan output."""
    flops = []
    latches = []
    net = start
    seen = set()
    while True:
        if net in seen:
            raise def_reader.ParseError(f"loop at net {net}")
        seen.add(net)
        following = None
        stack = [(net, [])]
        # Search past pass-through cells for the next SI pin or the scan output.
        while stack and following is None:
            current, passed = stack.pop()
            for component, pin in loads.get(current, []):
                if component == "PIN" and pin == end_port:
                    following = ("end", passed)
                    break
                master = masters.get(component, "")
                if pin == "SI" and SCAN_FLOP.match(master):
                    following = (component, passed)
                    break
                if pin in INPUTS and PASS_THROUGH.match(master):
                    for output in OUTPUTS:
                        if (component, output) in output_net:
                            stack.append((output_net[(component, output)], passed + [(component, master)]))
        if following is None:
            raise def_reader.ParseError(f"chain from {start} breaks after {len(flops)} flops, at net {net}")
        latches += [name for name, master in following[1] if master.startswith("DLL")]
        if following[0] == "end":
            return flops, latches
        flops.append(following[0])
        net = output_net.get((following[0], "QN"))
        if net is None:
            raise def_reader.ParseError(f"{following[0]} has no QN net")


counts = []
chained = set()
try:
    for index in range(arguments.chains):
        start = port_net.get(f"scan_in[{index}]")
        if start is None or f"scan_out[{index}]" not in port_net:
            raise def_reader.ParseError(f"scan_in[{index}] or scan_out[{index}] has no net")
        flops, latches = trace(start, f"scan_out[{index}]")
        if chained.intersection(flops):
            raise def_reader.ParseError(f"chain {index} shares flops with another chain")
        chained.update(flops)
        counts.append(len(flops))
        print(f"chain {index:2d}: {len(flops):5d} flops, {len(latches)} lockup latches")
except def_reader.ParseError as error:
    fail(error)

scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
missing = scan_flops - chained
spread = 100.0 * (max(counts) - min(counts)) / max(counts)
print(f"flops in chains {len(chained)} of {len(scan_flops)}, {min(counts)} to {max(counts)} a chain, spread {spread:.2f} %")
if missing:
    fail(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
if spread > arguments.spread:
    fail(f"spread {spread:.2f} % over {arguments.spread} %")
print(f"scan chains PASS: {arguments.chains} chains, spread {spread:.2f} %")

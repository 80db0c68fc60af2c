#!/usr/bin/env python3
"""Plant one known fault in a copy of a flat gate-level netlist."""

import argparse
import re
import sys

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def fail(message):
    print(f"plant_fault: {message}", file=sys.stderr)
    sys.exit(1)


def name_token(name):
    name = name.removeprefix("\\")
    if PLAIN_NAME.fullmatch(name):
        return name
    return "\\" + name + " "


def find_instance(text, name):
    token = name_token(name)
    pattern = re.compile(r"^ (\S+) " + re.escape(token) + r" *\(", re.MULTILINE)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"instance {name} found {len(matches)} times, expected once")
    start = matches[0].start()
    end = text.find(";", start)
    if end < 0:
        fail(f"instance {name} has no end")
    return start, end + 1


def find_pin(text, span, instance, pin):
    statement = text[span[0]:span[1]]
    pattern = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")
    matches = list(pattern.finditer(statement))
    if len(matches) != 1:
        fail(f"pin {pin} of {instance} found {len(matches)} times, expected once")
    match = matches[0]
    net = match.group(1)
    if not net.strip():
        fail(f"pin {pin} of {instance} is unconnected")
    return span[0] + match.start(1), span[0] + match.end(1), net


def swap(text, args):
    first = find_pin(text, find_instance(text, args.instance_a), args.instance_a, args.pin_a)
    second = find_pin(text, find_instance(text, args.instance_b), args.instance_b, args.pin_b)
    if first[2] == second[2]:
        fail(f"both pins are on net {first[2].strip()}, nothing to swap")
    edits = sorted([(first[0], first[1], second[2]), (second[0], second[1], first[2])], reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    print(f"swapped {first[2].strip()} ({args.instance_a}.{args.pin_a}) "
          f"with {second[2].strip()} ({args.instance_b}.{args.pin_b})")
    return text


def invert(text, args):
    if re.search(r"\b" + re.escape(args.net) + r"\b", text):
        fail(f"net {args.net} is already in the netlist")
    span = find_instance(text, args.instance)
    start, end, net = find_pin(text, span, args.instance, args.pin)
    text = text[:start] + args.net + text[end:]

    # Inverter placed just ahead of the gate, its net declared with the others
    inverter = f" {args.cell} {args.net}_cell (.A({net}),\n    .Y({args.net}));\n"
    text = text[:span[0]] + inverter + text[span[0]:]
    first_wire = text.find("\n wire ")
    if first_wire < 0:
        fail("no wire declarations in the netlist")
    text = text[:first_wire + 1] + f" wire {args.net};\n" + text[first_wire + 1:]
    print(f"inverted {net.strip()} at {args.instance}.{args.pin} through {args.cell}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    commands = parser.add_subparsers(dest="command", required=True)

    swap_command = commands.add_parser("swap", help="exchange the nets on two instance pins")
    swap_command.add_argument("instance_a")
    swap_command.add_argument("pin_a")
    swap_command.add_argument("instance_b")
    swap_command.add_argument("pin_b")

    invert_command = commands.add_parser("invert", help="put an inverter in front of one input pin")
    invert_command.add_argument("instance")
    invert_command.add_argument("pin")
    invert_command.add_argument("--cell", required=True)
    invert_command.add_argument("--net", default="planted_fault_net")

    args = parser.parse_args()
    with open(args.netlist) as file:
        text = file.read()
    changed = swap(text, args) if args.command == "swap" else invert(text, args)
    if changed == text:
        fail("the netlist did not change")
    with open(args.output, "w") as file:
        file.write(changed)


if __name__ == "__main__":
    main()

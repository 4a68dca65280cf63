#!/usr/bin/env python3
"""Broken copies of a routed netlist or a chain description, on which a netlist simulation must fail."""

import argparse
import re
import sys


def netlist_name(name):
    """Instance name as the netlist writes it, from its name in a chain description."""
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def statement(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    match = re.search(r"^\s*\w+\s+" + re.escape(netlist_name(instance)) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"bad_input: no instance {instance}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_span(text, start, end, pin):
    """Start and end of the connection inside .PIN( ) of one statement."""
    match = re.compile(r"\." + pin + r"\(").search(text, start, end)
    if not match:
        sys.exit(f"bad_input: no pin {pin} in the statement at offset {start}")
    depth = 1
    position = match.end()
    while depth:
        if text[position] == "\\":
            position = text.index(" ", position)
        elif text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def chain_flop(description, chain, position):
    """Name of the flop at a position of a chain in a description."""
    current = None
    with open(description) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["chain"]:
                current = int(words[1])
            elif current == chain and len(words) >= 3 and words[0] == str(position) and words[1] == "flop":
                return words[2]
    sys.exit(f"bad_input: chain {chain} has no flop at position {position} in {description}")


def swap_link(args):
    with open(args.netlist) as handle:
        text = handle.read()
    spans = []
    for entry in (args.first, args.second):
        chain, position = (int(value) for value in entry.split(":"))
        name = chain_flop(args.description, chain, position)
        start, end = statement(text, name)
        spans.append(pin_span(text, start, end, "SI"))
        print(f"bad_input: chain {chain} position {position} is {name}, SI {text[slice(*spans[-1])].strip()}")
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first_net = text[first_start:first_end]
    second_net = text[second_start:second_end]
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    with open(args.out, "w") as handle:
        handle.write(text)


def tie_input(args):
    with open(args.netlist) as handle:
        text = handle.read()
    start, end = statement(text, args.instance)
    pin_start, pin_end = pin_span(text, start, end, args.pin)
    bus = text[pin_start:pin_end].strip()
    if not (bus.startswith("{") and bus.endswith("}")):
        sys.exit(f"bad_input: {args.instance}.{args.pin} is not a concatenation")
    # Escaped names end at a space, which each element keeps.
    nets = bus[1:-1].split(",")
    index = len(nets) - 1 - args.bit
    print(f"bad_input: {args.instance}.{args.pin}[{args.bit}] was {nets[index].strip()}, now 1'b{args.value}")
    nets[index] = f"\n    1'b{args.value}"
    text = text[:pin_start] + "{" + ",".join(nets) + "}" + text[pin_end:]
    with open(args.out, "w") as handle:
        handle.write(text)


def x_output(args):
    with open(args.netlist) as handle:
        text = handle.read()
    declaration = re.search(r"^\s*output\s+" + args.port + r"\s*;\n", text, re.M)
    if not declaration:
        sys.exit(f"bad_input: no one-bit output {args.port}")
    connection = "(" + args.port + ")"
    count = text.count(connection)
    if count != 1:
        sys.exit(f"bad_input: {args.port} has {count} connections, expected its driver alone")
    text = text.replace(connection, f"({args.port}_unused)")
    insert = declaration.end()
    text = text[:insert] + f" wire {args.port}_unused;\n assign {args.port} = 1'bx;\n" + text[insert:]
    print(f"bad_input: {args.port} driven to 1'bx, its driver left on {args.port}_unused")
    with open(args.out, "w") as handle:
        handle.write(text)


def edit_description(args):
    lines = []
    current = None
    with open(args.description) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["chain"]:
                current = int(words[1])
            if current == args.chain:
                if args.drop:
                    if words[:1] == ["end"]:
                        current = None
                    continue
                if words[:1] == ["length"]:
                    line = f"length {int(words[1]) + args.add}\n"
            lines.append(line)
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"bad_input: chain {args.chain} {'dropped' if args.drop else f'length changed by {args.add}'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("swap-link", help="swap the SI nets of two chain flops")
    command.add_argument("netlist")
    command.add_argument("description")
    command.add_argument("out")
    command.add_argument("--first", required=True, help="CHAIN:POSITION")
    command.add_argument("--second", required=True, help="CHAIN:POSITION")
    command.set_defaults(run=swap_link)

    command = commands.add_parser("tie-input", help="tie one bit of an input bus of an instance")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--instance", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--bit", type=int, required=True)
    command.add_argument("--value", type=int, choices=[0, 1], default=1)
    command.set_defaults(run=tie_input)

    command = commands.add_parser("x-output", help="drive an output port to X")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--port", required=True)
    command.set_defaults(run=x_output)

    command = commands.add_parser("description", help="change or drop one chain of a description")
    command.add_argument("description")
    command.add_argument("out")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--add", type=int, default=1, help="flops added to the length")
    command.add_argument("--drop", action="store_true", help="leave the chain out")
    command.set_defaults(run=edit_description)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

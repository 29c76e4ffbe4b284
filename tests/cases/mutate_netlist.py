#!/usr/bin/env python3
import argparse
import re
import sys


def instance_pins(lines, name):
    """Line numbers of the pin connections of one instance, by pin name."""
    start = re.compile(r"^\s*sky130_\w+\s+" + re.escape(name) + r"\s*\(")
    for index, line in enumerate(lines):
        if start.match(line):
            pins = {}
            for offset in range(index, len(lines)):
                for pin in re.findall(r"\.(\w+)\(", lines[offset]):
                    pins[pin] = offset
                if lines[offset].rstrip().endswith(");"):
                    return index, pins
    sys.exit(f"no instance {name}")


def connection(line, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", line)
    return match.group(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--swap", nargs=3, metavar=("FIRST", "SECOND", "PIN"),
                        help="exchange the nets on one pin of two instances")
    action.add_argument("--float", nargs=2, metavar=("INSTANCE", "PIN"),
                        help="move one pin to a net that nothing drives")
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    if args.swap:
        first, second, pin = args.swap
        _, first_pins = instance_pins(lines, escaped(first))
        _, second_pins = instance_pins(lines, escaped(second))
        first_line, second_line = first_pins[pin], second_pins[pin]
        first_net = connection(lines[first_line], pin)
        second_net = connection(lines[second_line], pin)
        lines[first_line] = lines[first_line].replace(f".{pin}({first_net})", f".{pin}({second_net})")
        lines[second_line] = lines[second_line].replace(f".{pin}({second_net})", f".{pin}({first_net})")
        print(f"{first}/{pin} now on {second_net.strip()}, {second}/{pin} on {first_net.strip()}")
    else:
        instance, pin = args.float
        start, pins = instance_pins(lines, escaped(instance))
        old_net = connection(lines[pins[pin]], pin)
        lines[pins[pin]] = lines[pins[pin]].replace(f".{pin}({old_net})", f".{pin}(floating_net)")
        lines.insert(start, " wire floating_net;")
        print(f"{instance}/{pin} moved from {old_net.strip()} to an undriven net")
    open(args.output, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# usage: load_enable.py IN.il OUT.il
# Every sky130_fd_sc_hd__sdlclkp_1 is removed and each register on its GCLK is clocked by the cell's CLK with
# GATE | SCE as its load enable.
import sys

GATE_CELL = "\\sky130_fd_sc_hd__sdlclkp_1"
ENABLE_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def fail(message):
    sys.exit(f"load_enable: {message}")


def cells(lines):
    # (first line, end line, type, name) of every cell, with its leading attribute lines
    found = []
    start = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("attribute") and start is None:
            start = index
        elif text.startswith("cell "):
            _, kind, name = text.split(None, 2)
            begin = start if start is not None else index
            end = index
            while lines[end].strip() != "end":
                end += 1
            found.append((begin, index, end, kind, name))
            start = None
        elif not text.startswith("attribute"):
            start = None
    return found


def connections(lines, first, last):
    ports = {}
    for line in lines[first:last]:
        text = line.strip()
        if text.startswith("connect "):
            _, port, signal = text.split(None, 2)
            ports[port] = signal
    return ports


def convert(lines):
    found = cells(lines)
    gates = {}
    for begin, head, end, kind, name in found:
        if kind == GATE_CELL:
            ports = connections(lines, head, end)
            gates[ports["\\GCLK"]] = (ports["\\CLK"], ports["\\GATE"], ports["\\SCE"])

    output = []
    position = 0
    wires = []
    added = []
    for number, (gclk, (clk, gate, sce)) in enumerate(gates.items()):
        enable = f"$load_enable${number}"
        wires.append(f"  wire {enable}\n")
        added.append(f"  cell $or $load_enable_or${number}\n"
                     "    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                     "    parameter \\A_WIDTH 1\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                     f"    connect \\A {gate}\n    connect \\B {sce}\n    connect \\Y {enable}\n  end\n")
        gates[gclk] = (clk, enable)

    converted = 0
    for begin, head, end, kind, name in found:
        if kind == GATE_CELL:
            output.extend(lines[position:begin])
            position = end + 1
            continue
        ports = connections(lines, head, end)
        clock = ports.get("\\CLK")
        if clock not in gates:
            continue
        if kind not in ENABLE_TYPES:
            fail(f"register {name} of type {kind} on a gated clock")
        clk, enable = gates[clock]
        output.extend(lines[position:head])
        output.append(lines[head].replace(kind, ENABLE_TYPES[kind], 1))
        for line in lines[head + 1:end]:
            if line.strip().startswith("connect \\CLK "):
                output.append(f"    connect \\CLK {clk}\n")
            else:
                output.append(line)
        output.append("    parameter \\EN_POLARITY 1\n")
        output.append(f"    connect \\EN {enable}\n")
        position = end
        converted += 1
    output.extend(lines[position:])

    # new wires after the module line, new cells before its end
    last = max(i for i, line in enumerate(output) if line.strip() == "end")
    output[last:last] = added
    output[1:1] = wires

    # every register left must run on the port clock, and no cell may read a gated clock or a name of it
    aliases = set(gates)
    links = [line.replace("{", " ").replace("}", " ").split()[1:] for line in output if line.startswith("  connect ")]
    grown = True
    while grown:
        grown = False
        for names in links:
            if aliases.intersection(names) and not aliases.issuperset(names):
                aliases.update(names)
                grown = True
    for begin, head, end, kind, name in cells(output):
        if "latch" in kind:
            fail(f"latch {name} of type {kind}")
        ports = connections(output, head, end)
        clock = ports.get("\\CLK", "\\clk")
        if clock != "\\clk":
            fail(f"register {name} runs on {clock}")
        for signal in ports.values():
            if aliases.intersection(signal.replace("{", " ").replace("}", " ").split()):
                fail(f"cell {name} reads the gated clock {signal}")
    return output, len(gates), converted


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.readlines()

    # modules with their leading attributes, the gate cell's own blackbox dropped
    output = []
    gates = converted = 0
    block = []
    for line in lines:
        block.append(line)
        if line.rstrip() != "end" or line.startswith(" "):
            continue
        if any(l.startswith(f"module {GATE_CELL}") for l in block):
            pass
        elif any(l.startswith("module ") for l in block):
            head = next(i for i, l in enumerate(block) if l.startswith("module "))
            body, count, changed = convert(block[head:])
            output.extend(block[:head] + body)
            gates += count
            converted += changed
        else:
            output.extend(block)
        block = []
    output.extend(block)

    with open(target, "w") as handle:
        handle.writelines(output)
    print(f"load_enable: {source}: {gates} clock gates, {converted} registers given a load enable")


main()

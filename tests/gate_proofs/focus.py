#!/usr/bin/env python3
# usage: focus.py IN.il OUT.il [CELL]
# Without CELL, lists the assertion cells. With it, that assertion stays and every other one becomes an
# assumption on its value in the cycle before, so an induction step proves that one assertion from all of them.
import sys


def blocks(lines):
    index = 0
    while index < len(lines):
        if lines[index].strip().startswith("cell $check "):
            end = index
            while lines[end].strip() != "end":
                end += 1
            yield index, end
            index = end
        index += 1


def main():
    source, target = sys.argv[1:3]
    focus = sys.argv[3] if len(sys.argv) > 3 else None
    with open(source) as handle:
        lines = handle.readlines()

    asserts = []
    for begin, end in blocks(lines):
        if any('\\FLAVOR "assert"' in line for line in lines[begin:end]):
            asserts.append((begin, end, lines[begin].split()[2]))
    if focus is None:
        with open(target, "w") as handle:
            handle.writelines(f"{name}\n" for _, _, name in asserts)
        return
    if focus not in [name for _, _, name in asserts]:
        sys.exit(f"focus: no assertion {focus}")

    wires = []
    cells = []
    for number, (begin, end, name) in enumerate(asserts):
        if name == focus:
            continue
        ports = {}
        for line in lines[begin + 1:end]:
            words = line.split(None, 2)
            if words[0] == "connect":
                ports[words[1]] = words[2].strip()
        tag = f"$held${number}"
        enable = ports["\\EN"]
        condition = ports["\\A"]
        wires += [f"  wire {tag}$off\n", f"  wire {tag}$ok\n", f"  wire {tag}$before\n"]
        cells.append(
            f"  cell $logic_not {tag}$not\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n"
            f"    parameter \\Y_WIDTH 1\n    connect \\A {enable}\n"
            f"    connect \\Y {tag}$off\n  end\n"
            f"  cell $logic_or {tag}$or\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
            f"    parameter \\A_WIDTH 1\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
            f"    connect \\A {tag}$off\n    connect \\B {condition}\n    connect \\Y {tag}$ok\n  end\n"
            f"  cell $dff {tag}$dff\n    parameter \\CLK_POLARITY 1\n    parameter \\WIDTH 1\n"
            f"    connect \\CLK \\clk\n    connect \\D {tag}$ok\n    connect \\Q {tag}$before\n  end\n")
        for index in range(begin + 1, end):
            if '\\FLAVOR "assert"' in lines[index]:
                lines[index] = lines[index].replace('"assert"', '"assume"')
            elif lines[index].strip().startswith("connect \\EN "):
                lines[index] = "    connect \\EN 1'1\n"
            elif lines[index].strip().startswith("connect \\A "):
                lines[index] = f"    connect \\A {tag}$before\n"

    module = next(i for i, line in enumerate(lines) if line.startswith("module "))
    last = max(i for i, line in enumerate(lines) if line.rstrip() == "end" and not line.startswith(" "))
    lines[last:last] = cells
    lines[module + 1:module + 1] = wires
    with open(target, "w") as handle:
        handle.writelines(lines)


main()

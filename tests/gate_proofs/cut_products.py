#!/usr/bin/env python3
# usage: cut_products.py IN.il OUT.il
# Each product of the previous revision becomes a free value. Its counterpart in the revised one, the product
# with the same shape whose operands are the same nets of the other instance, takes that value whenever both
# operands agree and is free otherwise. Multiplication is a function, so this allows every real run.
import sys

SHAPE = ("\\A_WIDTH", "\\B_WIDTH", "\\A_SIGNED", "\\B_SIGNED", "\\Y_WIDTH")


def fail(message):
    sys.exit(f"cut_products: {message}")


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.readlines()
    if sum(line.startswith("module ") for line in lines) != 1:
        fail(f"{source} must hold exactly one module")

    output = []
    products = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip().startswith("cell $mul "):
            output.append(line)
            index += 1
            continue
        end = index
        while lines[end].strip() != "end":
            end += 1
        parameters = {}
        ports = {}
        for text in lines[index + 1:end]:
            words = text.split(None, 2)
            if words[0] == "parameter":
                parameters[words[1]] = words[2].strip()
            elif words[0] == "connect":
                ports[words[1]] = words[2].strip()
        operands = ports["\\A"] + " " + ports["\\B"]
        previous = "\\previous." in operands
        revised = "\\revised." in operands
        if previous == revised:
            fail(f"product {line.split()[2]} reads {'both' if previous else 'neither'} instance")
        side = "previous" if previous else "revised"
        key = (tuple(parameters[name] for name in SHAPE), operands.replace(f"\\{side}.", "\\"))
        products.setdefault(key, {})
        if side in products[key]:
            fail(f"two products of the {side} revision read {operands}")
        products[key][side] = (parameters, ports, len(output))
        output.append(None)
        index = end + 1

    wires = []
    for number, (key, pair) in enumerate(products.items()):
        if set(pair) != {"previous", "revised"}:
            fail(f"product on {key[1]} has no counterpart")
        parameters, previous, place = pair["previous"]
        _, revised, other = pair["revised"]
        width = parameters["\\Y_WIDTH"]
        a_width = parameters["\\A_WIDTH"]
        b_width = parameters["\\B_WIDTH"]
        tag = f"$product_cut${number}"
        a_previous, b_previous, y_previous = (previous[port] for port in ("\\A", "\\B", "\\Y"))
        a_revised, b_revised, y_revised = (revised[port] for port in ("\\A", "\\B", "\\Y"))
        wires += [f"  wire {tag}$a\n", f"  wire {tag}$b\n", f"  wire {tag}$same\n",
                  f"  wire width {width} {tag}$other\n"]
        output[place] = (
            f"  cell $anyseq {tag}$previous\n    parameter \\WIDTH {width}\n"
            f"    connect \\Y {y_previous}\n  end\n")
        output[other] = (
            f"  cell $anyseq {tag}$revised\n    parameter \\WIDTH {width}\n    connect \\Y {tag}$other\n  end\n"
            f"  cell $eq {tag}$a$eq\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
            f"    parameter \\A_WIDTH {a_width}\n    parameter \\B_WIDTH {a_width}\n    parameter \\Y_WIDTH 1\n"
            f"    connect \\A {a_previous}\n    connect \\B {a_revised}\n"
            f"    connect \\Y {tag}$a\n  end\n"
            f"  cell $eq {tag}$b$eq\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
            f"    parameter \\A_WIDTH {b_width}\n    parameter \\B_WIDTH {b_width}\n    parameter \\Y_WIDTH 1\n"
            f"    connect \\A {b_previous}\n    connect \\B {b_revised}\n"
            f"    connect \\Y {tag}$b\n  end\n"
            f"  cell $logic_and {tag}$and\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
            f"    parameter \\A_WIDTH 1\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
            f"    connect \\A {tag}$a\n    connect \\B {tag}$b\n    connect \\Y {tag}$same\n  end\n"
            f"  cell $mux {tag}$mux\n    parameter \\WIDTH {width}\n"
            f"    connect \\A {tag}$other\n    connect \\B {y_previous}\n    connect \\S {tag}$same\n"
            f"    connect \\Y {y_revised}\n  end\n")

    module = next(i for i, line in enumerate(output) if line and line.startswith("module "))
    output[module + 1:module + 1] = wires
    with open(target, "w") as handle:
        handle.writelines(output)
    print(f"cut_products: {source}: {len(products)} pairs of products cut")


main()

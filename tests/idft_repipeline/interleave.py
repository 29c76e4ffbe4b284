"""Renumbers the inputs of a combinational AIGER file so that the first frame's sums come first,
interleaved from the least significant bit up. A BDD of a weighted sum is then only as wide as
its carries. The function itself is unchanged."""

import argparse


def read_binary_aiger(path):
    data = open(path, "rb").read()
    end = data.index(b"\n")
    fields = data[:end].split()
    if fields[0] != b"aig":
        raise SystemExit(f"{path}: not a binary AIGER file")
    _, inputs, latches, outputs, ands = map(int, fields[1:6])
    if latches:
        raise SystemExit(f"{path}: {latches} latches, a combinational network is expected")
    position = end + 1
    output_literals = []
    for _ in range(outputs):
        end = data.index(b"\n", position)
        output_literals.append(int(data[position:end]))
        position = end + 1

    def number():
        nonlocal position
        value = shift = 0
        while True:
            byte = data[position]
            position += 1
            value |= (byte & 0x7F) << shift
            shift += 7
            if not byte & 0x80:
                return value

    gates = []
    for index in range(ands):
        left = 2 * (inputs + index + 1)
        first = left - number()
        second = first - number()
        gates.append((left, first, second))
    return inputs, output_literals, gates


def encode(value):
    out = bytearray()
    while value & ~0x7F:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return out


def input_names(map_path):
    names = {}
    for line in open(map_path):
        fields = line.split()
        if fields[0] == "input":
            names[int(fields[1])] = (fields[3], int(fields[2]))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("map", help="map written with the single-frame miter")
    parser.add_argument("frame_inputs", type=int, help="inputs of one frame")
    parser.add_argument("target")
    arguments = parser.parse_args()

    inputs, outputs, gates = read_binary_aiger(arguments.source)
    names = input_names(arguments.map)

    def key(index):
        frame, local = divmod(index, arguments.frame_inputs)
        name, bit = names.get(local, ("", 0))
        first = frame == 0 and name.endswith(".sum")
        return (0, bit, name) if first else (1, index, "")

    variable = {}
    for place, index in enumerate(sorted(range(inputs), key=key)):
        variable[index + 1] = place + 1
    for order, (left, _, _) in enumerate(gates):
        variable[left >> 1] = inputs + order + 1

    def literal(value):
        return 0 if value < 2 else 2 * variable[value >> 1] | (value & 1)

    out = bytearray(b"aig %d %d 0 %d %d\n" % (inputs + len(gates), inputs, len(outputs), len(gates)))
    for value in outputs:
        out += b"%d\n" % literal(value)
    for left, first, second in gates:
        left, first, second = literal(left), literal(first), literal(second)
        if first < second:
            first, second = second, first
        out += encode(left - first) + encode(first - second)
    open(arguments.target, "wb").write(out)


if __name__ == "__main__":
    main()

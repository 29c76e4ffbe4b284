import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Check that every output's clock-to-output delay in the block's timing models grows from the fast "
                "corner to the slow one.")
parser.add_argument("libs", nargs="+", help="timing models, fastest corner first")
args = parser.parse_args()


# argument and body of every Liberty group of this name, at any depth
def groups(text, head):
    found = []
    for match in re.finditer(r"\b" + head + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                sys.exit(f"check_handoff_corners: unbalanced braces after {head}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        found.append((match.group(1), text[match.end():position - 1]))
    return found


# least and greatest first table entry of the clocked delay arcs of each pin
def clock_to_output(path):
    delays = {}
    for pin, body in groups(open(path).read(), "pin"):
        values = []
        for _, timing in groups(body, "timing"):
            if not re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", timing):
                continue
            for _, table in groups(timing, "cell_rise") + groups(timing, "cell_fall"):
                first = re.search(r"values\s*\(\s*\"\s*([-+0-9.eE]+)", table)
                if first:
                    values.append(float(first.group(1)))
        if values:
            delays[pin] = (min(values), max(values))
    return delays


corners = [clock_to_output(path) for path in args.libs]
pins = sorted(set.intersection(*(set(delays) for delays in corners)))
if not pins:
    sys.exit("check_handoff_corners: no output has a clock-to-output arc in every model")

misses = 0
for pin in pins:
    for side, name in enumerate(("least", "greatest")):
        values = [delays[pin][side] for delays in corners]
        if any(later <= earlier for earlier, later in zip(values, values[1:])):
            print(f"{pin}: {name} clock-to-output {' '.join(f'{value:.3f}' for value in values)} ns does not grow")
            misses += 1

sample = pins[0]
print(f"{sample}: clock-to-output {' < '.join(f'{delays[sample][0]:.3f}' for delays in corners)} ns")
print(f"{len(pins)} outputs compared over {len(corners)} models, {misses} out of order")
sys.exit(1 if misses else 0)

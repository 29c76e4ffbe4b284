# deliberate test bug: a change takes more spares than it may, by wiring free
# spares of a kind onto an output of that change until it holds COUNT of them
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--change", required=True)
parser.add_argument("--kind", choices=("gate", "flop"), required=True)
parser.add_argument("--count", type=int, required=True)
args = parser.parse_args()

with open(args.map) as map_file:
    rows = list(csv.DictReader(map_file))
fields = list(rows[0].keys())


def of_kind(row):
    return row["kind"] == args.kind


taken = [row for row in rows if row["change"] == args.change and of_kind(row)]
free = [row for row in rows if row["state"] == "free" and of_kind(row)]
needed = args.count - len(taken)
if needed <= 0 or needed > len(free):
    sys.exit(f"take_spares: the change holds {len(taken)}, and {len(free)} are free")

text = open(args.def_file).read()
nets_start = text.index("\nNETS ")
used = [row["instance"] for row in rows if row["change"] == args.change]
outputs = re.compile(r"\( (" + "|".join(map(re.escape, used)) + r") (Y|Q) \)")
target = None
for match in re.finditer(r"^    - (\S+) ((?:\( \S+ \S+ \)\s*)+)", text[nets_start:], re.M):
    if outputs.search(match.group(2)):
        target = match.group(1)
        break
if target is None:
    sys.exit(f"take_spares: no net driven by a spare of {args.change}")

# each new spare's first input leaves its tie for the change's net
inputs = "D" if args.kind == "flop" else "A|A0|A1"
moved = []
for row in free[:needed]:
    found = re.search(rf"\( {re.escape(row['instance'])} ({inputs}) \)", text[nets_start:])
    if not found:
        sys.exit(f"take_spares: no input of {row['instance']} in {args.def_file}")
    start = nets_start + found.start()
    text = text[:start] + text[nets_start + found.end():]
    moved.append(found.group(0))
    row["state"] = "used"
    row["change"] = args.change

head = f"    - {target} "
position = text.index(head, nets_start) + len(head)
text = text[:position] + " ".join(moved) + " " + text[position:]
open(args.def_file, "w").write(text)

with open(args.map, "w", newline="") as map_file:
    writer = csv.DictWriter(map_file, fieldnames=fields, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"take_spares: {args.change} now takes {args.count} spare {args.kind}s, {needed} more on {target}")

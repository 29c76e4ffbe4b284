import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser(description="Compare a metal-only change with its start layout and count the spares it uses.")
parser.add_argument("--start", required=True, help="DEF of the start layout")
parser.add_argument("--layout", required=True, help="DEF of the changed layout")
parser.add_argument("--map", required=True, help="spare map of the changed layout")
parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
parser.add_argument("--max-gates", type=int, default=30)
parser.add_argument("--max-flops", type=int, default=1)
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"check_spare_use: FAIL: {message}")


# pin directions and flops by cell
outputs = collections.defaultdict(set)
flops = set()
for path in args.lef:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
            if pin == "CLK":
                flops.add(macro)
        elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    sections = {"COMPONENTS": [], "NETS": [], "SPECIALNETS": []}
    other = []
    current = None
    for line in open(path):
        words = line.split()
        if words and words[0] in sections and current is None:
            current = words[0]
            continue
        if current and words[:2] == ["END", current]:
            current = None
            continue
        if current:
            sections[current].append(line)
        else:
            other.append(line.strip())

    components = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        components[words[1]] = (words[2], " ".join(words[3:]))

    nets = {}
    for statement in statements(sections["NETS"]):
        head, _, routing = statement.partition(" + ")
        name = head.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = (pins, routing)
    return components, nets, "\n".join(sections["SPECIALNETS"]), other


start_components, start_nets, start_special, start_other = read_def(args.start)
components, nets, special, other = read_def(args.layout)

# cells, supplies and the rest of the file as at the start
added = sorted(set(components) - set(start_components))
removed = sorted(set(start_components) - set(components))
changed = sorted(name for name in set(components) & set(start_components) if components[name] != start_components[name])
for label, names in (("added", added), ("removed", removed), ("moved or resized", changed)):
    if names:
        fail(f"{len(names)} cells {label}, first {names[:5]}")
if special != start_special:
    fail("the supply nets differ")
other_changes = [line for line in set(other) ^ set(start_other) if not line.startswith(("VERSION", "DESIGN"))]
if other_changes:
    fail(f"{len(other_changes)} lines outside cells and nets differ, first {sorted(other_changes)[:3]}")


# driver of each input pin, and the outputs that are wired
def connections(net_table, component_table):
    drivers = {}
    wired_outputs = set()
    for name, (pins, _) in net_table.items():
        source = None
        for inst, pin in pins:
            if inst == "PIN" or pin in outputs.get(component_table.get(inst, ("",))[0], ()):
                source = (inst, pin)
        for inst, pin in pins:
            if inst != "PIN" and pin in outputs.get(component_table[inst][0], ()):
                wired_outputs.add((inst, pin))
            elif inst != "PIN":
                drivers[(inst, pin)] = source
    return drivers, wired_outputs


start_drivers, start_outputs = connections(start_nets, start_components)
drivers, wired_outputs = connections(nets, components)

changed_pins = collections.defaultdict(list)
for pin in set(start_drivers) | set(drivers):
    if start_drivers.get(pin) != drivers.get(pin):
        changed_pins[pin[0]].append(pin[1])
for pin in start_outputs ^ wired_outputs:
    changed_pins[pin[0]].append(pin[1])

# the map of the changed layout
spares = {}
with open(args.map) as map_file:
    for row in csv.DictReader(map_file):
        spares[row["instance"]] = row

# Other cells may change only where an input moves onto the output of a spare.
counts = collections.Counter()
for inst, pins in sorted(changed_pins.items()):
    if inst in spares:
        row = spares[inst]
        if row["state"] != "used" or not row["change"]:
            fail(f"spare {inst} is wired but the map gives it as {row['state']}")
            continue
        kind = "flops" if components[inst][0] in flops else "gates"
        counts[row["change"], kind] += 1
        continue
    for pin in pins:
        source = drivers.get((inst, pin))
        if source is None or source[0] not in spares or (inst, pin) in wired_outputs:
            fail(f"{inst}/{pin} of a cell that is no spare changed")

used = {name for name, row in spares.items() if row["state"] == "used"}
for name in sorted(used - set(changed_pins)):
    fail(f"spare {name} is used in the map but not wired")

changes = sorted({row["change"] for row in spares.values() if row["change"]})
for change in changes:
    gates = counts[change, "gates"]
    flop_count = counts[change, "flops"]
    print(f"check_spare_use: change {change}: {gates} spare gates, {flop_count} spare flops")
    if gates > args.max_gates:
        fail(f"change {change} takes {gates} spare gates, over {args.max_gates}")
    if flop_count > args.max_flops:
        fail(f"change {change} takes {flop_count} spare flops, over {args.max_flops}")

# wires of the nets outside the change
joined = set()
for name, (pins, _) in list(nets.items()) + list(start_nets.items()):
    if any(pin in changed_pins.get(inst, ()) for inst, pin in pins):
        joined.add(name)


# a net that left the layout under its name may stay under another, with the same driver
def net_driver(net_table, component_table, name):
    for inst, pin in net_table[name][0]:
        if inst == "PIN" or pin in outputs.get(component_table[inst][0], ()):
            return (inst, pin)
    return None


new_nets = set(nets) - set(start_nets)
lost_nets = set(start_nets) - set(nets)
new_drivers = {net_driver(nets, components, name): name for name in new_nets}
renamed = {}
for name in sorted(lost_nets):
    driver = net_driver(start_nets, start_components, name)
    if driver is not None and driver in new_drivers:
        renamed[name] = new_drivers[driver]
for old_name, new_name in sorted(renamed.items()):
    print(f"check_spare_use: net {old_name} is now {new_name}")
lost_nets -= set(renamed)
new_nets -= set(renamed.values())
rerouted = sorted(name for name in set(nets) & set(start_nets) - joined if nets[name] != start_nets[name])
print(f"check_spare_use: {len(joined)} nets joined by the change, {len(new_nets)} new, {len(renamed)} renamed, "
      f"{len(rerouted)} others rerouted, {len(lost_nets)} removed")
if lost_nets:
    fail(f"{len(lost_nets)} nets removed, first {sorted(lost_nets)[:5]}")
if rerouted:
    fail(f"{len(rerouted)} nets outside the change differ, first {rerouted[:5]}")

if failures:
    print(f"check_spare_use: FAIL ({len(failures)} findings)")
    sys.exit(1)
print("check_spare_use: PASS")

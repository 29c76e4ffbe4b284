import argparse
import collections
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="XOR two layouts layer by layer and fail on a difference outside the layers that may change.")
parser.add_argument("--start", required=True, help="GDS of the start layout")
parser.add_argument("--layout", required=True, help="GDS of the changed layout")
parser.add_argument("--top", required=True)
parser.add_argument("--may-differ", default="67/44,68/*,69/*,70/*,71/20,71/16,71/5",
                    help="layer/datatype pairs that may change, * for any datatype")
args = parser.parse_args()

# sky130 layer names for the report
names = {
    (64, 20): "nwell", (64, 18): "dnwell", (64, 44): "pwell", (64, 16): "nwell.pin", (64, 5): "nwell.label",
    (122, 16): "pwell.pin", (122, 5): "pwell.label",
    (65, 20): "diff", (65, 44): "tap", (65, 16): "diff.pin", (65, 6): "diff.label",
    (66, 20): "poly", (66, 44): "licon1", (66, 16): "poly.pin", (66, 5): "poly.label",
    (67, 20): "li1", (67, 44): "mcon", (67, 16): "li1.pin", (67, 5): "li1.label",
    (68, 20): "met1", (68, 44): "via", (68, 16): "met1.pin", (68, 5): "met1.label",
    (69, 20): "met2", (69, 44): "via2", (69, 16): "met2.pin", (69, 5): "met2.label",
    (70, 20): "met3", (70, 44): "via3", (70, 16): "met3.pin", (70, 5): "met3.label",
    (71, 20): "met4", (71, 44): "via4", (71, 16): "met4.pin", (71, 5): "met4.label",
    (72, 20): "met5", (72, 16): "met5.pin", (72, 5): "met5.label",
    (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (78, 44): "hvtp", (125, 44): "lvtn",
    (75, 20): "hvi", (81, 4): "areaid.sc", (236, 0): "prBoundary", (235, 4): "die area",
}


def layer_name(key):
    return f"{names.get(key, 'layer')} {key[0]}/{key[1]}"


allowed = []
for item in args.may_differ.split(","):
    layer, datatype = item.split("/")
    allowed.append((int(layer), None if datatype == "*" else int(datatype)))


def may_differ(key):
    return any(key[0] == layer and datatype in (None, key[1]) for layer, datatype in allowed)


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_layer_xor: no cell {args.top} in {path}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


start, start_top, start_layers = load(args.start)
changed, changed_top, changed_layers = load(args.layout)
if abs(start.dbu - changed.dbu) > 1e-12:
    sys.exit(f"check_layer_xor: database units differ ({start.dbu} and {changed.dbu})")
keys = sorted(set(start_layers) | set(changed_layers))


def cell_layers(layout, layers, cell):
    found = set()
    for key, index in layers.items():
        if not cell.bbox_per_layer(index).empty():
            found.add(key)
    return found


def own_region(layout, layers, cell, key):
    region = db.Region()
    if key in layers:
        region.insert(cell.shapes(layers[key]))
    return region


def instances(layout, cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        counts[(layout.cell(array.cell_index).name, str(array))] += 1
    return counts


# The layouts share their cells, so a layer can differ only through the top's
# own shapes, through cells of one name drawn differently, or through the
# instances that one top has and the other lacks. Those places are then XORed
# flat, and every other place of the die is equal by construction.
suspects = collections.defaultdict(list)
reasons = collections.defaultdict(set)

start_cells = {cell.name: cell for cell in start.each_cell() if cell.cell_index() != start_top.cell_index()}
changed_cells = {cell.name: cell for cell in changed.each_cell() if cell.cell_index() != changed_top.cell_index()}
redrawn = set()
for name in set(start_cells) & set(changed_cells):
    for key in keys:
        a = own_region(start, start_layers, start_cells[name], key)
        b = own_region(changed, changed_layers, changed_cells[name], key)
        if not (a ^ b).is_empty():
            redrawn.add(name)
            reasons[key].add(f"cell {name} drawn differently")
    if instances(start, start_cells[name]) != instances(changed, changed_cells[name]):
        redrawn.add(name)
        for key in cell_layers(start, start_layers, start_cells[name]) | cell_layers(changed, changed_layers, changed_cells[name]):
            reasons[key].add(f"cell {name} holds other instances")

start_instances = instances(start, start_top)
changed_instances = instances(changed, changed_top)
for (layout, top, layers, own, other) in ((start, start_top, start_layers, start_instances, changed_instances),
                                          (changed, changed_top, changed_layers, changed_instances, start_instances)):
    extra = own - other
    for instance in top.each_inst():
        array = instance.cell_inst
        cell = layout.cell(array.cell_index)
        entry = (cell.name, str(array))
        if extra[entry] > 0 or cell.name in redrawn:
            extra[entry] -= 1
            box = instance.bbox()
            for key in cell_layers(layout, layers, cell):
                suspects[key].append(box)

# XOR of the top's own shapes, and of the cells' shapes at the suspect places
def instance_shapes(layout, top, layers, key, window):
    region = db.Region()
    if key in layers:
        shapes = db.RecursiveShapeIterator(layout, top, layers[key], window, True)
        shapes.min_depth = 1
        region.insert(shapes)
    return region


differences = {}
for key in keys:
    difference = own_region(start, start_layers, start_top, key) ^ own_region(changed, changed_layers, changed_top, key)
    if key in suspects:
        window = db.Region(suspects[key]).merged()
        difference += instance_shapes(start, start_top, start_layers, key, window) \
            ^ instance_shapes(changed, changed_top, changed_layers, key, window)
    if not difference.is_empty():
        differences[key] = (difference.count(), difference.merged().area() * start.dbu * start.dbu)

print(f"check_layer_xor: {args.layout} against {args.start}, {len(keys)} layers")
failed = []
for key in keys:
    if key not in differences:
        continue
    count, area = differences[key]
    verdict = "may differ" if may_differ(key) else "MUST NOT DIFFER"
    print(f"check_layer_xor:   {layer_name(key):20s} {count:8d} shapes {area:12.3f} um2  {verdict}")
    if not may_differ(key):
        failed.append(layer_name(key))
equal = [layer_name(key) for key in keys if key not in differences]
print(f"check_layer_xor: equal on {len(equal)} layers: {', '.join(equal)}")
if failed:
    print(f"check_layer_xor: FAIL: {', '.join(failed)} differ")
    sys.exit(1)
print("check_layer_xor: PASS")

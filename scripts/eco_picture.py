import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the wires that a metal-only change adds over the outline and macros.")
parser.add_argument("--start", required=True, help="GDS of the start layout")
parser.add_argument("--layout", required=True, help="GDS of the changed layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True, help="PNG to write")
args = parser.parse_args()

start = db.Layout()
start.read(args.start)
changed = db.Layout()
changed.read(args.layout)
top = changed.cell(args.top)


def own(layout, layer):
    index = layout.find_layer(layer, 20)
    region = db.Region()
    if index is not None:
        region.insert(layout.cell(args.top).shapes(index))
    return region


# the picture: outline, macros, and the new wires of each metal
picture = db.Layout()
picture.dbu = changed.dbu
canvas = picture.create_cell(args.top)
outline = picture.layer(1, 0)
macros = picture.layer(2, 0)
canvas.shapes(outline).insert(top.bbox())
for instance in top.each_inst():
    if "sram" in changed.cell(instance.cell_index).name:
        canvas.shapes(macros).insert(instance.bbox())

added = 0
for metal in (68, 69, 70, 71):
    new_wires = own(changed, metal) - own(start, metal)
    # thin wires are widened so that they show at the scale of the die
    new_wires = new_wires.sized(int(2.0 / changed.dbu))
    canvas.shapes(picture.layer(metal, 0)).insert(new_wires)
    added += new_wires.count()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
styles = {(1, 0): ("#000000", 0), (2, 0): ("#c8c8c8", 1), (68, 0): ("#1f5fbf", 1), (69, 0): ("#d02020", 1),
          (70, 0): ("#209020", 1), (71, 0): ("#c07000", 1)}
for key, (color, filled) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{key[0]}/{key[1]}@1"
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(args.out, 1100, 700)
print(f"eco_picture: {added} shapes of new wire drawn in {args.out}")

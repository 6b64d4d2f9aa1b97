# Congestion map of a top stage: the router's overflow report over the die and the partitions (KLayout, offscreen)
#
# klayout -zz -r scripts/picture_congestion.py -rd def_file=DEF -rd lefs="LEF ..." -rd report=RPT -rd png=PNG -rd width=PX

import re

import klayout.db as db
import klayout.lay as lay

pixels = int(width)

# Partition sizes from their LEFs
sizes = {}
for path in lefs.split():
    text = open(path).read()
    for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M | re.S):
        sizes[macro] = (float(width), float(height))

# Die and placed partitions
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_box = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
partitions = []
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)\s[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", section):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        partitions.append((name, float(x) / units, float(y) / units, width, height))
if not partitions:
    raise SystemExit(f"picture_congestion: no partition of {sorted(sizes)} placed in {def_file}")

# Overflowing gcell edges, by how many tracks they lack
edges = []
for block in open(report).read().split("violation type:")[1:]:
    found = re.search(r"congestion:(\d+).*?bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", block, re.S)
    if not found:
        raise SystemExit(f"picture_congestion: unreadable entry in {report}: {block[:80]!r}")
    edges.append((int(found.group(1)), *[float(value) for value in found.groups()[1:]]))

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("congestion")
styles = [("die", "#ffffff", "#000000"), ("partition", "#e0e0e0", "#808080"),
          ("one", "#f58231", "#f58231"), ("more", "#e6194b", "#e6194b"), ("label", "#000000", "#000000")]
layers = {name: layout.layer(index + 1, 0) for index, (name, fill, frame) in enumerate(styles)}


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


cell.shapes(layers["die"]).insert(box(*die_box))
for name, x, y, width, height in partitions:
    cell.shapes(layers["partition"]).insert(box(x, y, x + width, y + height))
    cell.shapes(layers["label"]).insert(db.DText(name, db.DTrans(x + width / 2, y + height / 2)))
for overflow, x0, y0, x1, y1 in edges:
    grow = 1.5
    cell.shapes(layers["one" if overflow == 1 else "more"]).insert(box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, (name, fill, frame) in enumerate(styles):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-font": "0",
                   "default-font-size": "1", "text-color": "#000000", "cell-box-visible": "false"}.items():
    view.set_config(key, value)
area = box(die_box[0] - 5, die_box[1] - 5, die_box[2] + 5, die_box[3] + 5)
height = int(pixels * area.height() / area.width())
view.save_image_with_options(png, pixels, height, 0, 0, 0, area, False)
print(f"picture_congestion: {len(edges)} overflowing edges, {sum(edge[0] for edge in edges)} tracks short, {png}")

# Floorplan review pictures of a routed DEF: cells by unit, and the clock tree (KLayout, offscreen)

import os
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units by instance-name prefix
BLUE, ORANGE, GREEN, PURPLE, PINK, BROWN, CYAN, TEAL = "#4363d8", "#f58231", "#3cb44b", "#911eb4", "#fabed4", "#9a6324", "#42d4f4", "#469990"
UNITS = {
    "fas_slice": [
        ("u_ingress", r"u_ingress\.", BLUE),
        ("u_context", r"u_context\.", ORANGE),
        ("u_slot_table", r"u_slot_table\.", GREEN),
        ("u_bank_even", r"u_bank_even\.", PURPLE),
        ("u_bank_odd", r"u_bank_odd\.", PINK),
        ("u_descriptor", r"u_descriptor\.", BROWN),
        ("u_egress FIFOs (g_phase[*].u_queue)", r"u_egress\.g_phase\[\d+\]\.u_queue\.", TEAL),
        ("u_egress, the rest", r"u_egress\.", CYAN),
    ],
    "fas_sched": [
        ("u_issue", r"u_issue\.", BLUE),
        ("u_book", r"u_book\.", ORANGE),
        ("u_seq", r"u_seq\.", GREEN),
        ("g_desc[0..3] queues", r"g_desc\[", PURPLE),
        ("g_bank[0..3] credit banks", r"g_bank\[", CYAN),
    ],
    "fas_top": [
        ("plane frame counters, the 1.1 ECO", r"counters_|u_ahb\.plane_f|u_crossbar\.plane_first", PINK),
        ("u_crossbar crossbar", r"u_crossbar\.", CYAN),
        ("gen_credit[0..7] credit intake", r"gen_credit\[", GREEN),
        ("u_ahb AHB slave", r"u_ahb\.", PURPLE),
        ("u_reset reset", r"u_reset\.", ORANGE),
        ("gen_pipe[0..3] pipeline flops", r"gen_pipe\[", BLUE),
    ],
}
OWN_COLOR = "#bfef45"
LOOSE_COLOR = "#c8c8c8"
HOLD_COLOR = "#000000"
REPAIR_COLOR = "#ffe119"
SPARE_COLOR = "#f032e6"
CLOCK_COLOR = "#e6194b"
TRUNK_COLOR = "#800000"
GATE_COLOR = "#f58231"
MACRO_FILL = "#e8e8e8"
PARTITION_FILL = "#f4f4f4"
DIM_COLOR = "#d4d4d4"
METAL_COLORS = ["#808080", "#4363d8", "#3cb44b", "#911eb4", "#42d4f4", "#9a6324", "#f032e6", "#808000", "#000075"]

LOGIC_NAME = re.compile(r"_\d+_$|remap\d+$")
HOLD_NAME = re.compile(r"hold\d+$")
SPARE_NAME = re.compile(r"spare_\d+_|version_partner_")
REPAIR_NAME = re.compile(r"(rebuffer|split|input|output|load_slew|max_length|max_cap|max_fanout|wire|repeater)\d+$")
TRUNK_NAME = re.compile(r"clock_")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

lefs = os.environ["PICTURE_LEFS"].split()
def_path = os.environ["PICTURE_DEF"]
width = int(os.environ["PICTURE_WIDTH"])
placement_png = os.environ["PICTURE_PLACEMENT_PNG"]
clock_png = os.environ["PICTURE_CLOCK_PNG"]


def unescape(name):
    return name.replace("\\", "")


# Library classes, sizes and pin directions
master_class = {}
master_size = {}
master_outputs = defaultdict(set)
master_inputs = defaultdict(set)
for path in lefs:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro:
                (master_outputs if words[1] == "OUTPUT" else master_inputs)[macro].add(pin)
            elif words[:1] == ["CLASS"] and macro and macro not in master_class:
                master_class[macro] = " ".join(w for w in words[1:] if w != ";")
            elif words[:1] == ["SIZE"] and macro and macro not in master_size:
                master_size[macro] = (float(words[1]), float(words[3]))

# Layout with instance names and net names as properties
INST_KEY = 1
NET_KEY = 2
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_inst_names = True
config.inst_property_name = INST_KEY
config.produce_net_names = True
config.net_property_name = NET_KEY
design = db.Layout()
design.read(def_path, options)
top = design.top_cell()
level = top.name
dbu = design.dbu
die = top.bbox_per_layer(design.find_layer(db.LayerInfo("OUTLINE")))
if die.empty():
    raise RuntimeError(f"no DIEAREA in {def_path}")
if level not in UNITS:
    raise RuntimeError(f"no units are defined for {level}")

# Connectivity and clock nets from the DEF
net_pins = {}
clock_nets = set()
with open(def_path) as source:
    for line in source:
        if line.startswith("NETS"):
            break
    name = None
    for line in source:
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            name = unescape(text.split()[1])
            net_pins[name] = []
            listing = True
            text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
        if name is None:
            continue
        if listing:
            head, plus, _ = text.partition("+")
            net_pins[name] += [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "PIN"]
            listing = not plus
        if "+ USE CLOCK" in text:
            clock_nets.add(name)
if not net_pins:
    raise RuntimeError(f"no NETS section in {def_path}")

inst_nets = defaultdict(list)
inst_pins = defaultdict(dict)
for net, pins in net_pins.items():
    for inst, pin in pins:
        inst_nets[inst].append(net)
        inst_pins[inst][pin] = net
net_pins = {net: [inst for inst, _ in pins] for net, pins in net_pins.items()}

# Instance boxes from the placement and the library size, because the
# reader leaves the library cells empty
instances = {}
for inst in top.each_inst():
    name = inst.property(INST_KEY)
    if name is not None:
        master = inst.cell.name
        cell_width, cell_height = master_size[master]
        box = db.Box(0, 0, round(cell_width / dbu), round(cell_height / dbu))
        instances[unescape(str(name))] = (master, inst.trans * box)
blocks = {n: v for n, v in instances.items() if master_class.get(v[0]) == "BLOCK"}
physical = {n for n, v in instances.items() if master_class.get(v[0], "").startswith(PHYSICAL_CLASSES)}

# Nets that the router was given as signal can still carry the clock, as
# between the top's trunk buffers. The clock net set grows through every
# cell with a single input until no net is added.
stages = {}
for name, pins in inst_pins.items():
    if name in instances and name not in blocks:
        master = instances[name][0]
        inputs = [net for pin, net in pins.items() if pin in master_inputs[master]]
        outputs = [net for pin, net in pins.items() if pin in master_outputs[master]]
        if len(inputs) == 1 and len(outputs) == 1:
            stages[name] = (inputs[0], outputs[0])
marked = len(clock_nets)
while True:
    for net_in, net_out in stages.values():
        if net_in in clock_nets or net_out in clock_nets:
            clock_nets.update((net_in, net_out))
    if len(clock_nets) == marked:
        break
    marked = len(clock_nets)

# Clock tree cells have two or more pins on clock nets
clock_cells = set()
for name, nets in inst_nets.items():
    if name in instances and name not in blocks and sum(net in clock_nets for net in nets) >= 2:
        clock_cells.add(name)
clock_gates = {n for n in clock_cells if instances[n][0].startswith("ICG")}
clock_buffers = clock_cells - clock_gates

# Unit of every standard cell
unit_rules = [(label, re.compile(pattern)) for label, pattern, _ in UNITS[level]]
OWN = f"{level} registers outside submodules"
LOOSE = "logic without a unit"
HOLD = "hold buffers (hold*)"
REPAIR = "repeaters, repair and port buffers"
SPARE = "spare cells and version partners"
CLOCK = "clock buffers"
unit_of = {}
kind_of = {}
own_prefixes = Counter()
for name, (master, _) in instances.items():
    if name in blocks or name in physical:
        continue
    if name in clock_buffers:
        kind_of[name] = CLOCK
        continue
    if SPARE_NAME.match(name):
        kind_of[name] = SPARE
        continue
    for label, rule in unit_rules:
        if rule.match(name):
            unit_of[name] = label
            break
    else:
        if HOLD_NAME.match(name):
            kind_of[name] = HOLD
        elif REPAIR_NAME.match(name):
            kind_of[name] = REPAIR
        elif not LOGIC_NAME.match(name):
            unit_of[name] = OWN
            own_prefixes[re.split(r"[\[.$]", name)[0]] += 1

# Unnamed logic and buffers take the unit that their nets connect to most.
# Clock and very wide nets (reset, scan enable) are left out, because they
# would pull every cell towards whatever unit holds the most flops.
named = dict(unit_of)
floating = [n for n in instances if n not in named and n not in blocks and n not in physical and n not in clock_buffers]
for _ in range(40):
    found = {}
    for name in floating:
        if name in unit_of:
            continue
        score = Counter()
        for net in inst_nets.get(name, ()):
            pins = net_pins[net]
            if net in clock_nets or len(pins) > 64:
                continue
            for other in pins:
                if other != name and other in unit_of:
                    score[unit_of[other]] += 1.0 / (len(pins) - 1)
        if score:
            found[name] = score.most_common(1)[0][0]
    if not found:
        break
    unit_of.update(found)

for name in floating:
    if name not in kind_of:
        kind_of[name] = unit_of.get(name, LOOSE)
for name, label in named.items():
    kind_of[name] = label

# Picture layout
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(level)
styles = []


def style(fill, frame=None, line=1):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame or fill, line))
    return index


def darker(color, factor=0.7):
    value = int(color[1:], 16)
    parts = [int(((value >> shift) & 0xFF) * factor) for shift in (16, 8, 0)]
    return "#%02x%02x%02x" % tuple(parts)


CHAR_PX = 13
LINE_PX = 34
MARGIN_PX = 24
LEGEND_PX = 760


def frame(entries, title_lines):
    """Picture box with the die at the given width and the legend on its right."""
    scale = die.width() * dbu / width
    margin = MARGIN_PX * scale / dbu
    height_px = max(die.height() * dbu / scale + 2 * MARGIN_PX, (len(entries) + len(title_lines) + 2) * LINE_PX)
    left = die.left - margin
    bottom = die.top + margin - height_px * scale / dbu
    total_px = width + LEGEND_PX + 3 * MARGIN_PX
    area = db.DBox(left * dbu, bottom * dbu, left * dbu + total_px * scale, bottom * dbu + height_px * scale)
    return area, scale, total_px, int(round(height_px))


def legend(entries, title_lines, scale, text_layer):
    x = die.right + 2 * MARGIN_PX * scale / dbu
    right = x + (LEGEND_PX - MARGIN_PX) * scale / dbu
    y = die.top
    step = LINE_PX * scale / dbu
    swatch = 20 * scale / dbu
    for caption in title_lines:
        canvas.shapes(text_layer).insert(text(caption, db.Trans(int(x), int(y - step / 2)), db.HAlign.HAlignLeft))
        y -= step
    y -= step / 2
    for caption, count, layer in entries:
        middle = y - step / 2
        if layer is not None:
            canvas.shapes(layer).insert(db.Box(int(x), int(middle - swatch / 2), int(x + swatch), int(middle + swatch / 2)))
        canvas.shapes(text_layer).insert(text(caption, db.Trans(int(x + swatch + CHAR_PX * scale / dbu), int(middle)), db.HAlign.HAlignLeft))
        if count is not None:
            canvas.shapes(text_layer).insert(text(f"{count:,}" if isinstance(count, int) else count, db.Trans(int(right), int(middle)), db.HAlign.HAlignRight))
        y -= step


def label_block(name, master, box, scale, text_layer):
    """Instance name wrapped at its dots to fit inside the block."""
    columns = max(6, int(box.width() * dbu / scale / CHAR_PX) - 1)
    lines = [""]
    for part in re.split(r"(?<=\.)", f"{name} ({master})" if master else name):
        if lines[-1] and len(lines[-1]) + len(part) > columns:
            lines.append("")
        lines[-1] += part
    step = 22 * scale / dbu
    center = box.center()
    for row, caption in enumerate(lines):
        y = center.y + (len(lines) - 1) * step / 2 - row * step
        canvas.shapes(text_layer).insert(text(caption, db.Trans(int(center.x), int(y)), db.HAlign.HAlignCenter))


def text(string, trans, align):
    label = db.Text(string, trans)
    label.halign = align
    label.valign = db.VAlign.VAlignCenter
    return label


def render(path, area, width_px, height_px):
    view = lay.LayoutView()
    view.show_layout(picture.dup(), False)
    view.max_hier()
    view.clear_layers()
    for index, fill, edge, line in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{picture.get_info(index).layer}/0"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(edge[1:], 16)
        node.dither_pattern = 0
        node.width = line
        node.marked = False
        view.insert_layer(view.end_layers(), node)
    for key, value in {
        "background-color": "#ffffff",
        "grid-visible": "false",
        "grid-show-ruler": "false",
        "text-font": "0",
        "default-font-size": "3",
        "text-color": "auto",
        "cell-box-visible": "false",
    }.items():
        view.set_config(key, value)
    view.save_image_with_options(path, width_px, height_px, 0, 0, 0, area, False)


def die_outline(layer):
    canvas.shapes(layer).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.left, die.top), db.Point(die.right, die.top), db.Point(die.right, die.bottom), db.Point(die.left, die.bottom)], 0))


def block_label(name):
    master = instances[name][0]
    return master if level == "fas_top" else None


size = f"{die.width() * dbu:.1f} x {die.height() * dbu:.1f} um"
source = os.path.relpath(def_path)
counts = Counter(kind_of.values())
named_counts = Counter(kind_of[n] for n in named)

# Placement picture
outline = style("#000000")
partition_layer = style(PARTITION_FILL, "#000000", line=3)
macro_layer = style(MACRO_FILL, "#303030", line=2)
kind_layers = {}
entries = []
for label, _, color in UNITS[level]:
    if counts[label]:
        kind_layers[label] = style(color, darker(color))
        entries.append((label, counts[label], kind_layers[label]))
if counts[OWN]:
    kind_layers[OWN] = style(OWN_COLOR, darker(OWN_COLOR))
    shown = ", ".join(prefix for prefix, _ in own_prefixes.most_common(3))
    entries.append((f"own registers: {shown}, ...", counts[OWN], kind_layers[OWN]))
for label, color in ((LOOSE, LOOSE_COLOR), (CLOCK, CLOCK_COLOR), (HOLD, HOLD_COLOR), (REPAIR, REPAIR_COLOR), (SPARE, SPARE_COLOR)):
    if counts[label]:
        kind_layers[label] = style(color, darker(color, 0.8))
        entries.append((label, counts[label], kind_layers[label]))
macros = {n for n in blocks if level != "fas_top"}
partitions = {n for n in blocks if level == "fas_top"}
if macros:
    entries.append(("SRAM macros", len(macros), macro_layer))
if partitions:
    entries.append(("partitions", len(partitions), partition_layer))
text_layer = style("#000000", line=0)
entries.insert(0, ("unit", "cells", None))
title = [f"{level} placement, {size}", source]
area, scale, width_px, height_px = frame(entries, title)

# Blocks go under the cells, labels over them
die_outline(outline)
for name in sorted(blocks):
    canvas.shapes(partition_layer if name in partitions else macro_layer).insert(instances[name][1])
for name, kind in kind_of.items():
    canvas.shapes(kind_layers[kind]).insert(instances[name][1])
for name in sorted(blocks):
    label_block(name, block_label(name), instances[name][1], scale, text_layer)
legend(entries, title, scale, text_layer)
render(placement_png, area, width_px, height_px)
for label, count in counts.most_common():
    print(f"placement {level}: {label}: {count} cells, {named_counts[label]} by name")

# Clock picture
canvas.clear()
styles.clear()
outline = style("#000000")
dim_layer = style("#f2f2f2", DIM_COLOR)
partition_layer = style(PARTITION_FILL, "#606060", line=2)
macro_layer = style(MACRO_FILL, "#606060", line=2)

metal_shapes = defaultdict(list)
for index in design.layer_indexes():
    info = design.get_info(index)
    match = re.fullmatch(r"M(\d+)", info.name or "")
    if not match:
        continue
    for shape in top.shapes(index).each():
        net = shape.property(NET_KEY)
        if net is not None and unescape(str(net)) in clock_nets:
            metal_shapes[int(match.group(1))].append(shape.polygon)
metal_layers = {}
for metal in sorted(metal_shapes):
    metal_layers[metal] = style(METAL_COLORS[(metal - 1) % len(METAL_COLORS)], line=2)

trunk = {n for n in clock_buffers if TRUNK_NAME.match(n)}
tree = clock_buffers - trunk
cell_layers = []
entries = []
for label, cells, color in (("clock trunk buffers (clock_*)", trunk, TRUNK_COLOR),
                            ("clock tree buffers", tree, CLOCK_COLOR),
                            ("clock gates (ICG)", clock_gates, GATE_COLOR)):
    if cells:
        layer = style(color, darker(color))
        cell_layers.append((layer, cells))
        entries.append((label, len(cells), layer))
for metal, layer in metal_layers.items():
    entries.append((f"clock wires on M{metal}", None, layer))
entries.append(("other standard cells", None, dim_layer))
if macros:
    entries.append(("SRAM macros", len(macros), macro_layer))
if partitions:
    entries.append(("partitions", len(partitions), partition_layer))
text_layer = style("#000000", line=0)
entries.insert(0, (f"{len(clock_nets)} clock nets", "cells", None))
title = [f"{level} clock tree, {size}", source]
area, scale, width_px, height_px = frame(entries, title)

die_outline(outline)
for name in sorted(blocks):
    canvas.shapes(partition_layer if name in partitions else macro_layer).insert(instances[name][1])
for name in kind_of:
    if name not in clock_cells:
        canvas.shapes(dim_layer).insert(instances[name][1])
for metal, layer in metal_layers.items():
    for polygon in metal_shapes[metal]:
        canvas.shapes(layer).insert(polygon)
# Clock cells are drawn at least MARKER_PX wide, so that they show at the top's scale
MARKER_PX = 10
reach = MARKER_PX * scale / dbu / 2
for layer, cells in cell_layers:
    for name in cells:
        box = instances[name][1]
        center = box.center()
        canvas.shapes(layer).insert(box + db.Box(int(center.x - reach), int(center.y - reach), int(center.x + reach), int(center.y + reach)))
for name in sorted(blocks):
    label_block(name, block_label(name), instances[name][1], scale, text_layer)
legend(entries, title, scale, text_layer)
render(clock_png, area, width_px, height_px)
print(f"clock {level}: {len(clock_nets)} nets, {len(trunk)} trunk buffers, {len(tree)} tree buffers, {len(clock_gates)} gates")

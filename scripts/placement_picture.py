# Placement picture of ilkn_bridge: cells by unit, macros, M7 bands and pin groups
#
# klayout -zz -r scripts/placement_picture.py -rd def_file=DEF -rd png_file=PNG
#   -rd lefs=A.lef:B.lef -rd config=flow/config.tcl [-rd width=1600]

import re
import time
from collections import Counter

import pya

started = time.time()
lef_files = [path for path in lefs.split(":") if path]
image_width = int(globals().get("width", 1600))

# Settings of the M7 reservation
settings = {}
with open(config) as handle:
    for line in handle:
        match = re.match(r"\s*set\s+(\w+)\s+([\w.]+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
reserved_layer = settings["reserved_layer"]
reserved_bands = int(settings["reserved_bands"])
spare_prefix = settings["spare_prefix"]

# Master sizes and blocks
sizes = {}
blocks = set()
for path in lef_files:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)

# Units, in legend order
units = [
    ("receive", "port receive", 0x1f5fbf, r"g_port\[\d+\]\.u_port_rx\."),
    ("transmit", "port transmit", 0x4cc9e0, r"g_port\[\d+\]\.u_port_tx\."),
    ("ingress", "ingress", 0x2ca02c, r"g_port\[\d+\]\.u_ingress_buffer\."),
    ("merge", "merge", 0xff7f0e, r"u_merge\."),
    ("split", "split", 0xd62728, r"u_split\."),
    ("egress", "egress", 0x9467bd, r"g_port\[\d+\]\.u_egress_buffer\."),
    ("csr", "register block", 0xbcbd22, r"u_csr\."),
    ("clock", "clock hub", 0xe7298a, r"u_clock_reset\.|clkbuf|clock_|clk_|scan_clock"),
    ("spare", "spare cell", 0x5c3317, re.escape(spare_prefix)),
    ("repair", "no unit", 0xc4c4c4, r"(hold|rebuffer|load_slew|input|output|wire|port_buffer)\d+$"),
]
unit_patterns = [(key, re.compile(pattern)) for key, _, _, pattern in units]
physical = re.compile(r"FILLER|DECAP|TAP|PHY_EDGE")

# DEF
cells = []
pins = []
bands = []
nets = []
index_of = {}
pair = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
section = None
statement = []
members = None
dbu = 1000.0
die = None
with open(def_file) as handle:
    for line in handle:
        if section == "NETS":
            if line.startswith("END NETS"):
                section = None
                continue
            if line.lstrip().startswith("- "):
                members = []
            if members is None:
                continue
            plus = line.find("+")
            header = line if plus < 0 else line[:plus]
            members += [index_of[name] for name in pair.findall(header) if name in index_of]
            if plus >= 0 or line.rstrip().endswith(";"):
                nets.append(members)
                members = None
            continue

        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            section = None
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
            elif words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(word) / dbu for word in words if re.match(r"-?\d+$", word)]
            continue

        statement += words
        if statement[-1] != ";":
            continue
        tokens, statement = statement, []
        if section == "COMPONENTS":
            name, master = tokens[1].replace("\\", ""), tokens[2]
            status = [i for i, token in enumerate(tokens) if token in ("PLACED", "FIXED")]
            if not status or physical.match(name) or physical.match(master):
                continue
            i = status[0]
            index_of[tokens[1]] = len(cells)
            cells.append((name, master, float(tokens[i + 2]) / dbu, float(tokens[i + 3]) / dbu, tokens[i + 5]))
        elif section == "PINS":
            status = [i for i, token in enumerate(tokens) if token in ("PLACED", "FIXED")]
            if not status or "SPECIAL" in tokens:
                continue
            i = status[0]
            pins.append((tokens[1], float(tokens[i + 2]) / dbu, float(tokens[i + 3]) / dbu))
        elif section == "BLOCKAGES" and tokens[1:3] == ["LAYER", reserved_layer]:
            numbers = [float(token) / dbu for token in tokens if re.match(r"-?\d+$", token)]
            bands.append(numbers[:4])

if len(bands) != reserved_bands:
    print("placement_picture: %d %s bands in the DEF, %d in the settings" % (len(bands), reserved_layer, reserved_bands))
print("placement_picture: read %d cells, %d pins, %d nets in %.0f s" % (len(cells), len(pins), len(nets), time.time() - started))

# Units by name
named = []
for name, master, _, _, _ in cells:
    unit = None
    for key, pattern in unit_patterns:
        if pattern.match(name):
            unit = key
            break
    named.append(unit)

# Units of unnamed cells
# Synthesis keeps hierarchical names only on flops and macros, so the gates
# between them carry plain numbers. Each such gate takes the unit that most of
# its neighbours through nets of small fanout hold, round by round outwards
# from the named cells. Repair buffers pass units on but are still drawn grey;
# clock cells pass none, since their nets span all units.
fanout_limit = 16
label = [None if unit == "repair" else unit for unit in named]
cell_nets = [[] for _ in cells]
for net, net_members in enumerate(nets):
    if len(net_members) <= fanout_limit:
        for i in net_members:
            cell_nets[i].append(net)
open_cells = [i for i, unit in enumerate(label) if unit is None]
rounds = 0
while open_cells:
    votes = {}
    found = {}
    for i in open_cells:
        tally = Counter()
        for net in cell_nets[i]:
            if net not in votes:
                votes[net] = Counter(label[j] for j in nets[net] if label[j] not in (None, "clock"))
            tally.update(votes[net])
        if tally:
            found[i] = tally.most_common(1)[0][0]
    if not found:
        break
    for i, unit in found.items():
        label[i] = unit
    open_cells = [i for i in open_cells if i not in found]
    rounds += 1
drawn = ["repair" if named[i] == "repair" or label[i] is None else label[i] for i in range(len(cells))]
unnamed = sum(1 for unit in named if unit is None)
print("placement_picture: %d of %d unnamed cells placed in a unit after %d rounds"
      % (unnamed - sum(1 for i in open_cells if named[i] is None), unnamed, rounds))

# Layout, in um
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
unit_layers = {key: layout.layer(number + 1, 0) for number, (key, _, _, _) in enumerate(units)}
band_layer = layout.layer(20, 0)
band_edge_layer = layout.layer(21, 0)
die_layer = layout.layer(22, 0)
macro_layer = layout.layer(23, 0)
pin_layer = layout.layer(24, 0)
text_layer = layout.layer(25, 0)
spare_group_layer = layout.layer(26, 0)
generator = pya.TextGenerator.default_generator()
text_height = 4.0
text_scale = text_height / (generator.text("M", layout.dbu).bbox().height() * layout.dbu)


def add_text(text, x, y, align="left", rotate=False):
    region = generator.text(text.upper(), layout.dbu, text_scale)
    box = region.bbox()
    shift_x = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[align]
    region.move(shift_x, -box.height() // 2)
    if rotate:
        region.transform(pya.Trans(pya.Trans.R90))
    region.move(round(x / layout.dbu), round(y / layout.dbu))
    top.shapes(text_layer).insert(region)


def um_box(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2).to_itype(layout.dbu)


top.shapes(die_layer).insert(um_box(*die))
for x1, y1, x2, y2 in bands:
    top.shapes(band_layer).insert(um_box(x1, y1, x2, y2))
    top.shapes(band_edge_layer).insert(um_box(x1, y1, x2, y2))

# Cells and macros
for i, (name, master, x, y, orient) in enumerate(cells):
    width, height = sizes.get(master, (0.054, 0.27))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master in blocks:
        top.shapes(macro_layer).insert(um_box(x, y, x + width, y + height))
        match = re.match(r"g_port\[(\d+)\]\.u_(\w+?)(_buffer)?\.u_memory_?(\w*)\.", name)
        text = " ".join(["port", match.group(1), match.group(2), match.group(4)]) if match else name
        add_text(text.strip(), x + width / 2, y + height / 2, "centre", rotate=True)
    else:
        top.shapes(unit_layers[drawn[i]]).insert(um_box(x, y, x + width, y + height))

# Spare groups
# Each group is outlined where its cells lie, at least spare_marker um across,
# so that a group of a few sites still shows.
spare_marker = 5.0
spare_group = re.compile(re.escape(spare_prefix) + r"(\d+)_")
group_boxes = {}
for name, master, x, y, orient in cells:
    match = spare_group.match(name)
    if match:
        width, height = sizes.get(master, (0.054, 0.27))
        box = pya.DBox(x, y, x + width, y + height)
        group = match.group(1)
        group_boxes[group] = group_boxes[group] + box if group in group_boxes else box
for box in group_boxes.values():
    grow_x = max(0.0, (spare_marker - box.width()) / 2) + 0.5
    grow_y = max(0.0, (spare_marker - box.height()) / 2) + 0.5
    top.shapes(spare_group_layer).insert(box.enlarged(grow_x, grow_y).to_itype(layout.dbu))
print("placement_picture: %d spare groups" % len(group_boxes))

# Pin groups
# Runs of pins of one group along an edge are outlined one by one, since the
# west edge puts clk_core in the middle of the AXI pins; the longest run of each
# group carries its label.
pin_groups = [
    (r"mac(\d+)_(rx|tx)_", r"mac\1 \2"),
    (r"ilkn_(rx|tx)_", r"ilkn \1"),
    (r"s_axi_", "axi"),
    (r"rst_", "reset"),
    (r"(scan_en|scan_in|scan_out|test_mode)", "scan"),
    (r"(clk_core|scan_clk|clk_port_out|clk_half_out)$", r"\1"),
]
edges = {"north": [], "south": [], "west": [], "east": []}
for name, x, y in pins:
    group = None
    for pattern, template in pin_groups:
        match = re.match(pattern, name)
        if match:
            group = match.expand(template)
            break
    if group is None:
        continue
    if y >= die[3] - 1.0:
        edges["north"].append((x, group))
    elif y <= die[1] + 1.0:
        edges["south"].append((x, group))
    elif x <= die[0] + 1.0:
        edges["west"].append((y, group))
    else:
        edges["east"].append((y, group))

pin_depth = 2.5
label_gap = 1.5
for edge, edge_pins in edges.items():
    runs = []
    for position, group in sorted(edge_pins):
        if runs and runs[-1][0] == group:
            runs[-1][2] = position
        else:
            runs.append([group, position, position])
    longest = {}
    for group, start, end in runs:
        if group not in longest or end - start > longest[group][1] - longest[group][0]:
            longest[group] = (start, end)

    # Labels
    # Along north and south, a label that would touch another moves one tier
    # out, longest groups first; along west and east it slides along the edge.
    placed = []
    if edge in ("north", "south"):
        for group, (start, end) in sorted(longest.items(), key=lambda item: item[1][1] - item[1][0], reverse=True):
            centre = (start + end) / 2
            half = generator.text(group.upper(), layout.dbu, text_scale).bbox().width() * layout.dbu / 2 + label_gap / 2
            tier = 0
            while any(other == tier and centre - half < high and centre + half > low
                      for low, high, other, _, _, _ in placed):
                tier += 1
            placed.append((centre - half, centre + half, tier, group, centre, centre))
    else:
        for group, (start, end) in sorted(longest.items(), key=lambda item: sum(item[1])):
            anchor = (start + end) / 2
            centre = anchor
            if placed and centre - text_height / 2 - label_gap < placed[-1][1]:
                centre = placed[-1][1] + label_gap + text_height / 2
            placed.append((centre - text_height / 2, centre + text_height / 2, 0, group, anchor, centre))

    for group, start, end in runs:
        start, end = start - 0.4, end + 0.4
        if edge == "north":
            box = um_box(start, die[3], end, die[3] + pin_depth)
        elif edge == "south":
            box = um_box(start, die[1] - pin_depth, end, die[1])
        elif edge == "west":
            box = um_box(die[0] - pin_depth, start, die[0], end)
        else:
            box = um_box(die[2], start, die[2] + pin_depth, end)
        top.shapes(pin_layer).insert(box)

    for _, _, tier, group, anchor, centre in placed:
        lift = 1.0 + tier * (text_height + 1.5)
        if edge == "north":
            add_text(group, centre, die[3] + pin_depth + lift + text_height / 2, "centre")
            leader = [(anchor, die[3] + pin_depth), (centre, die[3] + pin_depth + lift)]
        elif edge == "south":
            add_text(group, centre, die[1] - pin_depth - lift - text_height / 2, "centre")
            leader = [(anchor, die[1] - pin_depth), (centre, die[1] - pin_depth - lift)]
        elif edge == "west":
            add_text(group, die[0] - pin_depth - 3.0, centre, "right")
            leader = [(die[0] - pin_depth, anchor), (die[0] - pin_depth - 2.0, centre)]
        else:
            add_text(group, die[2] + pin_depth + 3.0, centre, "left")
            leader = [(die[2] + pin_depth, anchor), (die[2] + pin_depth + 2.0, centre)]
        path = pya.DPath([pya.DPoint(*point) for point in leader], 0.25)
        top.shapes(pin_layer).insert(path.to_itype(layout.dbu))

# Legend below the die, two rows
legend = [(key, title) for key, title, _, _ in units]
legend += [("band", "reserved %s band" % reserved_layer), ("macro", "SRAM macro"), ("group", "spare group")]
columns = (len(legend) + 1) // 2
legend_left = top.dbbox().left
column_width = (die[2] - legend_left) / columns
legend_top = top.dbbox().bottom - 2.0 - text_height / 2
for n, (key, title) in enumerate(legend):
    x = legend_left + (n % columns) * column_width
    y = legend_top - (n // columns) * (text_height + 3.0)
    swatch = um_box(x, y - text_height / 2, x + 2 * text_height, y + text_height / 2)
    if key == "band":
        top.shapes(band_layer).insert(swatch)
        top.shapes(band_edge_layer).insert(swatch)
    elif key == "macro":
        top.shapes(macro_layer).insert(swatch)
    elif key == "group":
        top.shapes(spare_group_layer).insert(swatch)
    else:
        top.shapes(unit_layers[key]).insert(swatch)
    add_text(title, x + 2 * text_height + 1.5, y)

# View
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
# Later layers cover earlier ones: bands and repair cells under the unit
# cells, outlines and text on top
styles = [(band_layer, 0xdbe9f6, 0xdbe9f6, 0, 1)]
styles += sorted(((unit_layers[key], colour, colour, 0, 1) for key, _, colour, _ in units),
                 key=lambda style: style[0] != unit_layers["repair"])
styles += [
    (macro_layer, 0xf2f2f2, 0x303030, 0, 2),
    (band_edge_layer, 0x4a90c8, 0x4a90c8, 1, 1),
    (die_layer, 0x000000, 0x000000, 1, 2),
    (spare_group_layer, 0x5c3317, 0x5c3317, 1, 2),
    (pin_layer, 0xd8d8d8, 0x303030, 0, 1),
    (text_layer, 0x000000, 0x000000, 0, 1),
]
for layer, fill, frame, dither, line_width in styles:
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

view.max_hier()
frame = top.dbbox().enlarged(4.0, 4.0)
image_height = int(round(image_width * frame.height() / frame.width()))
view.save_image_with_options(png_file, image_width, image_height, 0, 2, 0, frame, False)
print("placement_picture: %s, %d x %d px, %.0f s" % (png_file, image_width, image_height, time.time() - started))

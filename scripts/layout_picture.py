# Layout picture of a DEF

import collections
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

flow_home, def_path, png_path = sys.argv[1:4]
start = time.time()


def fail(message):
    print(f"layout_picture: ERROR {message}")
    sys.exit(1)


def progress(message):
    print(f"layout_picture: {message} ({time.time() - start:.1f} s)")


# check the inputs
lef_dir = f"{flow_home}/platforms/asap7/lef"
lef_files = [
    f"{lef_dir}/asap7_tech_1x_201209.lef",
    f"{lef_dir}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{lef_dir}/fakeregfile_32x46.lef",
]
for path in [def_path] + lef_files:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# read the site, cell and macro sizes
size = {}
for path in lef_files:
    owner = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                owner = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and owner:
                size[owner] = (float(words[1]), float(words[3]))

# read components, pins and net connections of the DEF
progress(f"reading {def_path}")
units_per_um = None
die = None
rows = []
components = {}
pins = []
nets = []
placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
with open(def_path) as stream:
    section = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "UNITS":
                units_per_um = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif section == "COMPONENTS" and words[0] == "-":
            found = placement.search(line)
            if found:
                components[words[1]] = (words[2], int(found[1]), int(found[2]), found[3])
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "signal": "USE SIGNAL" in line}
                pins.append(pin)
            found = placement.search(line)
            if found:
                pin["x"], pin["y"] = int(found[1]), int(found[2])
        elif section == "NETS" and words[0] == "-":
            connections = []
            while True:
                index = 0
                while index < len(words) and words[index] not in ("+", ";"):
                    if words[index] == "(":
                        connections.append((words[index + 1], words[index + 2]))
                        index += 4
                    else:
                        index += 1
                if index < len(words):
                    break
                words = next(stream).split()
            nets.append((line.split()[1], connections))
if units_per_um is None or die is None or not rows or not components or not nets:
    fail(f"{def_path} has no units, die area, rows, components or nets")
progress(f"{len(components)} components, {len(pins)} pins, {len(nets)} nets")

# find the core from the rows
for site, x, y, count, step in rows:
    if site not in size:
        fail(f"no LEF size for site {site}")
core = [
    min(x for site, x, y, count, step in rows),
    min(y for site, x, y, count, step in rows),
    max(x + count * step for site, x, y, count, step in rows),
    max(y + round(size[site][1] * units_per_um) for site, x, y, count, step in rows),
]

# split the cells by unit
unit_order = ["u_payload", "u_queue", "u_select", "u_shelf", "u_dispatch", "u_scoreboard", "clock", "other"]
unit_text = {
    "u_payload": "payload",
    "u_queue": "queue",
    "u_select": "select",
    "u_shelf": "shelf",
    "u_dispatch": "dispatch",
    "u_scoreboard": "scoreboard",
    "clock": "clock tree",
    "other": "other",
}
unit_color = {
    "u_payload": 0x0072B2,
    "u_queue": 0xD55E00,
    "u_select": 0xCC79A7,
    "u_shelf": 0x009E73,
    "u_dispatch": 0xE8C100,
    "u_scoreboard": 0x56B4E9,
    "clock": 0x000000,
    "other": 0x9A9A9A,
}
physical_only = ("FILLER", "DECAP", "TAPCELL")
cells = {}
macros = {}
for name, (master, x, y, orient) in components.items():
    if master not in size:
        fail(f"no LEF size for {master} ({name})")
    if master.startswith(physical_only):
        continue
    if master.startswith("fakeregfile"):
        macros[name] = (master, x, y, orient)
    else:
        cells[name] = (master, x, y, orient)


def unit_of(name):
    for prefix in unit_order[:6]:
        if name.startswith(prefix + "."):
            return prefix
    return None


unit = {}
for name in cells:
    if unit_of(name):
        unit[name] = unit_of(name)
    elif name.startswith(("clkbuf", "delaybuf", "clkload")):
        unit[name] = "clock"
named = collections.Counter(unit.values())
progress("cells named by unit: " + ", ".join(f"{unit_text[u]} {named[u]}" for u in unit_order[:7]))
for name in unit_order[:7]:
    if named[name] == 0:
        fail(f"no cell of {unit_text[name]} in {def_path}")

# Synthesis flattens the design and names most logic cells _N_, and repair names its
# buffers by kind, so a cell without a unit in its name takes the unit of the nets on
# its pins and then, pass by pass, the most common unit of the cells it shares a net
# with. Scan, clock and wide nets cross the units and are left out.
crossing_pins = ("SI", "SE", "CLK")
neighbours = collections.defaultdict(list)
net_votes = collections.defaultdict(collections.Counter)
for net, connections in nets:
    members = [cell for cell, pin in connections if cell in cells and pin not in crossing_pins]
    if unit_of(net):
        for cell in members:
            net_votes[cell][unit_of(net)] += 1
    if 2 <= len(members) <= 16:
        for cell in members:
            neighbours[cell].append(members)
for cell, votes in net_votes.items():
    if cell not in unit:
        unit[cell] = votes.most_common(1)[0][0]
for sweep in range(20):
    found = {}
    for cell in cells:
        if cell in unit:
            continue
        votes = collections.Counter()
        for members in neighbours[cell]:
            for other in members:
                if unit.get(other, "clock") != "clock":
                    votes[unit[other]] += 1
        if votes:
            found[cell] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)
counts = collections.Counter(unit.get(cell, "other") for cell in cells)
progress("cells by unit: " + ", ".join(f"{unit_text[u]} {counts[u]}" for u in unit_order))


def footprint(master, x, y, orient):
    width, height = size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units_per_um), y + round(height * units_per_um))


# read the signal routing, without the power straps and vias
progress("reading the routing")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
for setting in (
    "produce_special_routing",
    "produce_via_geometry",
    "produce_pins",
    "produce_lef_pins",
    "produce_obstructions",
    "produce_cell_outlines",
    "produce_labels",
    "produce_lef_labels",
    "produce_blockages",
    "produce_placement_blockages",
    "produce_fills",
    "produce_regions",
):
    setattr(config, setting, False)
# hide the reader's warnings about the layers left out above
tl.Logger.set_verbosity(-1)
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
top.clear_insts()
if abs(layout.dbu * units_per_um - 1.0) > 1e-9:
    fail(f"database unit {layout.dbu} against {units_per_um} DEF units a micron")
routing_layers = []
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in ("M8", "M9"):
        top.shapes(index).clear()
    elif top.shapes(index).size():
        routing_layers.append(index)


# Draw text as polygons, so that it scales with the picture. The capitals of the
# default font are 0.7 um high at magnification 1.
font = db.TextGenerator.default_generator()


def text(layer, string, x, y, height=2.2, align="left", rotate=False):
    region = font.text(string, layout.dbu, height / 0.7)
    box = region.bbox()
    dx = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[align]
    region.move(dx - box.left, -box.height() // 2 - box.bottom)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    region.move(round(x * units_per_um), round(y * units_per_um))
    top.shapes(layer).insert(region)


def um(value):
    return round(value * units_per_um)


# draw the cells by unit
unit_layer = {}
for name in unit_order:
    unit_layer[name] = layout.layer(100 + unit_order.index(name), 0, name)
    boxes = db.Region()
    for cell, (master, x, y, orient) in cells.items():
        if unit.get(cell, "other") == name:
            boxes.insert(footprint(master, x, y, orient))
    top.shapes(unit_layer[name]).insert(boxes.merged())

# draw the macros with their labels
macro_layer = layout.layer(120, 0, "macros")
label_layer = layout.layer(121, 0, "labels")
for name, (master, x, y, orient) in macros.items():
    box = footprint(master, x, y, orient)
    top.shapes(macro_layer).insert(box)
    indices = re.findall(r"\[(\d+)\\?\]", name)
    if name.startswith("u_payload"):
        lines = [f"P{indices[0]}", f"B{indices[1]}"]
    else:
        lines = ["S", f"B{indices[0]}"]
    centre_x = box.center().x / units_per_um
    centre_y = box.center().y / units_per_um
    text(label_layer, lines[0], centre_x, centre_y + 1.6, align="centre")
    text(label_layer, lines[1], centre_x, centre_y - 1.6, align="centre")

# draw the die and core outlines
outline_layer = layout.layer(122, 0, "outlines")
for x1, y1, x2, y2 in (die, core):
    outline = db.Box(x1, y1, x2, y2)
    top.shapes(outline_layer).insert(db.Region(outline) - db.Region(outline.enlarged(-um(0.06))))

# draw the signal pins as marks on the die edge
pin_layer = layout.layer(123, 0, "pins")
mark = um(1.2)
edges = collections.Counter()
span = {}
edge_text = {
    "north": "rename bus",
    "south": "issue ports, load-hit tags",
    "west": "flush, commit",
    "east": "clock, reset, scan",
}
for pin in pins:
    if not pin["signal"] or "x" not in pin:
        continue
    x, y = pin["x"], pin["y"]
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distance, key=distance.get)
    edges[edge] += 1
    along = x if edge in ("north", "south") else y
    low, high = span.get(edge, (along, along))
    span[edge] = (min(low, along), max(high, along))
    half = um(0.05)
    if edge == "west":
        box = db.Box(die[0], y - half, die[0] + mark, y + half)
    elif edge == "east":
        box = db.Box(die[2] - mark, y - half, die[2], y + half)
    elif edge == "south":
        box = db.Box(x - half, die[1], x + half, die[1] + mark)
    else:
        box = db.Box(x - half, die[3] - mark, x + half, die[3])
    top.shapes(pin_layer).insert(box)
progress("signal pins by edge: " + ", ".join(f"{edge} {edges[edge]}" for edge in ("north", "south", "west", "east")))

# name the pin groups outside the die, each beside its pins
die_width = (die[2] - die[0]) / units_per_um
die_height = (die[3] - die[1]) / units_per_um
for edge, string in edge_text.items():
    if edge not in span:
        fail(f"no signal pin on the {edge} edge")
    middle = sum(span[edge]) / 2 / units_per_um
    if edge == "north":
        text(label_layer, string, middle, die_height + 2.0, align="centre")
    elif edge == "south":
        text(label_layer, string, middle, -2.0, align="centre")
    elif edge == "west":
        text(label_layer, string, -2.0, middle, align="centre", rotate=True)
    else:
        text(label_layer, string, die_width + 2.0, middle, align="centre", rotate=True)

# draw the legend below the die
columns = 3
column_width = die_width / columns
for number, name in enumerate(unit_order):
    x = (number % columns) * column_width
    y = -7.5 - (number // columns) * 4.0
    top.shapes(unit_layer[name]).insert(db.Box(um(x), um(y - 1.2), um(x + 4.0), um(y + 1.2)))
    text(label_layer, f"{unit_text[name]} ({counts[name]} cells)", x + 5.5, y)
y = -7.5 - 3 * 4.0
top.shapes(macro_layer).insert(db.Box(um(0), um(y - 1.2), um(4.0), um(y + 1.2)))
text(label_layer, "macros   P1 B2 is payload port 1, bank 2   S B2 is shelf tag bank 2", 5.5, y)

# set the colours and the drawing order, the routing at the back
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def add_layer(index, fill, frame=None, width=1):
    info = layout.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


# KLayout paints the last layer of the list on top
for index in routing_layers:
    add_layer(index, 0xE4E4E4)
for name in unit_order:
    add_layer(unit_layer[name], unit_color[name])
add_layer(macro_layer, 0xF4F4F4, frame=0x000000, width=2)
add_layer(pin_layer, 0x000000)
add_layer(outline_layer, 0x000000)
add_layer(label_layer, 0x000000)
view.max_hier()

# fit the picture to the drawing at 1100 px
drawing = top.bbox().enlarged(um(1.0))
width = 1100
height = round(width * drawing.height() / drawing.width())
view.save_image_with_options(png_path, width, height, 1, 1, 0, drawing.to_dtype(layout.dbu), False)
progress(f"wrote {png_path}, {width} x {height} px, {os.path.getsize(png_path) // 1024} kB")

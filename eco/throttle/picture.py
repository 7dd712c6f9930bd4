# ===========================================================================
# picture.py  Changed nets and used spares of the throttle change
# ===========================================================================

# Run by KLayout (klayout -zz) with -rd in_def=DEF -rd lef=LEF -rd use=TSV
# -rd nets=REROUTED -rd box="x0 y0 x1 y1" (um) -rd out=PNG. Cells in the
# box are drawn as outlines: the design's grey, spares light blue, the
# status word's synchronizer green, apb_prdata[17] and the revision tie
# orange, and the spares that the use list gives dark red. The wires of
# the changed nets are drawn over them, coloured by layer.

import re

import pya

LAYERS = {"met1": 0x2060D0, "met2": 0xD02020, "met3": 0x20A040, "met4": 0x8040C0, "met5": 0xE08000}
MARKED = ("u_registers.apb_prdata[17]", "u_registers.g_revision[0]")


def sizes(paths):
    size = {}
    for path in paths.split():
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    size[macro] = (float(words[1]), float(words[3]))
    return size


def used_spares(path):
    used = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) != 5:
                continue
            used.append(fields[0])
    return used


# Nets of the stage's rerouted list, without the total and the nets that
# the router moved outside the change
def changed_nets(path):
    nets = set()
    with open(path) as stream:
        next(stream)
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[0] != "total":
                nets.add(words[0])
    return nets


def read_def(path, wanted):
    units = 1000.0
    cells = {}
    wires = []
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units, orient)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    entry = [line] if line.split()[1] in wanted else []
                elif entry:
                    entry.append(line)
                if entry and line.rstrip().endswith(";"):
                    wires.extend(routes(" ".join(entry), units))
                    entry = []
    return cells, wires


# Segments of one net's routing as (layer, points) and its vias as
# (layer, point)
def routes(text, units):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    found = []
    layer = None
    points = []
    index = 0

    def flush():
        if layer and len(points) > 1:
            found.append(("wire", layer, list(points)))

    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            flush()
            layer = tokens[index + 1]
            points = []
            index += 2
        elif token == "(" and layer:
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            x = points[-1][0] if values[0] == "*" and points else int(values[0]) / units
            y = points[-1][1] if values[1] == "*" and points else int(values[1]) / units
            points.append((x, y))
        elif token == "RECT":
            index += 7
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("+", ";"):
            flush()
            layer = None
            points = []
            index += 1
        elif layer and points and re.match(r"^[A-Za-z]", token):
            found.append(("via", layer, [points[-1]]))
            index += 1
        else:
            index += 1
    flush()
    return found


size = sizes(lef)
used = set(used_spares(use))
cells, wires = read_def(in_def, changed_nets(nets))
x0, y0, x1, y1 = [float(value) for value in box.split()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("throttle")
kinds = {"design": 1, "spare": 2, "sync": 3, "marked": 4, "used": 5}
layer_of = {kind: layout.layer(number, 0) for kind, number in kinds.items()}
wire_layer = {name: layout.layer(10 + index, 0) for index, name in enumerate(LAYERS)}
labels = layout.layer(20, 0)

counts = dict.fromkeys(kinds, 0)
for name, (master, x, y, orient) in cells.items():
    if master not in size or "fill" in master or "tapvpwrvgnd" in master or "decap" in master:
        continue
    width, height = size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if x + width < x0 or x > x1 or y + height < y0 or y > y1:
        continue
    if name in used:
        kind = "used"
    elif name.replace("\\", "").startswith(MARKED):
        kind = "marked"
    elif name.startswith("u_status_sync."):
        kind = "sync"
    elif name.startswith("spare_"):
        kind = "spare"
    else:
        kind = "design"
    counts[kind] += 1
    halo = 1.5 if kind == "used" else -0.05
    top.shapes(layer_of[kind]).insert(pya.DBox(x - halo, y - halo, x + width + halo, y + height + halo))

# Wires are drawn 1.2 um wide and vias 2 um square, so that they show at
# about half a micron a pixel.
drawn = 0
for kind, name, points in wires:
    if name not in wire_layer:
        continue
    if kind == "wire":
        path = pya.DPath([pya.DPoint(x, y) for x, y in points], 1.2)
        top.shapes(wire_layer[name]).insert(path)
        drawn += 1
    else:
        x, y = points[0]
        top.shapes(wire_layer[name]).insert(pya.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))

# Clusters are named at the middle of their used spares, and the marked
# cells and the status word's clock gates beside them. A legend fills the
# empty north-east corner.
def label(text, x, y):
    top.shapes(labels).insert(pya.DText(text, x, y))


places = {}
for name in used:
    if name in cells:
        cluster = name.split("_")[1]
        places.setdefault(cluster, []).append(cells[name][1:3])
for cluster, points in places.items():
    x = max(point[0] for point in points)
    y = sum(point[1] for point in points) / len(points)
    label(f"{cluster} cluster", x + 12.0, y)
for name, (master, x, y, orient) in cells.items():
    plain = name.replace("\\", "")
    if plain.startswith("u_registers.apb_prdata[17]"):
        label("apb_prdata[17]", x - 70.0, y - 8.0)
    elif plain.startswith("u_registers.g_revision[0]"):
        label("revision bit 0", x + 6.0, y)
    elif plain == "u_status_sync.u_launch_gate.u_cell":
        label("launch and capture gates", x + 8.0, y + 4.0)

legend_x = x1 - 0.30 * (x1 - x0)
legend_y = y1 - 0.04 * (y1 - y0)
step = 0.035 * (y1 - y0)
entries = [("used spares", layer_of["used"]), ("other spares", layer_of["spare"]),
           ("status word synchronizer", layer_of["sync"]), ("apb_prdata[17], revision tie", layer_of["marked"])]
entries += [(f"{name} wire", wire_layer[name]) for name in LAYERS if name != "met5"]
for index, (text, layer) in enumerate(entries):
    y = legend_y - index * step
    top.shapes(layer).insert(pya.DBox(legend_x, y - 3.0, legend_x + 8.0, y + 3.0))
    label(text, legend_x + 12.0, y)

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "throttle"
styles = [(1, 0xC8C8C8, 1), (2, 0x90C0F0, 0), (3, 0x60C060, 0), (4, 0xF0A000, 0), (5, 0x900000, 0)]
styles += [(10 + index, colour, 0) for index, colour in enumerate(LAYERS.values())]
styles += [(20, 0x000000, 0)]
for number, colour, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "6")
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(out, 1200, int(1200 * (y1 - y0) / (x1 - x0)))
print(f"picture: {counts['design']} cells, {counts['spare']} spares, {counts['sync']} status sync cells, "
      f"{counts['used']} used spares, {drawn} wire segments of {len(changed_nets(nets))} changed nets")

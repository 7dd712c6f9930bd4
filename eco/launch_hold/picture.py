# ===========================================================================
# picture.py  Changed nets and used spares of the held launch gates
# ===========================================================================

# Run by KLayout (klayout -zz) with -rd in_def=DEF -rd lef="LEF ..."
# -rd use=TSV -rd nets=REROUTED -rd box="x0 y0 x1 y1" (um) -rd out=PNG.

import re

import pya

LAYERS = {"met1": 0x2060D0, "met2": 0xD02020, "met3": 0x20A040, "met4": 0x8040C0, "met5": 0xE08000}
REVISION = "u_registers.g_revision["
SYNCS = ("u_config_sync.", "u_status_sync.")
GATES = {"u_config_sync.u_launch_gate.u_cell": "config launch gate",
         "u_status_sync.u_launch_gate.u_cell": "status launch gate"}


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


# The router may give a net outside the change a new wire, which the
# report lists after the total, so reading stops there.
def changed_nets(path):
    nets = set()
    with open(path) as stream:
        next(stream)
        for line in stream:
            words = line.split()
            if words and words[0] == "total":
                break
            if len(words) == 3:
                nets.add(words[0])
            elif "outside the change" not in line:
                raise RuntimeError(f"picture: unparsed line in {path}: {line.rstrip()}")
    if not nets:
        raise RuntimeError(f"picture: no changed nets in {path}")
    return nets


def read_def(path, wanted):
    units = 1000.0
    cells = {}
    wires = []
    pins = set()
    found = set()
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
                    text = " ".join(entry)
                    found.add(entry[0].split()[1])
                    pins.update(name.replace("\\", "") for name in re.findall(r"\( (\S+) \S+ \)", text.split("+")[0]))
                    wires.extend(routes(text, units))
                    entry = []
    missing = sorted(wanted - found)
    if missing:
        raise RuntimeError(f"picture: changed nets not in {path}: {' '.join(missing)}")
    return cells, wires, pins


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
nets_changed = changed_nets(nets)
cells, wires, pins = read_def(in_def, nets_changed)
if used - set(cells):
    raise RuntimeError(f"picture: used spares not in {in_def}: {' '.join(sorted(used - set(cells)))}")
x0, y0, x1, y1 = [float(value) for value in box.split()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("launch_hold")
kinds = {"design": 1, "spare": 2, "sync": 3, "revision": 4, "used": 5}
layer_of = {kind: layout.layer(number, 0) for kind, number in kinds.items()}
wire_layer = {name: layout.layer(10 + index, 0) for index, name in enumerate(LAYERS)}
labels = layout.layer(20, 0)

# Cell outlines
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
    elif name.replace("\\", "").startswith(REVISION):
        kind = "revision"
    elif name.startswith(SYNCS):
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


def label(text, x, y, west=False):
    shape = pya.DText(text, x, y)
    shape.valign = pya.VAlign.VAlignCenter
    if west:
        shape.halign = pya.HAlign.HAlignRight
    top.shapes(labels).insert(shape)


# Cluster labels. The sync cluster's goes north-east, above the wires
# that leave it eastwards, and any other cluster's goes west, clear of
# the status enable's wires.
places = {}
for name in used:
    if name in cells:
        cluster = name.split("_")[1]
        places.setdefault(cluster, []).append(cells[name][1:3])
for cluster, points in places.items():
    y = sum(point[1] for point in points) / len(points)
    if cluster == "sync":
        label(f"{cluster} cluster", max(point[0] for point in points) + 16.0, y + 14.0)
    else:
        label(f"{cluster} cluster", min(point[0] for point in points) - 4.0, y + 1.4, west=True)

# Launch gates and revision ties. The config launch gate and the ties
# sit among the config crossing's wires, so their labels go west.
ties = []
for name, (master, x, y, orient) in cells.items():
    plain = name.replace("\\", "")
    if plain in GATES:
        if plain.startswith("u_config_sync."):
            label(GATES[plain], x - 4.0, y + 1.4, west=True)
        else:
            label(GATES[plain], x + 8.0, y + 1.4)
    elif plain.startswith(REVISION):
        ties.append((plain, x, y))
if ties:
    bits = sorted(plain[len(REVISION):].split("]")[0] for plain, x, y in ties if plain in pins)
    west = min(x for plain, x, y in ties)
    south = min(y for plain, x, y in ties)
    changed = f" ({'bit' if len(bits) == 1 else 'bits'} {', '.join(bits)} changed)" if bits else ""
    label(f"revision ties{changed}", west - 4.0, south + 1.4, west=True)

# Legend
legend_x = x1 - 0.27 * (x1 - x0)
legend_y = y1 - 0.04 * (y1 - y0)
step = 22.0 * (x1 - x0) / 1200.0
entries = [("used spares", layer_of["used"]), ("other spares", layer_of["spare"]),
           ("u_config_sync, u_status_sync", layer_of["sync"]), ("revision ties", layer_of["revision"])]
entries += [(f"{name} wire", wire_layer[name]) for name in LAYERS if name != "met5"]
for index, (text, layer) in enumerate(entries):
    y = legend_y - index * step
    top.shapes(layer).insert(pya.DBox(legend_x, y - 3.0, legend_x + 8.0, y + 3.0))
    label(text, legend_x + 12.0, y)

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "launch_hold"
styles = [(1, 0xC8C8C8, 1), (2, 0x90C0F0, 0), (3, 0x60C060, 0), (4, 0xF0A000, 0), (5, 0x900000, 0)]
styles += [(10 + index, colour, 0) for index, colour in enumerate(LAYERS.values())]
# The labels' layer is white to hide the origin mark of each text, whose
# colour comes from text-color. Font 2 is the vector font, sized in um by
# default-text-size, which stays readable over the cell outlines.
styles += [(20, 0xFFFFFF, 0)]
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
view.set_config("text-font", "2")
view.set_config("default-text-size", "7")
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(out, 1200, int(1200 * (y1 - y0) / (x1 - x0)))
print(f"picture: {counts['design']} cells, {counts['spare']} spares, {counts['sync']} sync cells, "
      f"{counts['revision']} revision ties, {counts['used']} used spares, {drawn} wire segments "
      f"of {len(nets_changed)} changed nets")

# ===========================================================================
# picture.py  Cells that the frame-number ECO added, beside the merge
# ===========================================================================

# Run by KLayout (klayout -zz) with -rd start=DEF -rd eco=DEF -rd lef="..."
# -rd out=PNG -rd box="x0 y0 x1 y1" (um). Every placed cell in the box is
# drawn as its outline: start cells grey, added cells red, added clock
# cells blue.

import re

import pya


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


def components(path):
    placed = {}
    units = 1000.0
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    placed[name] = (master, int(x) / units, int(y) / units, orient)
    return placed


size = sizes(lef)
start_cells = components(start)
eco_cells = components(eco)
x0, y0, x1, y1 = [float(value) for value in box.split()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
kept = layout.layer(1, 0)
added = layout.layer(2, 0)
clock = layout.layer(3, 0)
counts = {"kept": 0, "added": 0, "clock": 0}
for name, (master, x, y, orient) in eco_cells.items():
    if master not in size or "fill" in master or "tapvpwrvgnd" in master:
        continue
    width, height = size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if x + width < x0 or x > x1 or y + height < y0 or y > y1:
        continue
    if name in start_cells:
        layer, kind = kept, "kept"
    elif "clk" in master or "clock" in name:
        layer, kind = clock, "clock"
    else:
        layer, kind = added, "added"
    counts[kind] += 1
    top.shapes(layer).insert(pya.DBox(x + 0.05, y + 0.05, x + width - 0.05, y + height - 0.05))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "eco"
for number, colour in ((1, 0xB0B0B0), (2, 0xE02020), (3, 0x2040E0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(out, 1200, int(1200 * (y1 - y0) / (x1 - x0)))
print(f"picture: {counts['kept']} start cells, {counts['added']} added cells, {counts['clock']} added clock cells in the box")

# ===========================================================================
# picture.py  Spare cells of a release 2.0 level among its cells
# ===========================================================================

# Run by KLayout (klayout -zz) with -rd in_def=DEF -rd lef="..." -rd out=PNG
# -rd pixels=WIDTH. Every placed cell is drawn as its outline: the
# design's cells grey, spare flops and clock cells blue, other spares red,
# and macros as their outline.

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


def layout_of(path):
    placed = {}
    die = None
    units = 1000.0
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    placed[name] = (master, int(x) / units, int(y) / units, orient)
    return die, placed


size = sizes(lef)
die, cells = layout_of(in_def)
x0, y0, x1, y1 = die

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("level")
design = layout.layer(1, 0)
spare = layout.layer(2, 0)
clock = layout.layer(3, 0)
macro = layout.layer(4, 0)
counts = {"design": 0, "spare": 0, "clock": 0, "macro": 0}
for name, (master, x, y, orient) in cells.items():
    if master not in size or "fill" in master or "tapvpwrvgnd" in master or "decap" in master:
        continue
    width, height = size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if not master.startswith("sky130_fd_sc_hd__"):
        layer, kind = macro, "macro"
    elif name.startswith("spare_") and re.search(r"sdf|clkbuf|sdlclkp", master):
        layer, kind = clock, "clock"
    elif name.startswith("spare_"):
        layer, kind = spare, "spare"
    else:
        layer, kind = design, "design"
    counts[kind] += 1
    margin = 0.05 if kind != "macro" else 1.0
    top.shapes(layer).insert(pya.DBox(x + margin, y + margin, x + width - margin, y + height - margin))

# Spares are small beside the die, so each is drawn again as a square of
# a fixed share of the die's width around its place.
mark = (x1 - x0) / 400.0
for name, (master, x, y, orient) in cells.items():
    if name.startswith("spare_") and master in size:
        layer = clock if re.search(r"sdf|clkbuf|sdlclkp", master) else spare
        top.shapes(layer).insert(pya.DBox(x - mark, y - mark, x + mark, y + mark))

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "level"
for number, colour, fill in ((1, 0xC8C8C8, True), (4, 0x606060, False), (2, 0xE02020, True), (3, 0x2040E0, True)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
width = int(pixels)
view.save_image(out, width, int(width * (y1 - y0) / (x1 - x0)))
print(f"picture: {counts['design']} cells, {counts['spare']} spare gates, {counts['clock']} spare flops and clock cells, {counts['macro']} macros")

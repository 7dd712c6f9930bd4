# ===========================================================================
# pin_shapes.py  Lane pin shapes copied onto drawn metal
# ===========================================================================

# KLayout runs this with in_gds, out_gds and cell (the top cell) given by
# -rd. The stream-out writes pins on the pin datatype (16) alone, and a
# top wire that ends on a pin without drawn metal (datatype 20) under it
# stops short in the merged layout.

import pya

PIN_DATATYPE = 16
DRAWN_DATATYPE = 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71}

layout = pya.Layout()
layout.read(in_gds)
top = layout.cell(cell)
if top is None:
    raise SystemExit(f"no cell {cell} in {in_gds}")

copied = 0
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawn = layout.layer(number, DRAWN_DATATYPE)
    for shape in top.shapes(pins).each():
        top.shapes(drawn).insert(shape)
        copied += 1
    print(f"{name}: {top.shapes(pins).size()} pin shapes")

if copied == 0:
    raise SystemExit(f"no pin shapes found in {in_gds}")
# No time stamps, so the same layout gives the same file, which the top's
# sign-off compares with the lane's own run.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_gds, options)
print(f"copied {copied} pin shapes to datatype {DRAWN_DATATYPE}")

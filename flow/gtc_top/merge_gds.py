# ===========================================================================
# merge_gds.py  Lane and SRAM layouts merged into the top's GDS
# ===========================================================================

# KLayout runs this with in_gds, out_gds, cell (the top cell) and macros
# (the macros' GDS files) given by -rd. The stream-out leaves each macro
# as an empty cell of its name, which its own layout fills here.

import pya

layout = pya.Layout()
layout.read(in_gds)
top = layout.cell(cell)
if top is None:
    raise SystemExit(f"no cell {cell} in {in_gds}")

# A macro's copies of the standard cells and vias are those of the top,
# so each replaces the top's cell of the same name whole rather than
# adding its shapes a second time.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell

for path in macros.split():
    source = pya.Layout()
    source.read(path)
    names = [macro.name for macro in source.top_cells()]
    if len(names) != 1:
        raise SystemExit(f"{path} has {len(names)} top cells")
    if layout.cell(names[0]) is None:
        raise SystemExit(f"{cell} has no instance of {names[0]} from {path}")
    layout.read(path, options)
    print(f"{names[0]}: merged from {path}")

empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    raise SystemExit(f"cells without a layout: {' '.join(sorted(empty))}")
others = [one.name for one in layout.top_cells() if one.name != cell]
if others:
    raise SystemExit(f"cells outside {cell}: {' '.join(sorted(others))}")

# No time stamps, so two runs give the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_gds, save)
print(f"wrote {out_gds} with {layout.cells()} cells")

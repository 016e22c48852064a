# Prefix the router's via cells in a block's GDS with the block's name. The top's GDS takes the block's layout as it
# is, and a via cell of the same name there (the grid's vias have the same names at both levels but different
# shapes) would merge with the block's own and change the block's layout.
import klayout.db as db

layout = db.Layout()
layout.read(gds)
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
layout.write(gds)

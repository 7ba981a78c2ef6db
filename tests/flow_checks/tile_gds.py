# GDS of the stand-in tile block: one cell named pfe_tile with its outline on M1.
# Run as: klayout -zz -r tile_gds.py -rd out=X.gds
import pya

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("pfe_tile")
cell.shapes(layout.layer(19, 0)).insert(pya.Box(0, 0, 20000, 10000))
layout.write(out)
print("tile gds: " + out)

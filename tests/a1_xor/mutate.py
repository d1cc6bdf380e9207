import sys

import klayout.db as kdb

# Layer numbers of the platform's asap7.lyp: Active 11/0, LISD 17/0, M3 30/0.
ACTIVE = (11, 0)
LISD = (17, 0)
M3 = (30, 0)

mutation, source, target = sys.argv[1:4]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
box = top.bbox()
centre = box.center()
square = kdb.Box(centre.x, centre.y, centre.x + round(0.2 / layout.dbu), centre.y + round(0.2 / layout.dbu))

if mutation == "active_shape":
    top.shapes(layout.layer(*ACTIVE)).insert(square)
elif mutation == "cell_shape":
    # one shape more inside a standard cell that the tile places
    cell = next(layout.cell(instance.cell_index) for instance in top.each_inst()
                if layout.cell(instance.cell_index).name.startswith("INVx1_ASAP7"))
    cell.shapes(layout.layer(*LISD)).insert(kdb.Box(0, 0, round(0.02 / layout.dbu), round(0.02 / layout.dbu)))
elif mutation == "moved_cell":
    instance = next(instance for instance in top.each_inst()
                    if layout.cell(instance.cell_index).name.startswith("NAND2x1_ASAP7"))
    instance.transform(kdb.Trans(round(0.054 / layout.dbu), 0))
elif mutation == "metal_shape":
    top.shapes(layout.layer(*M3)).insert(square)
else:
    sys.exit(f"unknown mutation {mutation}")
layout.write(target)

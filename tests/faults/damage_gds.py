import sys

import klayout.db as kdb

# One shape less on the first layer that the cell uses.
source, cell_name, target = sys.argv[1:4]
layout = kdb.Layout()
layout.read(source)
cell = layout.cell(cell_name)
for index in layout.layer_indexes():
    shapes = cell.shapes(index)
    if shapes.size():
        shapes.erase(next(iter(shapes.each())))
        print(f"removed one shape of {layout.get_info(index)} from {cell_name}")
        break
layout.write(target)

import argparse
import hashlib
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--facts", required=True, help="die and macro counts from the routed database")
parser.add_argument("--empty-allowed", nargs="*", default=[], help="cells that the kit gives no layout")
parser.add_argument("--same-cell", nargs="*", default=[], metavar="CELL=GDS",
                    help="a merged cell that must equal the top cell of another GDS")
args = parser.parse_args()

failures = 0


def judge(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}")
    if not ok:
        failures += 1


# Shapes by layer and child placements of one cell, without its children's
# content, so that two copies of a cell can be compared.
def cell_digest(layout, cell):
    digest = hashlib.sha256()
    shapes = 0
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    for index in layers:
        info = layout.get_info(index)
        texts = sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)
                       for shape in cell.shapes(index).each())
        # A layer that only the other layout uses appears here empty.
        if not texts:
            continue
        shapes += len(texts)
        digest.update(f"{info.layer}/{info.datatype} {len(texts)}\n".encode())
        for text in texts:
            digest.update(text.encode())
    children = sorted(f"{layout.cell(child.cell_index).name} {child.trans}" for child in cell.each_inst())
    for text in children:
        digest.update(text.encode())
    return shapes, len(children), digest.hexdigest()


def finish(design):
    verdict = "FAIL" if failures else "PASS"
    print(f"HANDOFF GDS READ {design} {verdict}")
    sys.exit(1 if failures else 0)


# FACTS
design = None
die = None
macros = {}
with open(args.facts) as facts:
    for line in facts:
        fields = line.split()
        if fields[:1] == ["design"] and len(fields) == 2:
            design = fields[1]
        elif fields[:1] == ["die"] and len(fields) == 3:
            die = (float(fields[1]), float(fields[2]))
        elif fields[:1] == ["macro"] and len(fields) == 3:
            macros[fields[1]] = int(fields[2])
        else:
            judge("facts", False, f"unparsed line {line.strip()!r} in {args.facts}")
if design is None or die is None:
    judge("facts", False, f"no design or die in {args.facts}")
    finish(design)

# LAYOUT
if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
    judge("input", False, f"missing or empty {args.gds}")
    finish(design)
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    judge("read", False, str(error).splitlines()[0])
    finish(design)
judge("read", True, f"{layout.cells()} cells, database unit {layout.dbu} um")

tops = [cell.name for cell in layout.top_cells()]
judge("top_cell", tops == [design], f"top cells {tops}")
if tops != [design]:
    finish(design)
top = layout.cell(design)

# The outline must match the die to the database unit.
box = top.dbbox()
size = (box.width(), box.height())
origin_ok = abs(box.left) < layout.dbu and abs(box.bottom) < layout.dbu
size_ok = all(abs(got - want) < layout.dbu for got, want in zip(size, die))
judge("bbox", origin_ok and size_ok,
      f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, die {die[0]:.3f} x {die[1]:.3f} um")

# MACROS
# Each macro of the routed database is placed as often in the top cell, and
# carries layout unless the kit has none for it.
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
for name, count in sorted(macros.items()):
    cell = layout.cell(name)
    shapes = 0 if cell is None else sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    judge(f"macro {name}", placed.get(name, 0) == count,
          f"{placed.get(name, 0)} placements of {count}, {shapes} shapes in the cell itself")

# A merged macro must be the same layout as the one handed off beside it.
for pair in args.same_cell:
    name, _, path = pair.partition("=")
    other = kdb.Layout()
    try:
        other.read(path)
    except RuntimeError as error:
        judge(f"same {name}", False, f"{path}: {str(error).splitlines()[0]}")
        continue
    if layout.cell(name) is None or other.cell(name) is None:
        judge(f"same {name}", False, f"no cell {name} in both layouts")
        continue
    merged = cell_digest(layout, layout.cell(name))
    given = cell_digest(other, other.cell(name))
    judge(f"same {name}", merged == given,
          f"merged {merged[0]} shapes, {merged[1]} placements, digest {merged[2][:12]}; "
          f"{os.path.basename(path)} {given[0]} shapes, {given[1]} placements, digest {given[2][:12]}")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if name not in args.empty_allowed]
judge("empty_cells", not unexpected, f"empty {empty}, allowed {args.empty_allowed}")

finish(design)

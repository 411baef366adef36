# Global layer densities of a GDS over its top cell's box, merged shapes, hierarchical mode, for the
# integration notes' fill and density table.
# usage: density.py GDS   (make integration-figures; run with the klayout module's Python)
import sys, time
import klayout.db as db
layers = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
          ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
if len(sys.argv) != 2:
    sys.exit('usage: density.py GDS')
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.dbbox()
die = box.width() * box.height()
print("die %.2f x %.2f um, %.0f um2" % (box.width(), box.height(), die))
store = db.DeepShapeStore()
store.threads = 2
for name, number in layers:
    start = time.time()
    index = layout.find_layer(number, 0)
    if index is None:
        print("%-10s none" % name)
        continue
    region = db.Region(top.begin_shapes_rec(index), store)
    area = region.area() * layout.dbu * layout.dbu
    print("%-10s %6.2f%%  (%.0f um2, %.0f s)" % (name, 100 * area / die, area, time.time() - start), flush=True)

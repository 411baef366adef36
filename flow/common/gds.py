# Merges a routed DEF with the GDS of its cells, SRAMs and hardened blocks into one GDS
import glob
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
# The reader takes LEF paths from the DEF's folder, so block views go in with whole paths
block_views = [os.path.abspath(path) for path in sys.argv[3:]]
block_lefs = [path for path in block_views if path.endswith(".lef")]
block_gds = [path for path in block_views if path.endswith(".gds")]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")

# The kit's layer map puts port shapes on the pin datatypes and their names on the text datatype
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
config.lef_files += sorted(glob.glob(os.path.join(srams, "lef", "*.lef"))) + block_lefs
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Each macro of the DEF takes the drawn layout of the library cell of its name, and library cells that the
# design doesn't use are dropped
macros = set(layout.cell(index).name for index in top.each_child_cell())
macros = set(name for name in macros if not name.startswith("VIA") and "_VIA" not in name)
# A macro without a LEF view would be placed without its size, and mirrored ones would land off the die
lef_macros = set()
for path in config.lef_files:
    with open(path) as lef:
        lef_macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
unknown = sorted(macros - lef_macros)
if unknown:
    print("gds: no LEF view for " + " ".join(unknown))
    sys.exit(1)
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in [os.path.join(cells, "gds", "sg13g2_stdcell.gds")] + sorted(glob.glob(os.path.join(srams, "gds", "*.gds"))) + block_gds:
    drawn = db.Layout()
    drawn.read(path)
    if not macros & set(cell.name for cell in drawn.each_cell()):
        continue
    layout.read(path, library_options)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(name for name in macros if layout.cell(name).bbox().empty())
if missing:
    print("gds: no drawn layout for " + " ".join(missing))
    sys.exit(1)
if len(layout.top_cells()) != 1:
    print("gds: more than one top cell")
    sys.exit(1)

# No write date in the file, so that the same layout gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("gds: wrote %s, top cell %s, %d cells" % (gds_file, top.name, layout.cells()))

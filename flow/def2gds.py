# DEF to GDS with the kit's cell layouts, for klayout -zz
import os
import sys

import pya

technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])

with open(os.path.join(os.environ["BUILD"], "setup", "memories.txt")) as listing:
    memories = [line.split() for line in listing if line.strip() and not line.startswith("#")]

# Cell views
# The LEF files and the layer map are named with absolute paths, because the
# technology's own paths count from the folder of the DEF, and a DEF read from
# elsewhere then loses its vias with no more than a warning.
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(technology.base_path(), lefdef.map_file)
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["STDCELL_LEF"]] + [memory[1] for memory in memories]
# A LEF that is not found is skipped with a warning, and a memory placed
# flipped without its abstract's size then lands below the die.
unread = [path for path in lefdef.lef_files if not os.path.isabs(path) or not os.path.isfile(path)]
if unread:
    print("GDS ERROR: LEF files must be named by absolute paths of existing files: " + " ".join(unread))
    sys.exit(1)
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
# Every cell that the DEF places must come out of a GDS file, never out of its
# abstract.
placed = {layout.cell(index).name for index in top.each_child_cell()}
gds_files = [os.environ["STDCELL_GDS"]]
for memory in memories:
    gds = os.path.join(os.environ["SRAM_DIR"], "gds", memory[0] + ".gds")
    if memory[0] in placed:
        gds_files.append(gds)
for gds in gds_files:
    layout.read(gds)

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    print("GDS ERROR: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# Top cell alone
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)
final.write(gds_file)
print(f"wrote {gds_file}: {final.cells()} cells")

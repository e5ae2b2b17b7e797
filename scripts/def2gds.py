# Merges a routed DEF with the cells' GDS into one GDS; run by KLayout as
#   klayout -zz -r scripts/def2gds.py -rd def=DEF -rd gds=OUT -rd tech=LYT -rd lefs="LEF ..." \
#       -rd cells="GDS ..." [-rd blocks="GDS ..."]
# The LEFs give the DEF its vias and pins, the technology LEF first. Cells without a
# layout of their own (the SRAM stand-ins) keep their LEF abstract.

import os
import re
import sys

import klayout.db as db


# KLayout ends a script with status 0 when sys.exit is given a message, so the message
# is printed here and the status given as a number
def fail(message):
    print(f"def2gds: {message}", file=sys.stderr)
    sys.exit(1)


tech_file = globals()["tech"]
def_file = globals()["def"]
out_file = globals()["gds"]
cell_files = globals()["cells"].split()

# Only the LEFs named here are read, by their full paths. The reader would otherwise take
# every LEF beside the DEF too (a level's own abstract among them), and it resolves the
# technology file's relative LEF paths from the DEF's folder, where a DEF written elsewhere
# then loses its vias with a warning only. A hardened block's LEF gives the reader the
# block's size, which it needs to place a mirrored copy where the DEF puts it.
lef_files = [os.path.abspath(path) for path in globals().get("lefs", "").split()]
if not lef_files:
    fail("no LEF given")
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config
design = db.Layout()
design.read(def_file, options)

replaced = set()
for path in cell_files:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = design.cell(cell.name)
        if target is None or target.cell_index() == design.top_cell().cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

# The GDS of a hardened block brings its own cells, and those that it shares with the
# design are the same library cells, so each of its cells takes the place of the one of
# the same name.
blocks = globals().get("blocks", "").split()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in blocks:
    design.read(path, merge)

used = {instance.cell.name for instance in design.top_cell().each_inst()}
missing = sorted(name for name in used if "_ASAP7_75t_" in name and name not in replaced)
if missing:
    fail(f"no layout for {', '.join(missing[:10])}")

# no time stamps, so that one layout always gives the same file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
design.write(out_file, save)
print(f"def2gds: {len(replaced)} cells from {len(cell_files)} files and {len(blocks)} blocks into {out_file}")

import os
import sys

import klayout.db as db

level = sys.argv[1]
build = os.path.join("build", level)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# LEVEL SETTINGS
settings = {}
with open(os.path.join("flow", level + ".cfg.tcl")) as cfg:
    for line in cfg:
        words = line.split(None, 2)
        if len(words) == 3 and words[0] == "set" and words[1] in ("sram_masters", "block_masters", "block_views"):
            settings[words[1]] = words[2].strip().strip("{}").split()
srams = settings.get("sram_masters", [])
blocks = settings.get("block_masters", [])
block_views = settings.get("block_views", [""])[0]

lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in srams]
lefs += [os.path.join(block_views, master + ".lef") for master in blocks]
libraries = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
libraries += [os.path.join(kit, "sg13g2_sram", "gds", master + ".gds") for master in srams]
block_gds = [os.path.join(block_views, master + ".gds") for master in blocks]

# DEF
tech = db.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(level)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL AND BLOCK LAYOUTS
# The blocks come last and overwrite their cells, which also replaces each standard cell with the
# block's own copy, so that no cell carries its shapes twice.
for path in libraries:
    layout.read(path)
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds:
    layout.read(path, overwrite)

# CHECKS
# Every cell that the level or a block places must have a layout. The SRAMs' own empty bit-cell
# helpers are theirs to keep.
errors = 0
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)
placers = [result.cell(level)] + [result.cell(name) for name in blocks]
for placer in placers:
    if placer is None:
        print("ERROR: a block is missing")
        errors += 1
        continue
    for index in placer.each_child_cell():
        child = result.cell(index)
        if child.is_empty():
            print(f"ERROR: cell {child.name} in {placer.name} has no layout")
            errors += 1
if errors:
    sys.exit(1)

result.write(os.path.join(build, "final.gds"))
print(f"{level}: {sum(1 for _ in result.each_cell())} cells written to {build}/final.gds")

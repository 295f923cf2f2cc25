# =============================================================================
# gds.py : final DEF streamed to GDS with the kit's cells
# =============================================================================

import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------
# The .lyt names its LEF files relative to the folder of the DEF, so a DEF
# streamed from the build folder would lose its vias with only a warning. The
# LEF files are therefore given here by absolute path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {def_file}")

# -----------------------------------------------------------------------------
# Cell masters
# -----------------------------------------------------------------------------
# Every LEF macro is emptied and marked as a ghost, so that the layout read
# next replaces it whole. Vias and the top stay as the DEF drew them.
masters = set()
for path in lef_files.split():
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

used = {layout.cell(index).name for index in top.called_cells()}
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
        cell.ghost_cell = True

# -----------------------------------------------------------------------------
# Merge of the cell layouts
# -----------------------------------------------------------------------------
# A block's GDS comes first and fills its own cells. A cell that is already
# drawn is kept, and a second copy from a later file is renamed and dropped
# below, so no shape is drawn twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
    layout.read(path, merge)

empty = set(empty_cells.split())
missing = []
for name in sorted(used & masters):
    cell = layout.cell(name)
    if cell.is_empty() and name not in empty:
        missing.append(name)
    cell.ghost_cell = False
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(missing[:20])}")

# -----------------------------------------------------------------------------
# Unused library cells
# -----------------------------------------------------------------------------
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)

drawn = sorted(name for name in used & masters if not layout.cell(name).is_empty())
print(f"gds: {design} with {len(drawn)} drawn cells, empty: {' '.join(sorted(used & empty))}")
print(f"gds: wrote {gds_file}")

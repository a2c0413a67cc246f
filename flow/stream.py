# ======================================================================
# flow/stream.py
# GDS of the final layout, merged with cell layouts
# ======================================================================

import re
import sys

import pya

# ----------------------------------------------------------------------
# Stream list
# ----------------------------------------------------------------------
# Written by the final stage: top, def, tech, lef, gds and empty, one key
# and its values a line.
entries = {}
with open(stream_list) as handle:
    for line in handle:
        words = line.split()
        if words:
            entries[words[0]] = words[1:]

top_name = entries["top"][0]
empty_cells = re.compile(entries["empty"][0])

# ----------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------
# The LEF files are named in full, because the technology file's own paths
# count from the DEF's folder and would lose the vias.
technology = pya.Technology()
technology.load(entries["tech"][0])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = entries["lef"]
lefdef.read_lef_with_def = False
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False

layout = pya.Layout()
layout.read(entries["def"][0], options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: the DEF has no cell {top_name}")

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------
# The cells of the LEF libraries are emptied and filled again from their
# GDS. Via cells made from the DEF keep their shapes.
masters = set()
for lef in entries["lef"]:
    with open(lef) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))

for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

for gds in entries["gds"]:
    layout.read(gds)

# Cells of the libraries that the design does not use arrive as further
# top cells and are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in masters and cell.is_empty() and not empty_cells.search(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------
layout.write(gds_file)
print(f"stream: wrote {gds_file}, {len(list(top.each_inst()))} instances")

# -----------------------------------------------------------------------------
# gds.py
# GDS of the routed block from its DEF
# -----------------------------------------------------------------------------

import os
import re
import sys
import xml.etree.ElementTree as tree

import pya

# Run by KLayout in batch mode, with -rd for each of these
def_file = os.path.abspath(def_file)
out_file = os.path.abspath(out_file)
lef_files = lef_files.split()
gds_files = gds_files.split()
black_boxes = re.compile(black_boxes)

# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------

# The platform's technology file names its LEF relative to the DEF's folder.
# A run-time copy lists every LEF that way, since a LEF that the reader
# cannot find costs the GDS its vias with no more than a warning.
def_folder = os.path.dirname(def_file)
technology = tree.parse(lyt_file)
lefdef = technology.getroot().find("reader-options/lefdef")
for entry in lefdef.findall("lef-files"):
    lefdef.remove(entry)
for lef in lef_files:
    entry = tree.SubElement(lefdef, "lef-files")
    entry.text = os.path.relpath(os.path.abspath(lef), def_folder)
run_lyt = os.path.join(os.path.dirname(out_file), "gds.lyt")
technology.write(run_lyt)

tech = pya.Technology()
tech.load(run_lyt)
options = tech.load_layout_options
options.lefdef_config.macro_resolution_mode = 1

# -----------------------------------------------------------------------------
# Block from the DEF
# -----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

# Each standard cell is replaced by its drawn layout and kept as an instance.
library = pya.Layout()
for gds in gds_files:
    library.read(gds)

# The SRAMs have no drawn layout. Their cells are left empty, so that sign-off
# takes each as a black box drawn from its LEF pins. Kept LEF shapes would
# count as the block's own metal, and every abstract puts some signal pins
# 24 nm from the end of an M4 supply bar (rule M4.S.2).
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_proxy() or cell.is_ghost_cell():
        continue
    source = library.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
    elif black_boxes.match(cell.name):
        cell.clear()
    elif cell.name.find("VIA") < 0 and not cell.name.startswith("via"):
        missing.append(cell.name)

if missing:
    print("gds.py: no layout for " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

layout.write(out_file)
print(f"wrote {out_file}: top {top.name}, {layout.cells()} cells")

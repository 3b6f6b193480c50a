# GDS of cmmb_sync from its DEF
# Run as: klayout -zz -rd def_file=DEF -rd gds_file=GDS -r backend_stream.py

import os
import sys
import pya

environment = os.environ
design = environment["DESIGN"]
lefs = [environment["TECH_LEF"], environment["SC_LEF"], environment["SRAM_LEF_RUN"]]
layouts = [environment["SC_GDS"], environment["SRAM_GDS"]]

# Take the kit's layer map and purposes, with the LEFs named by absolute path
# The .lyt names its LEF relative to the DEF's folder, and a DEF read from elsewhere
# loses its vias with only a warning.
technology = pya.Technology()
technology.load(environment["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

print("stream: reading", def_file)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit("stream: no cell %s in %s" % (design, def_file))

# Empty the cells that came from LEF, keeping the vias, then read their layouts in
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    print("stream: merging", path)
    layout.read(path)

# Every abstract must now have its layout
empty = [cell.name for cell in top.each_child_cell() if layout.cell(cell).is_empty()]
empty = [name for name in empty if not name.startswith("VIA_")]
if empty:
    sys.exit("stream: no layout for %s" % ", ".join(sorted(empty)[:10]))

# Copy the pins onto the drawing purpose too, so that the DRC deck and the extractor see them as metal
for metal in ("met1", "met2", "met3", "met4", "met5"):
    number = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}[metal]
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pin))

# Keep only the design's tree and write it
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
output.write(gds_file)

# Check that the vias came through
counts = {}
for name, (number, datatype) in {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44)}.items():
    index = output.find_layer(number, datatype)
    shapes = 0
    if index is not None:
        iterator = output.top_cell().begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
    counts[name] = shapes
print("stream: via shapes", " ".join("%s %d" % item for item in counts.items()))
if min(counts.values()) == 0:
    sys.exit("stream: a via layer is empty in %s" % gds_file)
print("stream: wrote", gds_file)

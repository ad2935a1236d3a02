# GDS of a routed level: the DEF streamed through the platform's layer map,
# with the cells' layouts merged in
#
# klayout -zz -r gds.py -rd def=DEF -rd out=GDS -rd platform=DIR
#   -rd lefs="LEF ..." -rd cells="GDS ..." [-rd allow_empty=REGEX]

import os
import re
import sys
import xml.etree.ElementTree as tree

import pya

def_file = os.path.realpath(def_file)
def_dir = os.path.dirname(def_file)
lef_files = [os.path.realpath(path) for path in lefs.split()]
cell_files = [os.path.abspath(path) for path in cells.split()]
empty_pattern = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None

# Technology copy beside the DEF
# KLayout resolves the .lyt's LEF paths from the DEF's real folder (build/
# is a link): with paths that point elsewhere the vias are lost, with a
# warning only.
platform_lyt = os.path.join(platform, "KLayout", "asap7.lyt")
document = tree.parse(platform_lyt)
lefdef = document.getroot().find("reader-options/lefdef")
for old in lefdef.findall("lef-files"):
    lefdef.remove(old)
for path in lef_files:
    entry = tree.SubElement(lefdef, "lef-files")
    entry.text = os.path.relpath(path, def_dir)
lyt_file = os.path.join(def_dir, "klayout.lyt")
document.write(lyt_file)

technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.relpath(path, def_dir) for path in lef_files]
options.lefdef_config = config

layout = pya.Layout()
current = os.getcwd()
os.chdir(def_dir)
layout.read(os.path.basename(def_file), options)
os.chdir(current)
top = layout.top_cells()[0]

# Cell layouts replace the LEF abstracts
drawn = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in drawn or (empty_pattern and empty_pattern.match(cell.name)):
        cell.clear()
for path in cell_files:
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if empty_pattern and empty_pattern.match(cell.name):
        continue
    missing.append(cell.name)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# Pin shapes to drawing
# Pins come out on their own datatype alone. A port whose wire ends at the
# pin's edge would then stop short of the metal in the level above, so each
# pin shape is copied onto its layer's drawing datatype.
pin_datatype = int(lefdef.find("pins-datatype").text)
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    source = layout.layer(info)
    target = layout.layer(pya.LayerInfo(info.layer, 0))
    top.shapes(target).insert(top.shapes(source))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print("gds: wrote %s, top cell %s" % (out, top.name))

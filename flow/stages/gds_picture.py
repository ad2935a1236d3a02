# Picture of a merged GDS, partitions and memories included
#
# klayout -zz -r gds_picture.py -rd gds=FINAL.gds -rd lyp=LAYERS.lyp -rd out=OUT.png -rd width=PIXELS

import klayout.db as db
import klayout.lay as lay

width = int(width)
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Only the signal metals M2 to M7 and the memories' outlines are drawn: the
# wells, the power grid and fill would hide the cells and wires.
shown = {"M2", "M3", "M4", "M5", "M6", "M7"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    words = props.name.split()
    props.visible = len(words) >= 4 and words[3] in shown and words[4:5] == ["drawing"]
    view.set_layer_properties(layer, props)
    layer.next()

layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
height = max(1, int(round(width * box.height() / box.width())))
view.save_image(out, width, height)

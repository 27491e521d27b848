# Layout picture of a level's GDS, for the README and the run records:
#   klayout -zz -r scripts/layout_png.py -rd gds=build/evm_top/6_final.gds -rd png=runs/pictures/evm_top.png
# Colours come from the kit's KLayout layer properties; the picture is 1200 pixels wide.

import os
import pya

layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
view.max_hier()

# signal metal only, so that the grid above M7 and the base layers hide nothing
shown = {f"M{level} drawing" for level in range(2, 8)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = " ".join(properties.name.split()[3:]) in shown
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()

box = view.cellview(0).cell.bbox()
width = 1200
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"{png}: {width} x {height}")

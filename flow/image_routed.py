import sys

import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:]

# signal layers M2 to M7 only; the supply mesh on M8 and M9 and the fill would hide them
shown = {20, 30, 40, 50, 60, 70}

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    visible = node.source_layer in shown and node.source_datatype == 0
    node.visible = visible
    if visible:
        node.dither_pattern = 1
    view.set_layer_properties(it, node)
    it.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 820)
print(f"image: {picture}")

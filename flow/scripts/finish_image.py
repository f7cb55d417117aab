# Layout picture
#
# Run by KLayout: klayout -zz -rd gds=GDS -rd layers=LYP -rd out=PNG -r finish_image.py

import pya

width = 1600

# Open the layout with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# Show the routing layers M2 to M7 alone, in strong colours
colours = {20: 0x3050c0, 30: 0x20a040, 40: 0xd08020, 50: 0xc02030, 60: 0x8030b0, 70: 0x109090}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = colours.get(properties.source_layer) if properties.source_datatype == 0 else None
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Keep the picture's shape that of the die
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print("finish_image: wrote %s, %d x %d" % (out, width, height))

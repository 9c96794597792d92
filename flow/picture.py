# Layout picture

import pya

view = pya.LayoutView()
view.load_layout(gds_in, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the middle signal metals and the outlines, hide rails, fill and the grid
layout = view.cellview(0).layout()
shown = {10: "Metal2", 30: "Metal3", 50: "Metal4", 189: "prBoundary"}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    visible = info is not None and info.layer in shown and info.datatype in (0, 4)
    properties.visible = visible
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png_out, 1600, 1000)
print("picture written to", png_out)

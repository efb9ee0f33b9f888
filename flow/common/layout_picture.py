# Routed layout picture

import pya

# Load the GDS with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# Write PNG
view.save_image(image, int(width), int(height))
print("Picture written to " + image)

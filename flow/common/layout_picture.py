# Routed layout picture

import pya

# Read the layout, a GDS or a DEF with its LEF views
options = pya.LoadLayoutOptions()
if layout.endswith(".def"):
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(layout, options, 0)

# Show every layer in klayout's own colours
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# Write PNG
view.save_image(image, int(width), int(height))
print("Picture written to " + image)

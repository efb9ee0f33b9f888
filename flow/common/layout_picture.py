# Routed layout picture

import pya

# Colours
# Macros are light blue with a dark edge. Standard-cell rows are sand, turning
# khaki where logic cells are dense. The layers named in `wires` are drawn in
# orange, purple and green, in that order, over everything else. Power routing
# is left out.
ROWS = (238, 232, 214)
LOGIC = (170, 150, 100)
MACRO = (110, 150, 205)
MACRO_EDGE = (30, 58, 100)
DIE_EDGE = (64, 64, 64)
WIRE_COLOURS = [(230, 120, 0), (120, 20, 140), (0, 140, 100)]

# Wire opacity
# A pixel's opacity follows the share of it that a layer covers, scaled to
# the layer's own densest pixels (99th percentile), so that a bus or a trunk
# shows as a band on any layer. Pixels under a quarter of that density stay
# clear, which hides the scattered local routing.
WIRE_OPACITY = 0.8
WIRE_FLOOR = 0.25

# Read the DEF with its LEF views, power routing on a datatype of its own
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.special_routing_suffix = ".POWER"
config.special_routing_datatype = 7
design = pya.Layout()
design.read(layout, options)
top = design.top_cell()
print("Read " + layout)

# Sort the instances into rows, logic cells and macros
rows = pya.Region()
logic = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    if "_ASAP7_75t_" not in name:
        macros.insert(instance.bbox())
        continue
    rows.insert(instance.bbox())
    if not name.startswith(("FILLER", "DECAP", "TAPCELL")):
        logic.insert(instance.bbox())

# Fit the die into the image with square pixels
die = top.bbox()
columns = int(width)
lines = int(height)
pixel = max(-(-die.width() // columns), -(-die.height() // lines))
origin = pya.Point(die.left - (columns * pixel - die.width()) // 2,
                   die.bottom - (lines * pixel - die.height()) // 2)


def shares(region):
    areas = region.rasterize(origin, pya.Vector(pixel, pixel), columns, lines)
    return [[area / pixel ** 2 for area in line] for line in areas]


# Rasterize the rows, the logic cells and the macros
layers = [(ROWS, shares(rows)),
          (LOGIC, shares(logic)),
          (MACRO, shares(macros)),
          (MACRO_EDGE, shares(macros - macros.sized(-pixel)))]

# Rasterize the signal wires of each named layer
layer_index = {design.get_info(index).to_s().split()[0]: index for index in design.layer_indexes()}
for colour, name in zip(WIRE_COLOURS, wires.split()):
    signal = pya.Region(top.shapes(layer_index[name])) if name in layer_index else pya.Region()
    covered = shares(signal)
    ranked = sorted(share for line in covered for share in line if share > 0.0)
    if not ranked:
        raise RuntimeError(name + " carries no signal wires")
    full = ranked[int(0.99 * (len(ranked) - 1))]
    opacity = [[WIRE_OPACITY * min(1.0, max(0.0, (share / full - WIRE_FLOOR) / (1.0 - WIRE_FLOOR)))
                for share in line] for line in covered]
    layers.append((colour, opacity))
    print("%s drawn at full opacity from %.0f%% cover" % (name, 100 * full))

# Frame the die
die_region = pya.Region(die)
layers.append((DIE_EDGE, shares(die_region - die_region.sized(-pixel))))

# Paint the layers in order, each over the ones before
picture = pya.PixelBuffer(columns, lines)
for line in range(lines):
    for column in range(columns):
        red, green, blue = 255.0, 255.0, 255.0
        for colour, alphas in layers:
            alpha = alphas[line][column]
            if alpha > 0.0:
                red += (colour[0] - red) * alpha
                green += (colour[1] - green) * alpha
                blue += (colour[2] - blue) * alpha
        picture.set_pixel(column, lines - 1 - line,
                          0xff000000 | int(red) << 16 | int(green) << 8 | int(blue))

# Write PNG
picture.write_png(image)
print("Picture written to " + image)

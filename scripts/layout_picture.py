import pya

# Colours of the units, with the supply grid dimmed under them.
COLOURS = {
    "u_engine": 0xd62728, "u_bank_ports": 0xff7f0e, "banks": 0xbcbd22, "u_upsampler": 0x2ca02c,
    "u_decimator": 0x17becf, "u_luma": 0x1f77b4, "u_video_in": 0x9467bd, "u_retinex": 0xe377c2,
    "u_restore": 0x8c564b, "u_histogram": 0x7f7f7f, "u_stats": 0x393b79, "u_regs": 0x637939,
    "u_colsum": 0xbcbd22, "tree": 0x000000, "other": 0xaaaaaa,
}
GRID = {"TopMetal1": 0xd0d0e8, "Metal5": 0xe8e8e8}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {}


def layer_of(name):
    if name not in layers:
        layers[name] = (layout.layer(len(layers) + 1, 0, name), len(layers) + 1)
    return layers[name][0]


with open(shapes) as handle:
    for line in handle:
        kind, group, *box = line.split()
        x0, y0, x1, y1 = (float(value) for value in box)
        if kind == "die":
            name = "die"
        elif kind == "macro":
            name = "sram"
        elif kind == "grid":
            name = "grid_" + group
        else:
            name = group if group in COLOURS else "other"
        top.shapes(layer_of(name)).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
order = ["die", "grid_Metal5", "sram", "grid_TopMetal1"] + [name for name in layers if name in COLOURS]
for name in order:
    if name not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[name][1]}/0@1"
    if name == "die":
        colour, dither = 0x000000, 1
    elif name == "sram":
        colour, dither = 0x9a9a9a, 0
    elif name.startswith("grid_"):
        colour, dither = GRID[name[5:]], 0
    else:
        colour, dither = COLOURS[name], 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image, 1000, 640)

import pya

# routing layers of the kit's GDS map, lowest first, each with its colour
metals = [(19, "M1", 0x9e9e9e), (20, "M2", 0x1f77b4), (30, "M3", 0xd62728), (40, "M4", 0x2ca02c),
          (50, "M5", 0xff7f0e), (60, "M6", 0x9467bd), (70, "M7", 0x17becf)]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()
for number, name, colour in metals:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
box = view.cellview(0).cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.resize(int(width), height)
view.zoom_box(box)
view.save_image(out, int(width), height)

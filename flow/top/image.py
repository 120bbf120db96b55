import os
import pya

out = os.environ["OUT"]
stage = os.environ["STAGE"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eme_top")
kinds = ["die", "blockage", "fakeram7_256x256", "eme_tile", "tap", "cell"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}

with open(f"{out}/{stage}.boxes") as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
style = {
    "die": (0xffffff, 0x000000, 1),
    "blockage": (0xc8c8c8, 0x909090, 5),
    "fakeram7_256x256": (0x4f7fbf, 0x1f3f7f, 0),
    "eme_tile": (0x6fae6f, 0x2f6e2f, 0),
    "tap": (0x808080, 0x808080, 0),
    "cell": (0xd03020, 0xd03020, 0),
}
for kind in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[kind]
    fill, frame, dither = style[kind]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(f"{out}/{stage}.png", 2400, 700)

import os

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lef_names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram7_128x64.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_dir + name for name in lef_names]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# kinds of cells, drawn in this order with these colours
kinds = [("macro", 0x7f7fd0), ("tap", 0xb0b0b0), ("logic", 0x3fae49), ("buffer", 0xe0a020), ("flop", 0xd03030)]


def kind_of(name):
    if name.lower().startswith("via"):
        return None
    if name.startswith("fake"):
        return "macro"
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("DFF", "SDF", "ICG")):
        return "flop"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "logic"


picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("place")
layers = {name: picture.layer(number, 0) for number, (name, _) in enumerate(kinds, 1)}
outline = picture.layer(100, 0)
pins = picture.layer(101, 0)

canvas.shapes(outline).insert(top.bbox())
for instance in top.each_inst():
    kind = kind_of(instance.cell.name)
    if kind:
        canvas.shapes(layers[kind]).insert(instance.bbox())

# signal pins, enlarged to show; supply pins are full-width straps and left out
for index in source.layer_indexes():
    if source.get_info(index).name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            if shape.bbox().height() < 100:
                canvas.shapes(pins).insert(shape.bbox().enlarged(200, 40))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, colour) in enumerate(kinds, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for number, colour in ((100, 0x000000), (101, 0x202020)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if number == 100 else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, int(width), int(int(width) * top.bbox().height() / top.bbox().width()))

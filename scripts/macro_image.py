import os

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
cell_lefs = [lef_dir + name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                         "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef",
                                         "fakeram7_128x64.lef")]


def read_def(def_path, extra_lefs):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = cell_lefs + extra_lefs
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.instance_property_name = "NAME"
    layout = pya.Layout()
    layout.read(def_path, options)
    return layout


top_layout = read_def(top_def, [quad_lef])
quad_layout = read_def(quad_def, [])
top = top_layout.top_cell()
quad_top = quad_layout.top_cell()

# sram boxes in the quadrant's own frame
srams = [(instance.cell.name, instance.bbox()) for instance in quad_top.each_inst()
         if instance.cell.name.startswith("fake")]

picture = pya.Layout()
picture.dbu = top_layout.dbu
canvas = picture.create_cell("l1d")
wires = picture.layer(1, 0)
quadrants = picture.layer(2, 0)
data_arrays = picture.layer(3, 0)
tag_arrays = picture.layer(4, 0)
labels = picture.layer(5, 0)
die = picture.layer(6, 0)

canvas.shapes(die).insert(top.bbox())

# signal routing of the spine, under the outlines
for index in top_layout.layer_indexes():
    name = top_layout.get_info(index).name
    if name.startswith("M") and name[1:].isdigit() and int(name[1:]) >= 2:
        canvas.shapes(wires).insert(top.shapes(index))

# quadrants and their srams, mirrored copies through their own placement
for instance in top.each_inst():
    if instance.cell.name != "l1d_quad":
        continue
    box = instance.bbox()
    canvas.shapes(quadrants).insert(box)
    name = instance.property("NAME") or instance.cell.name
    for cell_name, sram_box in srams:
        layer = data_arrays if cell_name.startswith("fakeregfile") else tag_arrays
        canvas.shapes(layer).insert(sram_box.transformed(instance.trans))
    text = pya.Text(name, box.left + 2000, box.top - 8000)
    canvas.shapes(labels).insert(text)

styles = [(6, 0x000000, 1, False), (1, 0xc8c8c8, 0, True), (3, 0x4060c0, 5, False), (4, 0xc04040, 5, False),
          (2, 0x000000, 1, False), (5, 0x000000, 0, False)]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "10")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)
view.clear_layers()
for number, colour, pattern, filled in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    properties.width = 2 if number in (2, 3, 4) else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(int(width) * top.bbox().height() / top.bbox().width())
view.save_image(image_file, int(width), height)

import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += [platform + "/lef/%s.lef" % name for name in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")]

# cell outlines, as the flow's picture of the engine draws them
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 1
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
config.produce_special_routing = False
config.produce_routing = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_via_geometry = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.create_other_layers = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# The ECO's buffers are drawn 1.5 um wide in red, so that they show at the picture's scale.
marks = layout.layer(pya.LayerInfo(1000, 0, "ECO"))
for line in open(cells_file):
    name, x, y = line.split("\t")
    x = float(x)
    y = float(y)
    top.shapes(marks).insert(pya.DBox(x - 0.75, y - 0.75, x + 0.75, y + 0.75))
view.add_missing_layers()

for layer in view.each_layer():
    info = layout.get_info(layer.layer_index())
    layer.visible = info.name in ("OUTLINE", "ECO") or info.name.startswith("M1") or info.name.startswith("M4")
    if info.name == "OUTLINE":
        layer.frame_color = 0x202020
        layer.fill_color = 0x9ec5e8
        layer.dither_pattern = 1
    if info.name == "ECO":
        layer.frame_color = 0xc00000
        layer.fill_color = 0xe00000
        layer.dither_pattern = 0

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 900)

import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += [platform + "/lef/%s.lef" % name for name in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")]
if design == "mte_quad":
    lefs.append(engine_views + "/mte_engine.lef")

# cells and macros as outlines, standard cells filled; the engine without wires, the quad with its M7 wires and
# straps and its M9 straps over the engine copies, whose abstracts show no cells
quad = design == "mte_quad"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 1
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
config.produce_special_routing = quad
config.produce_routing = quad
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_via_geometry = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.create_other_layers = quad

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
layout = view.cellview(0).layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index())
    if quad:
        layer.visible = info.name == "OUTLINE" or info.name in ("M7", "M9")
    else:
        layer.visible = info.name == "OUTLINE" or info.name.startswith("M1") or info.name.startswith("M4")
    if info.name == "OUTLINE":
        layer.frame_color = 0x202020
        layer.fill_color = 0x9ec5e8
        layer.dither_pattern = 1
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 900)

import os
import re
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
macro_names = ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += [platform + "/lef/%s.lef" % name for name in macro_names]
if design == "mte_quad":
    lefs.append(engine_views + "/mte_engine.lef")

# The engine shows its cells and macros as outlines without wires. The quad shows its own cells, its M7 wires
# and straps and its M9 straps, and each engine copy with its SRAM macros, since the abstracts show no cells.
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
# Without a layer map the reader drops the cell outlines too unless every layer is created.
config.create_other_layers = True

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

if not quad:
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 900, 900)
    sys.exit(0)

# engine macros from the routed engine
# The engine's abstract reads as an empty cell, which the DEF reader places with its origin on the DEF point
# whatever the orientation, so every copy is drawn into the top cell from the engine's own DEF and the
# abstract's size, each with the transformation that its DEF orientation gives.
orientations = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FW": pya.Trans.M135, "FS": pya.Trans.M0, "FE": pya.Trans.M45}

def placement(size, x, y, orientation):
    turn = pya.DTrans(orientations[orientation], pya.DVector(0, 0))
    box = size.transformed(turn)
    return pya.DTrans(pya.DVector(x - box.left, y - box.bottom)) * turn

sizes = {}
sources = {name: platform + "/lef/%s.lef" % name for name in macro_names}
sources["mte_engine"] = engine_views + "/mte_engine.lef"
for name, source in sources.items():
    lef = open(source).read()
    width, height = re.search(r"MACRO %s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % name, lef, re.S).groups()
    sizes[name] = pya.DBox(0, 0, float(width), float(height))

component = r"-\s+(\S+)\s+(%s)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
macro_component = re.compile(component % "|".join(macro_names))
macros = []
with open(engine_views + "/6_final.def") as engine_def:
    for line in engine_def:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("END COMPONENTS"):
            break
        match = macro_component.search(line)
        if match:
            name, master, x, y, orientation = match.groups()
            macros.append((master, placement(sizes[master], int(x) / units, int(y) / units, orientation)))

quad_def = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", quad_def).group(1))
die_area = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", quad_def).groups()
chip = pya.DBox(*[int(value) / units for value in die_area])
copies = re.findall(component % "mte_engine", quad_def)
if len(macros) != 11 or len(copies) != 4:
    print("image: %d SRAM macros in the engine's DEF and %d engine copies in the quad's" % (len(macros), len(copies)))
    sys.exit(1)

# layers from the bottom up
def add_layer(name, fill, frame, dither=0, width=1):
    node = pya.LayerProperties()
    found = [index for index in layout.layer_indexes() if layout.get_info(index).name == name]
    node.source_layer_index = found[0] if found else layout.layer(pya.LayerInfo(name))
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return node.source_layer_index

view.clear_layers()
area = add_layer("ENGINE", 0xf4f1ea, 0xf4f1ea)
cells = add_layer("OUTLINE", 0xe6d6a0, 0xe6d6a0)
m7 = add_layer("M7", 0x60b8b8, 0x60b8b8)
m9 = add_layer("M9", 0xf08c3c, 0xf08c3c)
edge = add_layer("ENGINE_EDGE", 0x404040, 0x404040, 1, 2)
banks = add_layer("BANK", 0x3c78b4, 0x1c3c5c)
rings = add_layer("RING", 0x8e5fb0, 0x40285a)
queue = add_layer("QUEUE", 0x2e9a6a, 0x145033)
pin_edge = add_layer("SRAM_PINS", 0x101010, 0x101010)
port_edge = add_layer("CORE_PORT", 0xd62828, 0xd62828)
die = add_layer("DIE", 0x202020, 0x202020, 1, 2)
backing = add_layer("LABEL_BACK", 0xffffff, 0xffffff)
label = add_layer("LABEL", 0x101010, 0x101010)

def add_text(string, x, y, size, halign=pya.DText.HAlignLeft):
    text = pya.DText(string, x, y)
    text.size = size
    text.halign = halign
    text.valign = pya.DText.VAlignCenter
    top.shapes(label).insert(text)

# engine copies
top = view.cellview(0).cell
top.move(cells, die)
outline = sizes["mte_engine"]
for name, _, x, y, orientation in copies:
    place = placement(outline, int(x) / units, int(y) / units, orientation)
    top.shapes(area).insert(outline.transformed(place))
    top.shapes(edge).insert(outline.transformed(place))
    for macro, macro_place in macros:
        top.shapes({"fakeram_256x64": banks, "fakeregfile_128x64": rings, "fakeram7_256x32": queue}[macro]).insert(
            sizes[macro].transformed(place * macro_place))
        top.shapes(pin_edge).insert(pya.DBox(0, 0, 0.8, sizes[macro].height()).transformed(place * macro_place))
    top.shapes(port_edge).insert(pya.DBox(0, 0, 2, outline.height()).transformed(place))
    corner = pya.DPolygon([pya.DPoint(0, 0), pya.DPoint(9, 0), pya.DPoint(0, 9)])
    top.shapes(port_edge).insert(corner.transformed(place))
    center = outline.transformed(place).center()
    top.shapes(backing).insert(pya.DBox(center.x - 30, center.y - 6, center.x + 30, center.y + 6))
    add_text("%s  %s" % (name, orientation), center.x, center.y, 7, pya.DText.HAlignCenter)
    print("image: %s %s at (%s, %s)" % (name, orientation, int(x) / units, int(y) / units))

# spine and strips, named above the quad
add_text("spine", chip.center().x, chip.top + 7, 7, pya.DText.HAlignCenter)
add_text("west strip", chip.left, chip.top + 7, 7)
add_text("east strip", chip.right, chip.top + 7, 7, pya.DText.HAlignRight)
for x in (chip.left + 3, chip.center().x, chip.right - 3):
    top.shapes(die).insert(pya.DPath([pya.DPoint(x, chip.top + 3.5), pya.DPoint(x, chip.top)], 0.4))

# legend below the quad
columns = [[(banks, "store bank fakeram_256x64"), (pin_edge, "SRAM pin edge"), (cells, "quad standard cells")],
           [(rings, "descriptor ring fakeregfile_128x64"), (port_edge, "engine core port edge and origin"),
            (m7, "quad M7 wires and straps")],
           [(queue, "completion queue fakeram7_256x32"), (area, "engine standard cell area"), (m9, "quad M9 straps")]]
for column, entries in zip((0, 110, 245), columns):
    for row, (layer, text) in enumerate(entries):
        x = chip.left + column
        y = chip.bottom - 10 - 10 * row
        top.shapes(layer).insert(pya.DBox(x, y - 2.5, x + 8, y + 2.5))
        if layer == area:
            top.shapes(edge).insert(pya.DBox(x, y - 2.5, x + 8, y + 2.5))
        add_text(text, x + 11, y, 5.5)

frame = pya.DBox(chip.left - 4, chip.bottom - 46, chip.right + 4, chip.top + 13)
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.max_hier()
view.zoom_box(frame)
view.save_image(png_file, 900, round(900 * frame.height() / frame.width()))

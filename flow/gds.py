import os
import re
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += [platform + "/lef/%s.lef" % name for name in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")]
cell_gds = [platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % vt for vt in ("L", "R", "SL")]
if design == "mte_quad":
    lefs.append(engine_views + "/mte_engine.lef")

# layout from the DEF with the platform's layer map
# The LEF files are given with full paths, since the technology file's own paths count from the DEF's folder
# and a layout read from elsewhere would lose its vias. The macros' keep-outs are placement blockages and stay
# out of the stream, where they would take a layer number of their own.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Every cell but the top and its vias is emptied and filled from its own GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds:
    layout.read(name)

# The engine's GDS replaces its abstract. Its standard cells are the same as those already read.
if design == "mte_quad":
    engine = pya.LoadLayoutOptions()
    engine.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(engine_views + "/6_final.gds", engine)

# engine copies at their DEF corners
# The DEF reader put each flipped or turned engine copy with its origin on the DEF point, where the DEF point is
# the lower left corner of the copy as placed: u_engine3 (S) stood at (49.2, -138.7) to (209.9, 0.6) in place of
# (209.9, 0.6) to (370.7, 139.8). The copies are placed again here from the DEF, each from its orientation and the
# engine's outline.
if design == "mte_quad":
    orientations = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
                    "FN": pya.Trans.M90, "FW": pya.Trans.M135, "FS": pya.Trans.M0, "FE": pya.Trans.M45}
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    copies = re.findall(r"-\s+(\S+)\s+mte_engine\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    engine_cell = layout.cell("mte_engine")
    outline = engine_cell.dbbox()
    placed = [inst for inst in top.each_inst() if inst.cell_index == engine_cell.cell_index()]
    if len(placed) != len(copies) or not copies:
        print("gds: %d engine copies in the DEF and %d in the layout" % (len(copies), len(placed)))
        sys.exit(1)
    for inst in placed:
        inst.delete()
    for name, x, y, orientation in copies:
        turn = pya.DTrans(orientations[orientation], pya.DVector(0, 0))
        box = outline.transformed(turn)
        corner = pya.DVector(int(x) / units - box.left, int(y) / units - box.bottom)
        top.insert(pya.DCellInstArray(engine_cell.cell_index(), pya.DTrans(corner) * turn))
        print("gds: %s %s at (%s, %s) um" % (name, orientation, int(x) / units, int(y) / units))

# top cell and what it uses
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# Only the SRAM macros, which the kit ships without a layout, may stay empty.
black_boxes = ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name != design]
missing = [name for name in empty if name not in black_boxes]
print("gds: %d cells, black boxes %s" % (stream.cells(), " ".join(sorted(set(empty) - set(missing))) or "none"))
if missing:
    print("gds: no layout for %s" % " ".join(sorted(missing)))
    sys.exit(1)
stream.write(gds_file)

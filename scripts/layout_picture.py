import os
import pya

# INPUT LAYOUT
platform = os.environ["PLATFORM_DIR"] + "/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += [platform + "fakeregfile_32x46.lef"]
lefs += os.environ.get("EXTRA_LEFS", "").split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# LAYERS
shown = {"OUTLINE", "PLACEMENT_BLK", "M1.BLK", "M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"}
if os.environ.get("ROUTING"):
    shown |= {"M%d" % level for level in range(2, 10)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split("@")[0].strip().split(" ")[0]
    properties.visible = name in shown
    if name == "OUTLINE":
        properties.fill_color = 0x2060C0
        properties.frame_color = 0x2060C0
        properties.dither_pattern = 1
    layer.next()

# MARKED CELLS
# MARKS names a file of boxes in um, one "x0 y0 x1 y1" a line, drawn in red.
marks = os.environ.get("MARKS")
if marks:
    cellview = view.cellview(0)
    layout = cellview.layout()
    marker = layout.layer(pya.LayerInfo(999, 0, "MARKS"))
    with open(marks) as file:
        for line in file:
            x0, y0, x1, y1 = (float(value) for value in line.split())
            cellview.cell.shapes(marker).insert(pya.DBox(x0, y0, x1, y1))
    properties = pya.LayerPropertiesNode()
    properties.source_layer = 999
    properties.source_datatype = 0
    properties.fill_color = 0xE02020
    properties.frame_color = 0xE02020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "1000")), int(os.environ.get("HEIGHT", "500")))

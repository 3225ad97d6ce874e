import os
import pya

# LAYOUT
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# SPARE CLUSTERS
# Each cluster is drawn as a solid red square of 30 um, larger than the cluster itself, so that it
# shows at the picture's scale.
spares = os.environ.get("SPARES", "")
if spares and os.path.exists(spares):
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    marker = layout.layer(pya.LayerInfo(1000, 0, "spares"))
    half = 15.0
    for line in open(spares):
        name, x1, y1, x2, y2 = line.split()
        x = (float(x1) + float(x2)) / 2
        y = (float(y1) + float(y2)) / 2
        top.shapes(marker).insert(pya.DBox(x - half, y - half, x + half, y + half))
    node = pya.LayerPropertiesNode()
    node.source = "1000/0"
    node.fill_color = 0xE00000
    node.frame_color = 0xE00000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()

# PICTURE
width = int(os.environ.get("WIDTH", "800"))
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(os.environ["PNG"], width, height)

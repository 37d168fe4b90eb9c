import os
import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in os.environ["IMAGE_LEFS"].split()]
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.produce_routing = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")

# LAYERS
# Standard cells by their M1 shapes, macros by their M4 obstruction, placement blockages and
# pins. Wires and the power grid are not read.
shown = {"M1.PIN": "#303030", "M1.OBS": "#303030", "M4.OBS": "#a0a0a0", "PLACEMENT_BLK": "#c0c0ff", "M5.PIN": "#d00000"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source.split("@")[0].split(" ")[0]
    node.visible = name in shown
    if name in shown:
        node.frame_color = int(shown[name][1:], 16)
        node.fill_color = int(shown[name][1:], 16)
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()

box = view.active_cellview().cell.dbbox()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1200, int(1200 * box.height() / box.width()))

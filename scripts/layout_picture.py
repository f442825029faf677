# Draws doc/layout.png from a DEF of the block. Run with KLayout:
#   klayout -zz -r scripts/layout_picture.py -rd def_path=build/flow/3_place.def -rd out_path=doc/layout.png
import os
import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram_32x46.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + name for name in lefs]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.max_hier()

# Cells, macros and pins stay; the power straps above M4 and the vias under them are hidden.
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if hasattr(properties, "source_name") else properties.name
    if any(name.startswith(prefix) for prefix in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out_path, 1000, 650)

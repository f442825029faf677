# Draws doc/layout.png from a DEF of the block. Run with KLayout:
#   klayout -zz -r scripts/layout_picture.py -rd def_path=build/flow/6_final.def -rd out_path=doc/layout.png
# Optional: -rd hide=M5,M6,... lists the layers to hide (prefixes). The default hides the power
# straps on M8 and M9 and their vias, so the signal routing on M1 to M7 shows.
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

hidden = tuple(name for name in globals().get("hide", "M8,M9,V7,V8").split(",") if name)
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

# =============================================================================
# layout_png.py
# Render a DEF with its LEFs to a PNG picture
# =============================================================================
# Run as: klayout -zz -r layout_png.py -rd def=X.def -rd lefs=A.lef,B.lef
#         -rd png=X.png -rd width=1200 [-rd hide=M8,V8,M9]
import pya

def_path = globals()["def"]
lef_paths = [path for path in lefs.split(",") if path]
width_px = int(globals().get("width", "1200"))

# LEF/DEF reader
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_labels = False
config.produce_pin_names = False
config.produce_net_names = False
config.produce_inst_names = False
config.produce_obstructions = False
options.lefdef_config = config

# View
view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()

# Layers left out, such as a supply mesh that covers the whole die
hidden = [name for name in globals().get("hide", "").split(",") if name]
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.layer_index() >= 0:
        info = layout.get_info(properties.layer_index())
        if info.name.split(".")[0] in hidden:
            properties.visible = False
            view.set_layer_properties(layers, properties)
    layers.next()

bbox = view.cellview(0).cell.dbbox()
height_px = max(200, int(width_px * bbox.height() / max(bbox.width(), 1e-3)))
view.save_image(png, width_px, height_px)
print("layout_png: wrote", png, width_px, "x", height_px)

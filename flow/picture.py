import os

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["SRAM_LEFS"].split()

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
# the kit's LEF names GDS cells as FOREIGN, which would leave every cell empty
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (236/0)"
options.lefdef_config = config

view = pya.LayoutView()
index = view.load_layout(def_path, options, technology.name)
view.set_config("background-color", "#ffffff")
view.max_hier()

# placed: cell outlines, blockages, SRAMs, M7 straps and pins, leaving out the rails and
# vias that would hide the cells; routed: the signal layers over the cell outlines
styles = {
    "DIEAREA": (0x000000, 1),
    "OUTLINE": (0x3060c0, 1),
    "M4": (0x208020, 1),
    "PLACEMENT_BLK": (0xd04040, 2),
    "M7": (0xc0a020, 1),
    "M4.PIN": (0x000000, 0),
    "M5.PIN": (0x000000, 0),
}
if globals().get("style") == "routed":
    styles = {
        "DIEAREA": (0x000000, 1),
        "OUTLINE": (0xb0b0b0, 1),
        "M2": (0x4060d0, 1),
        "M3": (0x40a040, 1),
        "M4": (0xd08030, 1),
        "M5": (0xa040a0, 1),
        "M6": (0x40a0a0, 1),
        "M7": (0xc0a020, 1),
    }
layout = view.cellview(index).layout()
view.clear_layers()
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.name not in styles:
        continue
    color, pattern = styles[info.name]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.name = info.name
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(picture_path, 1600, 1000)

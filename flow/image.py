# Picture of the placed chip: cells, macros, blockages and the power grid (klayout -zz)
import os
import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_io/lef/sg13g2_io.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]
# pads and SRAMs are drawn from their LEF, since no GDS is loaded
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(def_file, options, True)
view.max_hier()

colors = {
    "OUTLINE": 0x9090a0,
    "PLACEMENT_BLK": 0xffb000,
    "Metal4.PIN": 0x3060c0,
    "Metal4.OBS": 0x3060c0,
    "Metal5": 0xc03030,
    "TopMetal1": 0x30a030,
    "TopMetal2": 0xa030a0,
    "TopMetal1.PIN": 0x707070,
    "TopMetal2.PIN": 0x707070,
    "TopMetal1.OBS": 0x909090,
}
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    index = properties.layer_index()
    name = layout.get_info(index).name if index >= 0 else ""
    properties.visible = name in colors
    if name in colors:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(png_file, 800, 920)

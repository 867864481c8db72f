"""Layout picture from a DEF"""
import sys

import klayout.db as db
import klayout.lay as lay

# Layer, fill colour, frame colour, dither pattern (0 solid, 1 hollow)
STYLE = [
    ("OUTLINE", 0xd8d8e8, 0x9090b0, 1),
    ("M4", 0x80a0e0, 0x4060c0, 0),
    ("PLACEMENT_BLK", 0xffc060, 0xe08000, 5),
    ("M5", 0x60c060, 0x60c060, 1),
    ("M4.PIN", 0x2040ff, 0x2040ff, 0),
    ("M5.PIN", 0x208020, 0x208020, 1),
]


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    lef_files = sys.argv[3:]

    # Read the DEF with the LEFs it needs
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    options.lefdef_config = config
    view = lay.LayoutView()
    view.load_layout(def_file, options, "", True)
    layout = view.active_cellview().layout()

    # Show outlines, blockages, straps and pins only
    view.clear_layers()
    for name, fill, frame, pattern in STYLE:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name == name:
                props = lay.LayerPropertiesNode()
                props.source = f"{info.layer}/{info.datatype}@1"
                props.name = name
                props.fill_color = fill
                props.frame_color = frame
                props.dither_pattern = pattern
                view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    view.zoom_fit()

    box = layout.top_cell().dbbox()
    aspect = max(0.1, min(10.0, box.height() / box.width()))
    width = 1400 if aspect < 1.0 else int(1400 / aspect)
    view.save_image(png_file, width, int(width * aspect))
    print(f"wrote {png_file}")


if __name__ == "__main__":
    main()

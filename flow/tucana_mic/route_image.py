# ============================================================================
# route_image.py  Picture of the routed top from its GDS
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers of the kit's GDS map, lowest drawn first
METALS = [
    ("M2", 20, 0x9fc5e8),
    ("M3", 30, 0x93c47d),
    ("M4", 40, 0xf6b26b),
    ("M5", 50, 0xe06666),
    ("M6", 60, 0x8e7cc3),
    ("M7", 70, 0x45818e),
]


def main():
    gds, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400
    height = int(sys.argv[4]) if len(sys.argv) > 4 else 520

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.clear_layers()
    for name, layer, colour in METALS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, width, height)


if __name__ == "__main__":
    main()

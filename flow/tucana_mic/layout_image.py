# ============================================================================
# layout_image.py  Picture of the placed top, cells coloured by unit
# ============================================================================

import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Unit colours, by the register names' first part; logic cells are grey
UNITS = [
    ("tile", 0x9a9a9a),
    ("sram", 0x3d6fd8),
    ("u_ingress", 0x2ca02c),
    ("u_delay", 0x17becf),
    ("u_egress", 0xff7f0e),
    ("u_kalman", 0xd62728),
    ("u_config", 0xe377c2),
    ("u_reduce", 0x9467bd),
    ("u_broadcast", 0x8c564b),
    ("u_apb", 0xbcbd22),
    ("u_reset", 0x000000),
    ("logic", 0xc8c8c8),
]


def unit_of(name, master, kind):
    if kind == "block":
        return "sram" if master.startswith("fakeram") else "tile"
    for unit, _ in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "logic"


def main():
    table, picture = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tucana_mic")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(UNITS)}
    outline = layout.layer(100, 0)

    with open(table) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                top.shapes(outline).insert(db.DBox(*map(float, fields[1:5])))
                continue
            name, master, kind = fields[0], fields[1], fields[2]
            if kind == "tap":
                continue
            box = db.DBox(*map(float, fields[3:7]))
            top.shapes(layers[unit_of(name, master, kind)]).insert(box)

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "placed.gds")
        layout.write(path)
        view = lay.LayoutView()
        view.load_layout(path, True)
        view.clear_layers()
        for index, (unit, colour) in enumerate(UNITS):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index + 1}/0"
            properties.fill_color = colour
            properties.frame_color = colour if unit not in ("tile", "sram") else 0x404040
            properties.dither_pattern = 0
            properties.name = unit
            view.insert_layer(view.end_layers(), properties)
        properties = lay.LayerPropertiesNode()
        properties.source = "100/0"
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        view.zoom_fit()
        view.save_image(picture, 2400, 520)


if __name__ == "__main__":
    main()

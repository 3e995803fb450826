# ============================================================================
# route_image.py  Picture of the routed top from its instance table
# ============================================================================
#
# route_image.py TABLE PICTURE [WIDTH]
#
# TABLE is written by route_image.tcl from the top's final database. Tiles
# and SRAMs are drawn filled and named. The top's logic cells are drawn as a
# density in bins, coloured by the unit that holds most of the bin's area.
# Registers carry their unit in their name. A cell without one takes the
# unit of its nearest named cells over the signal nets, counted in nets.
# Each spare group is drawn as a black frame round its cells.

import math
import os
import struct
import sys
import tempfile
import zlib
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# Density bin edge in um, and the densities of the four shades
BIN = 1.08
SHADES = [0.10, 0.30, 0.50, 0.70]

# Units by the first part of their cells' names, and their legend
GROUPS = [
    ("estimator", ("u_kalman",), 0xc0392b),
    ("reduce and broadcast", ("u_reduce", "u_broadcast"), 0x8e44ad),
    ("delay buffer", ("u_delay",), 0x16a085),
    ("port registers", ("u_ingress", "u_egress"), 0x2e86c1),
    ("APB and config", ("u_apb", "u_config", "u_reset"), 0xb7950b),
    ("other", (), 0x7f7f7f),
]
OTHER = len(GROUPS) - 1

TILE = (0xd6e4f0, 0x5b7a99)
SPARE = 0x000000
SRAM = (0xf5cba7, 0xa0522d)
LABEL = 0x1b1b1b


def read_table(path):
    die, blocks, cells, nets, spares = None, [], [], [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                kind = fields[0]
                if kind == "die":
                    die = db.DBox(*map(float, fields[1:5]))
                elif kind in ("block", "cell"):
                    entry = (fields[1], fields[2], db.DBox(*map(float, fields[3:7])))
                    if len(fields) != 7:
                        raise ValueError(f"{len(fields)} fields")
                    (blocks if kind == "block" else cells).append(entry)
                elif kind == "spare":
                    if len(fields) != 7:
                        raise ValueError(f"{len(fields)} fields")
                    box = db.DBox(*map(float, fields[3:7]))
                    spares[fields[1]] = spares.get(fields[1], box) + box
                elif kind == "net" and len(fields) > 2:
                    nets.append(fields[1:])
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError) as error:
                sys.exit(f"route_image: {path}:{number}: unparsed line ({error})")
    if die is None or not blocks or not cells or not nets or not spares:
        sys.exit(f"route_image: {path} lacks the die, blocks, cells, spares or nets")
    return die, blocks, cells, nets, spares


def group_of_name(name):
    for index, (_, units, _) in enumerate(GROUPS):
        if any(name.startswith(unit + ".") for unit in units):
            return index
    return None


def attribute(cells, blocks, nets):
    """Group of every cell, named cells first, then outward by nets"""
    group = {}
    for name, _, _ in cells:
        group[name] = group_of_name(name)
    for name, master, _ in blocks:
        if master.startswith("fakeram"):
            group[name] = group_of_name(name)
    neighbours = {name: set() for name in group}
    for members in nets:
        members = [name for name in members if name in group]
        for name in members:
            neighbours[name].update(members)
    frontier = {name for name, value in group.items() if value is not None}
    named = len(frontier)
    while frontier:
        votes = {}
        for name in frontier:
            for other in neighbours[name]:
                if group[other] is None:
                    votes.setdefault(other, Counter())[group[name]] += 1
        # Ties go to the group listed first
        for name, counter in votes.items():
            group[name] = min(counter, key=lambda value: (-counter[value], value))
        frontier = set(votes)
    unreached = sum(value is None for value in group.values())
    print(f"route_image: {named} cells and SRAMs named by unit, {len(group) - named - unreached}"
          f" given a unit by nets, {unreached} unreached (other)")
    return {name: OTHER if value is None else value for name, value in group.items()}


def density(die, cells, group):
    """Cell area by bin and group"""
    columns = math.ceil(die.width() / BIN)
    rows = math.ceil(die.height() / BIN)
    area = [[[0.0] * len(GROUPS) for _ in range(columns)] for _ in range(rows)]
    for name, _, box in cells:
        first_column = max(0, int((box.left - die.left) / BIN))
        last_column = min(columns - 1, int((box.right - die.left) / BIN))
        first_row = max(0, int((box.bottom - die.bottom) / BIN))
        last_row = min(rows - 1, int((box.top - die.bottom) / BIN))
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                bin_box = db.DBox(die.left + column * BIN, die.bottom + row * BIN,
                                  die.left + (column + 1) * BIN, die.bottom + (row + 1) * BIN)
                overlap = bin_box & box
                if not overlap.empty():
                    area[row][column][group[name]] += overlap.area()
    return area


def tint(colour, weight):
    """Colour mixed with white, weight 1 the full colour"""
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(255 - (255 - value) * weight) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def text(cell, layer, string, anchor, height, align="centre"):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, 0.001, height / 0.7)
    box = region.bbox()
    x = round(anchor.x * 1000)
    y = round(anchor.y * 1000) - box.center().y
    x -= box.center().x if align == "centre" else box.left
    region.move(x, y)
    cell.shapes(layer).insert(region)
    return region.bbox().right / 1000.0


def mark(picture):
    """Generator note in a text chunk after the PNG header"""
    with open(picture, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        sys.exit(f"route_image: {picture} is not a PNG")
    body = b"tEXt" + b"Comment\0Generated by flow/tucana_mic/route_image.py"
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    with open(picture, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


def main():
    table, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    die, blocks, cells, nets, spares = read_table(table)
    group = attribute(cells, blocks, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tucana_mic")
    styles = []
    layers = {}

    def layer(key, fill, frame, dither=0):
        if key not in layers:
            number = len(styles) + 1
            styles.append((number, str(key), fill, frame, dither))
            layers[key] = layout.layer(number, 0)
        return layers[key]

    # Logic density
    for index, (_, _, colour) in enumerate(GROUPS):
        for shade in range(len(SHADES)):
            weight = 0.35 + 0.65 * shade / (len(SHADES) - 1)
            layer((index, shade), tint(colour, weight), tint(colour, weight))
    area = density(die, cells, group)
    for row, values in enumerate(area):
        for column, groups in enumerate(values):
            fraction = sum(groups) / (BIN * BIN)
            shades = [shade for shade, limit in enumerate(SHADES) if fraction >= limit]
            if not shades:
                continue
            index = max(range(len(GROUPS)), key=lambda value: groups[value])
            top.shapes(layers[(index, shades[-1])]).insert(db.DBox(
                die.left + column * BIN, die.bottom + row * BIN,
                die.left + (column + 1) * BIN, die.bottom + (row + 1) * BIN))

    # Tiles and SRAMs
    tile_layer = layer("tile", *TILE)
    sram_layer = layer("sram", *SRAM)
    label_layer = layer("label", LABEL, LABEL)
    for name, master, box in blocks:
        if master.startswith("fakeram"):
            top.shapes(sram_layer).insert(box)
            text(top, label_layer, "SRAM", box.center(), 6.0)
        else:
            top.shapes(tile_layer).insert(box)
            text(top, label_layer, name.replace("u_tile", "T"), box.center(), 10.0)

    # Spare groups, framed at least 3 um wide so that each shows
    spare_layer = layer("spare", None, SPARE, dither=1)
    for box in spares.values():
        grow_x = max(0.0, (3.0 - box.width()) / 2)
        grow_y = max(0.0, (3.0 - box.height()) / 2)
        top.shapes(spare_layer).insert(box.enlarged(grow_x, grow_y))
    print(f"route_image: {len(spares)} spare groups")

    # Legend
    die_layer = layer("die", None, 0x000000, dither=1)
    top.shapes(die_layer).insert(die)
    x = die.left
    y = die.bottom - 8.0
    legend = [("tile", TILE[0], TILE[1]), ("SRAM", SRAM[0], SRAM[1])]
    legend += [(name, colour, colour) for name, _, colour in GROUPS]
    legend += [("spare group", None, SPARE)]
    for name, fill, frame in legend:
        key = layer(("legend", name), fill, frame, dither=0 if fill is not None else 1)
        top.shapes(key).insert(db.DBox(x, y - 2.5, x + 5.0, y + 2.5))
        x = text(top, label_layer, name, db.DPoint(x + 7.0, y), 5.0, align="left") + 14.0

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "routed.gds")
        layout.write(path)
        view = lay.LayoutView()
        view.load_layout(path, True)
        view.clear_layers()
        for number, name, fill, frame, dither in styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0"
            if fill is not None:
                properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.name = name
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        box = die.enlarged(2.0, 2.0) + db.DPoint(die.left, die.bottom - 13.0)
        height = round(width * box.height() / box.width())
        view.zoom_box(box)
        view.save_image_with_options(picture, width, height, 0, 3, 0, box, False)
    mark(picture)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# block_picture.py : PNG picture of the placed or routed block
# ------------------------------------------------------------------------------
"""usage: block_picture.py DEF PNG CAPTION LEF...

Draws the standard-cell density, the SRAM macros by group and the signal
pins by interface, with KLayout's renderer."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

BIN_UM = 4.32
WIDTH_PX = 520
PIN_DEPTH_UM = 4.0
LABEL_UM = 4.5
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Frame and fill colours of the remap tags, remap entries, heat counters and
# page buffer
GROUPS = [
    ("fakeram7_256x34", 0xc05a00, 0xf6c89a),
    ("fakeram_256x64", 0x8a4f10, 0xe2c29a),
    ("fakeregfile_128x64", 0xa0206e, 0xefb6d6),
    ("fakeram7_64x256", 0x106e78, 0x9fd8dc),
]

# Pin colours of the host, memory, compression engine and south interfaces
INTERFACES = [
    (re.compile(r"^host_"), 0x1f5fbf),
    (re.compile(r"^mem_"), 0xc8201e),
    (re.compile(r"^cmp_"), 0x1f8f3a),
    (re.compile(r"."), 0x6a3d9a),
]

DENSITY_COLOURS = [0xf2f2f2, 0xd9d9d9, 0xbdbdbd, 0x969696, 0x737373, 0x525252]
SPARE_COLOUR = 0xd62728
USED_COLOUR  = 0x1f77ff


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, components and pins of a DEF, up to its special nets."""
    units = 1000.0
    die = None
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.match(r"^-?\d+$", word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    components.append((words[1], words[2], float(place.group(1)) / units,
                                       float(place.group(2)) / units, place.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "use": "SIGNAL"}
                    pins.append(pin)
                use = re.search(r"\+ USE (\w+)", line)
                if use and pin is not None:
                    pin["use"] = use.group(1)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place and pin is not None and "x" not in pin:
                    pin["x"] = float(place.group(1)) / units
                    pin["y"] = float(place.group(2)) / units
    return die, components, pins


def macro_label(instance):
    name = instance.replace(".u_macro", "").split(".")[-1]
    for pattern, label in ((r"u_tag_way(\d)", "tag {}"), (r"u_entry_way(\d)", "entry {}"),
                           (r"u_bank(\d)", "heat {}")):
        match = re.fullmatch(pattern, name)
        if match:
            return label.format(match.group(1))
    match = re.fullmatch(r"u_buf_([ab])_(lo|hi)", name)
    if match:
        return f"buffer {match.group(1).upper()} {match.group(2)}"
    return name


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, png_path, caption = sys.argv[1:4]
    sizes = lef_sizes(sys.argv[4:])
    die, components, pins = read_def(def_path)
    if die is None or not components:
        sys.exit(f"block_picture: no die or components in {def_path}")
    die_x0, die_y0, die_x1, die_y1 = die

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("trm")
    layers = []

    def layer(fill, frame, width=1, pattern=0):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((index, fill, frame, width, pattern))
        return top.shapes(index)

    # Standard-cell density
    columns = int((die_x1 - die_x0) / BIN_UM) + 1
    rows = int((die_y1 - die_y0) / BIN_UM) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macros = []
    spare_boxes = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"block_picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fake"):
            macros.append((name, master, x, y, x + width, y + height))
        elif not SKIPPED_MASTERS.match(master):
            if name.startswith("spare_"):
                cluster = name[:len("spare_x00_y00")]
                x0, y0, x1, y1 = spare_boxes.get(cluster, (x, y, x + width, y + height))
                spare_boxes[cluster] = (min(x0, x), min(y0, y), max(x1, x + width), max(y1, y + height))
            column = int((x + width / 2 - die_x0) / BIN_UM)
            row = int((y + height / 2 - die_y0) / BIN_UM)
            area[row][column] += width * height
    shades = [layer(colour, colour) for colour in DENSITY_COLOURS]
    for row in range(rows):
        for column in range(columns):
            density = area[row][column] / (BIN_UM * BIN_UM)
            if density <= 0.02:
                continue
            level = min(int(density * len(shades)), len(shades) - 1)
            x0 = die_x0 + column * BIN_UM
            y0 = die_y0 + row * BIN_UM
            shades[level].insert(db.DBox(x0, y0, min(x0 + BIN_UM, die_x1), min(y0 + BIN_UM, die_y1)))

    # Spare cell clusters, each drawn as a box of 4 um around its cells so
    # that it shows at the picture's scale
    spare_shapes = layer(SPARE_COLOUR, SPARE_COLOUR)
    for x0, y0, x1, y1 in spare_boxes.values():
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        spare_shapes.insert(db.DBox(centre_x - 2, centre_y - 2, centre_x + 2, centre_y + 2))

    # Spare cells that an ECO connected, from a spare list with a use column
    used_path = os.environ.get("PICTURE_USED_SPARES")
    used_shapes = layer(USED_COLOUR, 0x000000, 1)
    used = []
    if used_path:
        used = [line.split()[0] for line in open(used_path) if " used " in line]
        if not used:
            sys.exit(f"block_picture: no used spare in {used_path}")
        places = {name: (x, y) for name, master, x, y, orient in components}
        for name in used:
            x, y = places[name]
            used_shapes.insert(db.DBox(x - 2.5, y - 2.5, x + 3, y + 3))

    # Die outline
    layer(0xffffff, 0x202020, 2, 1).insert(db.DBox(die_x0, die_y0, die_x1, die_y1))

    # Macros by group, each labelled
    labels = []
    for master, frame, fill in GROUPS:
        shapes = layer(fill, frame, 2)
        for name, macro_master, x0, y0, x1, y1 in macros:
            if macro_master != master:
                continue
            shapes.insert(db.DBox(x0, y0, x1, y1))
            label = db.DText(macro_label(name), db.DTrans(db.DTrans.R90 if x1 - x0 < 20 else db.DTrans.R0,
                                                             db.DVector((x0 + x1) / 2, (y0 + y1) / 2)))
            label.size = 0.85 * LABEL_UM
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            labels.append(label)

    # Signal pins by interface, drawn as short marks outside the die edge
    pin_shapes = [layer(colour, colour) for _, colour in INTERFACES]
    for pin in pins:
        if pin["use"] != "SIGNAL" or "x" not in pin:
            continue
        index = next(i for i, (pattern, _) in enumerate(INTERFACES) if pattern.match(pin["name"]))
        x, y = pin["x"], pin["y"]
        if x <= die_x0 + 1:
            box = db.DBox(die_x0 - PIN_DEPTH_UM, y - 0.2, die_x0, y + 0.2)
        elif x >= die_x1 - 1:
            box = db.DBox(die_x1, y - 0.2, die_x1 + PIN_DEPTH_UM, y + 0.2)
        elif y <= die_y0 + 1:
            box = db.DBox(x - 0.2, die_y0 - PIN_DEPTH_UM, x + 0.2, die_y0)
        else:
            box = db.DBox(x - 0.2, die_y1, x + 0.2, die_y1 + PIN_DEPTH_UM)
        pin_shapes[index].insert(box)

    # Edge names and caption
    middle_x = (die_x0 + die_x1) / 2
    middle_y = (die_y0 + die_y1) / 2
    for text, x, y, rotation in (
            ("host (west)", die_x0 - 9, middle_y, db.DTrans.R90),
            ("memory (east)", die_x1 + 9, middle_y, db.DTrans.R270),
            ("compression engine (north)", middle_x, die_y1 + 9, db.DTrans.R0),
            ("register port, clocks, resets, scan (south)", middle_x, die_y0 - 9, db.DTrans.R0),
            (caption, middle_x, die_y1 + 21, db.DTrans.R0),
            ("standard-cell density, 0 to 100%", middle_x - 52, die_y0 - 21, db.DTrans.R0),
            ("spare cluster", middle_x + 86, die_y0 - 21, db.DTrans.R0)) + \
            ((("used spare", middle_x + 82, die_y0 - 31, db.DTrans.R0),) if used else ()):
        label = db.DText(text, db.DTrans(rotation, db.DVector(x, y)))
        label.size = LABEL_UM
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        labels.append(label)

    # Density scale
    for level, shapes in enumerate(shades):
        x0 = middle_x + 6 + 7 * level
        shapes.insert(db.DBox(x0, die_y0 - 24, x0 + 7, die_y0 - 18))
    spare_shapes.insert(db.DBox(middle_x + 56, die_y0 - 23, middle_x + 60, die_y0 - 19))
    if used:
        used_shapes.insert(db.DBox(middle_x + 56, die_y0 - 33, middle_x + 60, die_y0 - 29))
    text_shapes = layer(0x000000, 0x000000)
    for label in labels:
        text_shapes.insert(label)

    # Rendering
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-visible", "true"), ("text-color", "#000000"),
                       ("apply-text-trans", "true"), ("text-font", "2")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, frame, width, pattern in layers:
        properties = lay.LayerProperties()
        info = layout.get_info(index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = pattern
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)
    margin = 28.0
    box = db.DBox(die_x0 - margin, die_y0 - margin - (12 if used else 4), die_x1 + margin, die_y1 + margin)
    height_px = int(WIDTH_PX * box.height() / box.width())
    view.save_image_with_options(png_path, WIDTH_PX, height_px, 0, 1, 0, box, False)
    print(f"block_picture: {png_path}, {len(macros)} macros, {len(spare_boxes)} spare clusters, "
          f"{sum(1 for pin in pins if pin['use'] == 'SIGNAL')} signal pins, {len(used)} used spares")


if __name__ == "__main__":
    main()

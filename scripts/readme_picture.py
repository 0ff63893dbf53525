"""README picture of a database: macros, standard-cell density and the pins on each edge.

Usage: $PYTHON_EXE scripts/readme_picture.py DATABASE.odb OUTPUT.png
"""

import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

from layout_picture import read_dump, role_of

WIDTH = 800
BIN = 40.0
# Density of standard-cell area over the free area of a bin, in fifths from light to dark
DENSITY_COLOURS = ["#fff3c4", "#fdd17a", "#f59d4c", "#dd5a36", "#a61c2a"]
DENSITY_LABELS = ["under 20%", "20 to 40%", "40 to 60%", "60 to 80%", "over 80%"]
# Pin groups by port name, first match wins
PIN_GROUPS = [
    ("link header", r"^hdr\d_", "#1f5fa8"),
    ("burst, completion and doorbell", r"^(burst|cpl|db)_", "#2e8b57"),
    ("register port", r"^reg_", "#7b3fa0"),
    ("clock and reset", r"_(clk|rst_n)$", "#000000"),
    ("scan", r"^(scan_|test_mode)", "#8a6d00"),
]


def group_of(name):
    for number, (_, pattern, _) in enumerate(PIN_GROUPS):
        if re.search(pattern, name):
            return number
    raise SystemExit(f"readme_picture: pin {name} is in no group")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    database, picture = sys.argv[1:3]
    records = read_dump(database)

    def box(values):
        return db.DBox(*[float(value) for value in values])

    die = None
    macros = []
    cell_area = collections.Counter()
    pins = []
    for record in records:
        if record[0] == "die":
            die = box(record[1:5])
        elif record[0] == "macro":
            macros.append((role_of(*record[1:3]), box(record[3:7])))
        elif record[0] == "bin":
            # The dump's bins are finer than this picture's, so each one adds to the bin holding its centre.
            x, y, size, fill = int(record[1]), int(record[2]), float(record[3]), float(record[4])
            key = (int((x + 0.5) * size // BIN), int((y + 0.5) * size // BIN))
            cell_area[key] += fill * size * size
        elif record[0] == "pin":
            pins.append((record[1], box(record[2:6])))
    if die is None or not macros or not cell_area or not pins:
        raise SystemExit(f"readme_picture: {database} gave no outline, macros, placed cells or pins")

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("xhci_sched")
    outline_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    density_layers = [layout.layer(10 + level, 0) for level in range(len(DENSITY_COLOURS))]
    pin_layers = [layout.layer(20 + number, 0) for number in range(len(PIN_GROUPS))]

    def label(text, x, y, size, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter):
        shape = db.DText(text, db.DTrans(db.DPoint(x, y)))
        shape.size = size
        shape.halign = halign
        shape.valign = valign
        top.shapes(text_layer).insert(shape)

    top.shapes(outline_layer).insert(die)

    # Density over the area that macros leave free in each bin
    for (x, y), area in cell_area.items():
        cell = db.DBox(x * BIN, y * BIN, (x + 1) * BIN, (y + 1) * BIN) & die
        free = cell.area() - sum((cell & shape).area() for _, shape in macros if cell.overlaps(shape))
        if free < 0.25 * BIN * BIN:
            continue
        fill = area / free
        level = min(len(DENSITY_COLOURS) - 1, int(fill * len(DENSITY_COLOURS)))
        top.shapes(density_layers[level]).insert(cell)

    text_size = die.width() / 45
    for name, shape in macros:
        top.shapes(macro_layer).insert(shape)
        label(name, shape.center().x, shape.center().y, text_size)

    # Pins as ticks outward from the edge, long enough to show at this scale
    tick = die.width() / 60
    spans = collections.defaultdict(list)
    for name, shape in pins:
        centre = shape.center()
        if shape.left <= die.left:
            edge, mark = "west", db.DBox(die.left - tick, centre.y - 1, die.left, centre.y + 1)
        elif shape.right >= die.right:
            edge, mark = "east", db.DBox(die.right, centre.y - 1, die.right + tick, centre.y + 1)
        elif shape.bottom <= die.bottom:
            edge, mark = "south", db.DBox(centre.x - 1, die.bottom - tick, centre.x + 1, die.bottom)
        elif shape.top >= die.top:
            edge, mark = "north", db.DBox(centre.x - 1, die.top, centre.x + 1, die.top + tick)
        else:
            raise SystemExit(f"readme_picture: pin {name} is not on an edge")
        number = group_of(name)
        top.shapes(pin_layers[number]).insert(mark.enlarged(0.0 if edge in ("west", "east") else 1.5,
                                                             1.5 if edge in ("west", "east") else 0.0))
        spans[(edge, number)].append(centre.y if edge in ("west", "east") else centre.x)

    # Legend below the die: density steps, then the pin groups in two columns
    legend_size = die.width() / 60
    swatch = legend_size * 1.2
    legend_top = die.bottom - 2 * tick
    label(f"standard-cell area over the area that macros leave free, in {BIN:.0f} um squares", die.left, legend_top,
          legend_size, db.HAlign.HAlignLeft, db.VAlign.VAlignTop)
    legend_top -= 1.6 * swatch
    step = die.width() / len(DENSITY_COLOURS)
    for level, text in enumerate(DENSITY_LABELS):
        left = die.left + level * step
        top.shapes(density_layers[level]).insert(db.DBox(left, legend_top - swatch, left + swatch, legend_top))
        label(text, left + 1.5 * swatch, legend_top - swatch / 2, legend_size, db.HAlign.HAlignLeft)
    step = die.width() / 2
    for number, (text, _, _) in enumerate(PIN_GROUPS):
        left = die.left + (number % 2) * step
        bottom = legend_top - (2 + number // 2) * 1.6 * swatch
        top.shapes(pin_layers[number]).insert(db.DBox(left, bottom - swatch, left + swatch, bottom))
        label(text + " pins", left + 1.5 * swatch, bottom - swatch / 2, legend_size, db.HAlign.HAlignLeft)
    legend_bottom = legend_top - (2 + (len(PIN_GROUPS) - 1) // 2) * 1.6 * swatch - swatch

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(text_size))
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add_layer(layer, fill, frame, dither, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = int(fill.lstrip("#"), 16)
        node.frame_color = int(frame.lstrip("#"), 16)
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for layer, colour in zip(density_layers, DENSITY_COLOURS):
        add_layer(layer, colour, colour, 0)
    add_layer(macro_layer, "#e6e6e6", "#303030", 0, 2)
    for layer, (_, _, colour) in zip(pin_layers, PIN_GROUPS):
        add_layer(layer, colour, colour, 0)
    add_layer(outline_layer, "#ffffff", "#000000", 1, 2)
    add_layer(text_layer, "#000000", "#000000", 0)

    margin = 2 * tick
    target = db.DBox(die.left - margin, legend_bottom - margin, die.right + margin, die.top + margin)
    height = int(round(WIDTH * target.height() / target.width()))
    view.save_image_with_options(picture, WIDTH, height, 1, 2, 0, target, False)
    print(f"readme_picture: {picture} ({WIDTH} x {height}), {len(macros)} macros, {len(pins)} pins, "
          f"{len(cell_area)} density bins of {BIN:.0f} um")


if __name__ == "__main__":
    main()

"""Small PNG of a placed or routed xhci_sched for the README.

Usage: $PYTHON_EXE scripts/layout_picture.py DATABASE.odb OUTPUT.png [CONGESTION.rpt]

With a global router's congestion report, its overflowing cells are drawn in red.
"""

import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WIDTH = 1000
ROLES = {
    "RM_IHPSG13_1P_256x48_c2_bm_bist": "bank",
    "RM_IHPSG13_1P_64x64_c2_bm_bist": "tracker",
}
DENSITY_COLOURS = ["#dde8f3", "#b4cde6", "#82acd6", "#4f87c2", "#2a5f9e"]


def read_dump(database):
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "layout.txt")
        environment = dict(os.environ, ODB=database, DUMP=dump)
        subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "layout_dump.tcl")],
                       env=environment, check=True, stdout=subprocess.DEVNULL)
        with open(dump) as handle:
            return [line.split() for line in handle]


def role_of(master, instance):
    role = ROLES.get(master)
    index = re.search(r"\d+", instance)
    if role is None or index is None:
        raise SystemExit(f"layout_picture: no role for macro {instance} ({master})")
    return f"{role} {index.group()}"


def read_congestion(report):
    boxes = []
    with open(report) as handle:
        for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", handle.read()):
            boxes.append(db.DBox(*[float(value) for value in match.groups()]))
    return boxes


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    database, picture = sys.argv[1:3]
    congestion = read_congestion(sys.argv[3]) if len(sys.argv) == 4 else []
    records = read_dump(database)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("xhci_sched")
    outline = layout.layer(1, 0)
    core_layer = layout.layer(2, 0)
    macro_layer = layout.layer(3, 0)
    label_layer = layout.layer(4, 0)
    pin_layer = layout.layer(5, 0)
    density_layers = [layout.layer(10 + level, 0) for level in range(len(DENSITY_COLOURS))]
    overflow_layer = layout.layer(6, 0)
    for shape in congestion:
        top.shapes(overflow_layer).insert(shape)

    def box(values):
        return db.DBox(*[float(value) for value in values])

    die = None
    macros = 0
    for record in records:
        kind = record[0]
        if kind == "die":
            die = box(record[1:5])
            top.shapes(outline).insert(die)
        elif kind == "core":
            top.shapes(core_layer).insert(box(record[1:5]))
        elif kind == "macro":
            master, instance = record[1:3]
            shape = box(record[3:7])
            top.shapes(macro_layer).insert(shape)
            text = db.DText(role_of(master, instance), db.DTrans(shape.center()))
            text.size = 28.0
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(label_layer).insert(text)
            macros += 1
        elif kind == "bin":
            x, y, size, fill = int(record[1]), int(record[2]), float(record[3]), float(record[4])
            level = min(len(density_layers) - 1, int(fill * len(density_layers)))
            if fill > 0.02:
                top.shapes(density_layers[level]).insert(db.DBox(x * size, y * size, (x + 1) * size, (y + 1) * size))
        elif kind == "pin":
            # Pins are under a micron wide, so each is drawn 8 um long to show at this scale.
            shape = box(record[2:6]).enlarged(4.0, 4.0)
            top.shapes(pin_layer).insert(shape)
    if die is None or macros == 0:
        raise SystemExit(f"layout_picture: {database} gave no outline or no macros")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "28")
    view.show_layout(layout, False)
    view.max_hier()

    def add_layer(layer, fill, frame, dither, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = int(fill.lstrip("#"), 16)
        node.frame_color = int(frame.lstrip("#"), 16)
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    view.clear_layers()
    for layer, colour in zip(density_layers, DENSITY_COLOURS):
        add_layer(layer, colour, colour, 0)
    add_layer(core_layer, "#ffffff", "#888888", 1)
    add_layer(macro_layer, "#f3e2c4", "#8a5a00", 0, 2)
    add_layer(label_layer, "#000000", "#000000", 0)
    add_layer(pin_layer, "#c0392b", "#c0392b", 0)
    add_layer(overflow_layer, "#e8000b", "#e8000b", 0)
    add_layer(outline, "#ffffff", "#000000", 1, 2)

    margin = 0.02 * die.width()
    target = die.enlarged(margin, margin)
    height = int(round(WIDTH * target.height() / target.width()))
    view.save_image_with_options(picture, WIDTH, height, 1, 2, 0, target, False)
    print(f"layout_picture: {picture} ({WIDTH} x {height}), {len(congestion)} overflowing cells drawn")


if __name__ == "__main__":
    main()

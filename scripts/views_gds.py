"""Read-back of the hand-off GDS in KLayout against the LEF abstract's outline and pins.

Usage: $PYTHON_EXE scripts/views_gds.py LAYOUT.gds ABSTRACT.lef LAYER_MAP

The top cell must be xhci_sched and span exactly the LEF's outline, and every LEF pin must be drawn on its layer
over its whole rectangle, with a label of its name on that layer's pin text.
"""

import sys

import klayout.db as db


def read_abstract(path):
    size = None
    pins = {}
    pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin].append((layer, db.DBox(*[float(value) for value in words[1:5]])))
    if size is None or not pins:
        raise SystemExit(f"views_gds: {path} gives no SIZE or no pins")
    return size, pins


def read_layer_map(path):
    # {layer: (drawing, pin, label)} as (number, datatype) pairs from the kit's stream map
    drawing, pin, label = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or not words[2].isdigit():
                continue
            name, kinds, number, datatype = words[0], words[1], int(words[2]), int(words[3])
            if name == "NAME" and kinds.endswith("/PIN"):
                label[kinds[:-4]] = (number, datatype)
            elif kinds == "PIN,LEFPIN":
                pin[name] = (number, datatype)
            elif kinds.startswith("NET,"):
                drawing[name] = (number, datatype)
    return {name: (drawing[name], pin.get(name), label.get(name)) for name in drawing}


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    gds, abstract, layer_map = sys.argv[1:4]
    (width, height), pins = read_abstract(abstract)
    layers = read_layer_map(layer_map)

    layout = db.Layout()
    layout.read(gds)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["xhci_sched"]:
        raise SystemExit(f"FAIL the GDS's top cells are {tops}, not xhci_sched alone")
    top = layout.top_cell()

    outline = db.DBox(0, 0, width, height)
    extent = top.dbbox()
    if extent != outline:
        failures.append(f"the layout spans {extent}, the LEF outline is {outline}")

    # Shapes and labels of the top cell on each pin layer, flat
    regions = {}
    labels = {}
    for name in sorted({layer for shapes in pins.values() for layer, _ in shapes}):
        if name not in layers or layers[name][2] is None:
            failures.append(f"the stream map has no drawing or label layer for {name}")
            continue
        drawing, pin, label = layers[name]
        region = db.Region()
        for number, datatype in (drawing, pin):
            if number is None:
                continue
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        regions[name] = region.merged()
        found = {}
        index = layout.find_layer(*label)
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shape = iterator.shape()
                if shape.is_text():
                    text = shape.text.transformed(iterator.trans())
                    found.setdefault(text.string, []).append(db.Point(text.x, text.y))
                iterator.next()
        labels[name] = found

    checked = 0
    for pin, shapes in pins.items():
        labelled = False
        for name, shape in shapes:
            if name not in regions:
                continue
            box = db.Region(shape.to_itype(layout.dbu))
            if not (box - regions[name]).is_empty():
                failures.append(f"{pin}: the GDS does not cover its {name} rectangle {shape}")
            if any(box.bbox().contains(point) for point in labels[name].get(pin, [])):
                labelled = True
        if not labelled:
            failures.append(f"{pin}: no label {pin} on its pin rectangles")
        checked += 1

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        raise SystemExit(f"views_gds: {len(failures)} misses in {gds}")
    print(f"views_gds: {gds} spans the LEF outline {width} x {height} um and draws and labels all {checked} pins")


if __name__ == "__main__":
    main()

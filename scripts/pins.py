"""Tables of the integration notes, and antenna areas for the LEF abstract, from a dump of scripts/pin_dump.tcl.

Usage:
  python3 scripts/pins.py tables DUMP SIGNOFF_CONFIG SCAN_CHAINS OUTPUT.rst LEF...
  python3 scripts/pins.py antenna DUMP ABSTRACT.lef LEF...

The LEF files are those of the cells and macros, which give the antenna areas of their pins.
"""

import collections
import re
import sys
import tomllib

EDGE_ORDER = ["north", "east", "south", "west"]


def read_dump(path):
    die = None
    ports = collections.OrderedDict()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "database":
                continue
            if words[0] == "die":
                die = [float(value) for value in words[1:5]]
            elif words[0] == "port":
                ports[words[1]] = {"direction": words[2], "use": words[3], "shapes": [], "cells": [], "metal": {}}
            elif words[0] == "shape":
                ports[words[1]]["shapes"].append((words[2], [float(value) for value in words[3:7]]))
            elif words[0] == "cell":
                ports[words[1]]["cells"].append((words[2], words[3], words[4]))
            elif words[0] == "metal":
                ports[words[1]]["metal"][words[2]] = float(words[3])
    if die is None or not ports:
        raise SystemExit(f"pins: {path} holds no outline or no ports")
    return die, ports


def read_cell_antennas(paths):
    # {(master, pin): {"gate": area, "diff": area}} from the cell and macro LEFs
    areas = {}
    for path in paths:
        read_lef_antennas(path, areas)
    if not areas:
        raise SystemExit(f"pins: {' '.join(paths)} give no antenna areas")
    return areas


def read_lef_antennas(path, areas):
    master = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and master and pin:
                kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                entry = areas.setdefault((master, pin), {"gate": 0.0, "diff": 0.0})
                entry[kind] += float(words[1])


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touching = []
    if x0 <= die[0]:
        touching.append("west")
    if x1 >= die[2]:
        touching.append("east")
    if y0 <= die[1]:
        touching.append("south")
    if y1 >= die[3]:
        touching.append("north")
    if len(touching) != 1:
        return None
    return touching[0]


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def port_antenna(port, cells):
    gate = diff = 0.0
    for master, pin, _ in port["cells"]:
        entry = cells.get((master, pin))
        if entry is None:
            raise SystemExit(f"pins: no antenna area for {master}/{pin}")
        gate += entry["gate"]
        diff += entry["diff"]
    return gate, diff


def signal_groups(die, ports):
    # One row per bus, or per single port, with its edge, layer and positions along the edge
    groups = collections.OrderedDict()
    for name, port in ports.items():
        if port["use"] in ("POWER", "GROUND"):
            continue
        if len(port["shapes"]) != 1:
            raise SystemExit(f"pins: {name} has {len(port['shapes'])} shapes, expected one")
        layer, box = port["shapes"][0]
        edge = edge_of(box, die)
        if edge is None:
            raise SystemExit(f"pins: {name} does not lie on exactly one edge of the die")
        bus, bit = bus_of(name)
        position = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        group = groups.setdefault(bus, {"direction": port["direction"], "edge": edge, "layer": layer, "pins": []})
        if (group["edge"], group["layer"]) != (edge, layer):
            raise SystemExit(f"pins: {bus} is split over edges or layers")
        group["pins"].append((bit, position, name))
    return groups


def table(header, rows):
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def bits_text(bus, pins):
    bits = [bit for bit, _, _ in pins]
    if bits[0] is None:
        return f"``{bus}``"
    return f"``{bus}[{max(bits)}:{min(bits)}]``"


def write_tables(dump, config, chains, output, lefs):
    die, ports = read_dump(dump)
    cells = read_cell_antennas(lefs)
    groups = signal_groups(die, ports)
    with open(dump) as handle:
        database = handle.readline().split()[1]

    lines = [
        f".. Generated by scripts/pins.py from {database} and the flow's scan_chains.txt; do not edit.",
        "",
    ]

    # Signal pins by edge, from the north-west corner clockwise
    ordered = []
    for edge in EDGE_ORDER:
        members = [(bus, group) for bus, group in groups.items() if group["edge"] == edge]
        if edge in ("west", "east"):
            members.sort(key=lambda item: -max(position for _, position, _ in item[1]["pins"]))
        else:
            members.sort(key=lambda item: min(position for _, position, _ in item[1]["pins"]))
        ordered += members
    rows = []
    counts = collections.Counter()
    for bus, group in ordered:
        pins = sorted(group["pins"], key=lambda pin: (pin[0] is None, pin[0]))
        positions = [position for _, position, _ in pins]
        steps = sorted({round(abs(b - a), 3) for a, b in zip(positions, positions[1:])})
        pitch = "--" if not steps else "/".join(f"{step:.2f}" for step in steps)
        first, last = positions[0], positions[-1]
        rows.append([group["edge"], bits_text(bus, pins), group["direction"].lower(), group["layer"], str(len(pins)),
                     f"{first:.2f}" if len(pins) == 1 else f"{first:.2f} to {last:.2f}", pitch])
        counts[group["edge"]] += len(pins)
    lines += [".. pins begin", ""]
    lines += table(["edge", "port", "dir", "layer", "pins", "centre (um)", "pitch (um)"], rows)
    lines += ["", "Pins per edge: " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGE_ORDER) + ".", "",
              ".. pins end", ""]

    # Antenna areas by port group
    rows = []
    for bus, group in ordered:
        gates, diffs, metals = [], [], []
        for _, _, name in group["pins"]:
            gate, diff = port_antenna(ports[name], cells)
            gates.append(gate)
            diffs.append(diff)
            metals.append(sum(ports[name]["metal"].values()))
        rows.append([bits_text(bus, group["pins"]), group["direction"].lower(), span(gates), span(diffs), span(metals)])
    lines += [".. antenna begin", ""]
    lines += table(["port", "dir", "gate area (um2)", "diffusion area (um2)", "metal inside (um2)"], rows)
    lines += ["", ".. antenna end", ""]

    # Supply pins and the feed points that the sign-off configuration gives them
    with open(config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    rows = []
    for name, port in ports.items():
        if port["use"] not in ("POWER", "GROUND"):
            continue
        stripes = sorted({(round(box[0], 3), round(box[2], 3)) for layer, box in port["shapes"]
                          if layer == "TopMetal1" and box[3] - box[1] > (die[3] - die[1]) / 2})
        if not stripes:
            raise SystemExit(f"pins: {name} has no TopMetal1 stripe across the block")
        centres = [(left + right) / 2 for left, right in stripes]
        pitches = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
        points = sources.get(name, [])
        heights = sorted({point[2] for point in points})
        if not heights:
            raise SystemExit(f"pins: the sign-off configuration gives {name} no feed points")
        height_steps = sorted({round(b - a, 2) for a, b in zip(heights, heights[1:])})
        rows.append([name, "TopMetal1", str(len(stripes)), f"{stripes[0][1] - stripes[0][0]:.2f}",
                     f"{centres[0]:.2f} to {centres[-1]:.2f}", "/".join(f"{p:.2f}" for p in pitches),
                     f"{heights[0]:.2f} to {heights[-1]:.2f} every {'/'.join(f'{s:.2f}' for s in height_steps)}",
                     str(len(points))])
    lines += [".. supply begin", ""]
    lines += table(["net", "layer", "stripes", "width (um)", "x centres (um)", "pitch (um)",
                    "TopMetal2 strap rows, y (um)", "feed points"], rows)
    lines += ["", ".. supply end", ""]

    # Scan chains as the flow stitched them
    rows = []
    with open(chains) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["chain"]:
                index, clock, length = words[1:4]
                rows.append([index, f"``{clock}``", length, f"``scan_in[{index}]``", f"``scan_out[{index}]``"])
    if len(rows) != 16:
        raise SystemExit(f"pins: {chains} lists {len(rows)} chains, expected 16")
    lines += [".. scan begin", ""]
    lines += table(["chain", "clock", "flops", "input", "output"], rows)
    lines += ["", ".. scan end", ""]

    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pins: {output} written, {sum(counts.values())} signal pins")


def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if abs(high - low) < 5e-4 else f"{low:.3f} to {high:.3f}"


def add_antennas(dump, abstract, lefs):
    _, ports = read_dump(dump)
    cells = read_cell_antennas(lefs)
    with open(abstract) as handle:
        text = handle.read()
    added = 0
    lines = []
    pin = None
    for line in text.split("\n"):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        lines.append(line)
        if words[:2] == ["USE", "SIGNAL"] and pin in ports:
            port = ports[pin]
            gate, diff = port_antenna(port, cells)
            layer = port["shapes"][0][0]
            indent = line[:len(line) - len(line.lstrip())]
            for metal, area in sorted(port["metal"].items()):
                lines.append(f"{indent}ANTENNAPARTIALMETALAREA {area:.4f} LAYER {metal} ;")
            if diff > 0:
                lines.append(f"{indent}ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
            if gate > 0:
                lines.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                lines.append(f"{indent}  ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
            added += 1
    signals = sum(1 for port in ports.values() if port["use"] not in ("POWER", "GROUND"))
    if added != signals:
        raise SystemExit(f"pins: antenna areas added to {added} LEF pins, the database has {signals} signal ports")
    with open(abstract, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pins: antenna areas on {added} pins of {abstract}")


def main():
    if len(sys.argv) >= 7 and sys.argv[1] == "tables":
        write_tables(*sys.argv[2:6], sys.argv[6:])
    elif len(sys.argv) >= 5 and sys.argv[1] == "antenna":
        add_antennas(*sys.argv[2:4], sys.argv[4:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()

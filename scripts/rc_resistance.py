"""Wire resistance per layer of a routed database's extraction, against the platform's values for the estimates.

Usage: rc_resistance.py SPEF CSV SETRC (make rc-resistance)

SPEF is an extraction of the routed database (eco/extract.tcl), CSV the routed length per layer and via count of each
net (scripts/wire_layers.py), SETRC the platform's setRC.tcl. For a routed tree, the sum of a net's resistors is its
total wire and via resistance, so each net with more than 20 um of wire and none on TopMetal1 is one equation: that
sum against its length on Metal2 to Metal5 and its via count. The least-squares fit is printed beside the platform's
set_layer_rc values, which the flow's global-route and placement estimates use.
"""
import re
import sys

import numpy as np

from rc_calibrate import LAYERS, net_rows


def spef_resistances(path):
    names, sums, unit, net, in_res = {}, {}, None, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*R_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[name.upper()]
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                if unit is None:
                    sys.exit("rc_resistance: no *R_UNIT before the first *D_NET in %s" % path)
                net = names.get(line.split()[1], line.split()[1]).replace("\\", "")
                sums[net] = 0.0
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
            elif in_res and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit("rc_resistance: unparsed resistor line in %s: %s" % (path, line.strip()))
                sums[net] += float(fields[3]) * unit
    return sums


def platform_values(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+(-via\s+|-layer\s+)(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                values[match.group(2)] = float(match.group(3)) * 1e3
    return values


def main():
    spef, lengths, setrc = sys.argv[1:4]
    resistance = spef_resistances(spef)
    platform = platform_values(setrc)
    rows = net_rows(lengths, resistance, spef, "rc_resistance")
    matrix = np.column_stack([np.array([r[0] for r in rows]), np.array([r[1] for r in rows], dtype=float)])
    total = np.array([r[2] for r in rows])
    fit, *_ = np.linalg.lstsq(matrix, total, rcond=None)
    residual = total - matrix @ fit
    print("rc_resistance: %d nets over 20 um; residual median %.1f ohm, 90%% of nets within %.1f ohm" %
          (len(rows), np.median(residual), np.percentile(np.abs(residual), 90)))
    print("rc_resistance: %-8s %12s %12s %8s" % ("layer", "extraction", "platform", "ratio"))
    for layer, value in zip(LAYERS, fit[:4]):
        if layer not in platform:
            sys.exit("rc_resistance: no set_layer_rc for %s in %s" % (layer, setrc))
        print("rc_resistance: %-8s %9.3f ohm/um %9.3f ohm/um %8.2f" % (layer, value, platform[layer], platform[layer] / value))
    print("rc_resistance: %-8s %9.3f ohm     %9.3f ohm (Via1 to Via4) %.2f" %
          ("via", fit[4], platform["Via2"], platform["Via2"] / fit[4]))


if __name__ == "__main__":
    main()

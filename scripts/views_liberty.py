"""Supply pins of a timing model as Liberty pg_pins.

Usage: python3 scripts/views_liberty.py MODEL.lib

write_timing_model gives VDD and VSS as plain input pins, which a chip-level netlist would have to drive. They
become the primary power and ground pg_pins of the model, with a voltage map at the library's nominal voltage.
"""

import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()

    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.MULTILINE)
    if voltage is None:
        raise SystemExit(f"views_liberty: {path} gives no nom_voltage")
    text = text.replace(voltage.group(0), voltage.group(0) +
                        f"\n  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);", 1)

    for name, kind in SUPPLIES.items():
        pattern = re.compile(r'pin\("' + name + r'"\) \{\s*direction : input;\s*capacitance : [\d.]+;\s*\}')
        text, count = pattern.subn(f'pg_pin("{name}") {{\n      pg_type : {kind};\n      voltage_name : "{name}";\n    }}',
                                   text)
        if count != 1:
            raise SystemExit(f"views_liberty: {path} has {count} plain input pins {name}, expected one")

    with open(path, "w") as handle:
        handle.write(text)
    print(f"views_liberty: {path} has VDD and VSS as pg_pins at {voltage.group(1)} V")


if __name__ == "__main__":
    main()

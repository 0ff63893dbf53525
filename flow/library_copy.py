"""Run-time copy of a Liberty view with one edit, written only when its text changes.

sram:  the SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, which stops the resizer (RSZ-0169); the copy
       reads 0.064 pF.
diode: the standard-cell views count an sg13g2_antennanp diode as a load of fanout 1, which sign-off's fanout check
       leaves out; the copy gives the diode's pin a fanout load of 0.

Usage: python3 flow/library_copy.py sram|diode VIEW COPY
"""

import os
import sys


def sram(text):
    return text.replace('max_capacitance  : "6.4e-14"', "max_capacitance : 0.064")


def diode(text):
    cell = text.find("cell (sg13g2_antennanp)")
    pin = text.find("pin (A) {", cell)
    if cell < 0 or pin < 0:
        return text
    end = pin + len("pin (A) {")
    return text[:end] + "\n      fanout_load : 0;" + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("sram", "diode"):
        sys.exit("usage: library_copy.py sram|diode VIEW COPY")
    kind, view, copy = sys.argv[1:]
    with open(view) as handle:
        original = handle.read()
    fixed = {"sram": sram, "diode": diode}[kind](original)
    if fixed == original:
        sys.exit(f"library_copy: {os.path.basename(view)} has nothing to change ({kind})")
    current = None
    if os.path.exists(copy):
        with open(copy) as handle:
            current = handle.read()
    if current != fixed:
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy + ".new", "w") as handle:
            handle.write(fixed)
        os.replace(copy + ".new", copy)


if __name__ == "__main__":
    main()

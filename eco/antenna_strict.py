# The kit's antenna deck, made stricter, on a GDS: lists every marker, and fails on a gate whose metal ratio is over
# ANTENNA_STRICT_ALLOWED (220 by default: for this kit, signoff's notes on closing say that a ratio up to 220 against
# the limit of 200 may stand under this deck), on a marker whose ratio can't be read, and on any run that can't end.
# With ANTENNA_STRICT_REUSE=1 an existing report in the output folder is judged again without running KLayout.

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck takes a net as protected when a diode joins it on any layer, so a gate whose diode is reached only
# through a higher metal passes at the lower ones, where the charge builds up before that metal exists. These edits
# count a layer's area only where no diode is joined at that layer, and then hold every net to the ratio without a
# diode. They are those of signoff's notes on IHP ('signoff help closing').
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(deck_dir, path):
    with open(os.path.join(deck_dir, "antenna.drc")) as handle:
        lines = handle.read().split("\n")
    for old, new in EDITS:
        found = [index for index, line in enumerate(lines) if old in line]
        if len(found) != 1:
            sys.exit(f"FAIL: the kit's antenna deck has '{old}' on {len(found)} lines, expected 1")
        lines[found[0]] = lines[found[0]].replace(old, new, 1)
    found = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(found) != 1:
        sys.exit(f"FAIL: the kit's antenna deck sets script_dir on {len(found)} lines, expected 1")
    lines[found[0]] = f"  script_dir = '{deck_dir}'"
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def markers(report):
    root = ElementTree.parse(report).getroot()
    found = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        shape = ""
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:") or text.startswith("edge"):
                shape = text
            elif text.startswith("[#") and "float:" in text:
                name, number = text[2:].split("]", 1)
                ratios[name] = float(number.split("float:")[1])
        found.append((category, shape, ratios))
    return found


def place(shape):
    numbers = [float(number) for number in shape.split(":", 1)[1].replace("(", " ").replace(")", " ")
               .replace(";", " ").replace(",", " ").split()]
    return f"({sum(numbers[0::2]) / len(numbers[0::2]):.2f}, {sum(numbers[1::2]) / len(numbers[1::2]):.2f})"


def main():
    gds, top, out, threads = sys.argv[1:5]
    # KLayout resolves the report's path from the GDS's folder, so both are made absolute here
    gds, out = os.path.abspath(gds), os.path.abspath(out)
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "strict_antenna.drc")
    report = os.path.join(out, "antenna.lyrdb")
    allowed = float(os.environ.get("ANTENNA_STRICT_ALLOWED", "220"))
    reuse = os.environ.get("ANTENNA_STRICT_REUSE") == "1"
    if reuse and not os.path.exists(report):
        sys.exit(f"FAIL: ANTENNA_STRICT_REUSE=1 and no report {report}")
    if not reuse:
        run_deck(deck_dir, deck, report, gds, top, threads, out)
    return judge(report, gds, allowed)


def run_deck(deck_dir, deck, report, gds, top, threads, out):
    strict_deck(deck_dir, deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={out}/antenna.log"]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(out, "klayout.log"), "w") as handle:
        handle.write(run.stdout)
    if run.returncode != 0 or not os.path.exists(report):
        print(run.stdout[-2000:])
        sys.exit(f"FAIL: klayout ended with {run.returncode} and {'a' if os.path.exists(report) else 'no'} report")


def judge(report, gds, allowed):
    # Ant.i is the deck's last rule, so a report without it comes from a run that stopped early.
    with open(report) as handle:
        if "<name>Ant.i</name>" not in handle.read():
            sys.exit(f"FAIL: {report} has no category Ant.i")
    found = markers(report)
    counts = {}
    gates = {}
    for category, shape, ratios in found:
        counts[category] = counts.get(category, 0) + 1
        metal = sum(value for name, value in ratios.items() if name.startswith(("m", "tm")))
        gates.setdefault(shape, (category, metal))
    for category, count in sorted(counts.items()):
        print(f"antenna-strict: {category}: {count} markers")
    over = []
    for shape, (category, metal) in gates.items():
        if metal <= 0 or metal > allowed:
            over.append(shape)
    for shape, (category, metal) in list(gates.items())[:40]:
        verdict = "over the allowed ratio" if shape in over else "within the allowed ratio"
        print(f"antenna-strict: gate at {place(shape)} um, first {category}, metal ratio {metal:.0f}, {verdict}")
    if over:
        print(f"FAIL: {len(over)} of {len(gates)} gates with antenna markers in {gds} have no readable metal ratio or "
              f"one over {allowed:g} (report {report})")
        return 1
    print(f"ok: {len(found)} antenna markers on {len(gates)} gates in {gds}, every metal ratio at most {allowed:g} "
          f"(report {report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# The ECO's sign-off configuration against the base revision's limits file and configuration

import argparse
import json
import sys
import tomllib

ECO_PERIOD = 7.5
HOLD_UNCERTAINTY = 0.05
SETUP_UNCERTAINTY_SHARE = 0.03

# Tables that only the ECO's configuration has
ECO_ONLY = {"vars", "frozen"}

# Tables that follow the revision and differ from the base configuration's
BY_REVISION = {"include", "files", "mode", "goal"}


def differences(path, got, wanted):
    if isinstance(wanted, dict) and isinstance(got, dict):
        found = []
        for key in sorted(set(got) | set(wanted)):
            if key not in got:
                found.append(f"{path}.{key}: missing")
            elif key not in wanted:
                found.append(f"{path}.{key}: not expected")
            else:
                found += differences(f"{path}.{key}", got[key], wanted[key])
        return found
    if isinstance(wanted, list) and isinstance(got, list) and len(got) == len(wanted):
        found = []
        for index, (got_item, wanted_item) in enumerate(zip(got, wanted)):
            found += differences(f"{path}[{index}]", got_item, wanted_item)
        return found
    return [] if got == wanted else [f"{path}: {got!r}, expected {wanted!r}"]


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def expected_limits(limits, problems):
    expected = dict(limits)
    timing = dict(limits.get("timing", {}))
    if "max_delay_ns" not in timing:
        problems.append("the limits file has no timing.max_delay_ns")
    timing["max_delay_ns"] = ECO_PERIOD

    core_entries = [index for index, clock in enumerate(timing.get("clock", []))
                    if clock.get("name") == ["core_clk"] and clock.get("modes") == ["func"]]
    if len(core_entries) != 1:
        problems.append(f"the limits file has {len(core_entries)} entries for core_clk in func, expected 1")
    clocks = [dict(clock) for clock in timing.get("clock", [])]
    for index in core_entries:
        clocks[index]["period_ns"] = ECO_PERIOD
        clocks[index]["uncertainty_ns"] = [HOLD_UNCERTAINTY, round(SETUP_UNCERTAINTY_SHARE * ECO_PERIOD, 6)]
    timing["clock"] = clocks
    expected["timing"] = timing
    return expected


def compare(eco, limits, base, design="design.json", synth=None):
    problems = []
    expected = expected_limits(limits, problems)

    # The workload runs at the ECO's period for power, which the bench takes from its first period_ns.
    if "power" in base:
        workload = f"{base['power'].get('workload', '')} +period_ns={ECO_PERIOD:g}"
        base = dict(base, power=dict(base["power"], workload=workload))

    # The specification's part, as the limits file gives it with the ECO's period
    base_timing_extra = {key: value for key, value in base.get("timing", {}).items() if key not in expected["timing"]}
    for key, value in expected.items():
        if key not in eco:
            problems.append(f"{key}: missing")
        elif key == "timing":
            for name, wanted in value.items():
                problems += differences(f"timing.{name}", eco["timing"].get(name), wanted)
            for name in eco["timing"]:
                if name not in value and name not in base_timing_extra:
                    problems.append(f"timing.{name}: neither the limits file nor the base configuration has it")
        elif key == "goal":
            figures = {goal["figure"] for goal in value}
            for goal in value:
                if goal not in eco["goal"]:
                    problems.append(f"goal {goal['figure']}: missing or changed, expected {goal!r}")
            for goal in eco["goal"]:
                if goal in value:
                    continue
                if goal["figure"] in figures:
                    problems.append(f"goal {goal['figure']}: a second bound {goal!r}")
                else:
                    print(f"eco-limits: goal of the ECO alone: {goal['figure']}")
        else:
            problems += differences(key, eco[key], value)

    # The implementation part, as the base configuration gives it
    for key, value in base.items():
        if key in BY_REVISION or key in expected or key == "design":
            continue
        if key == "timing":
            continue
        problems += differences(key, eco.get(key), value)
    for name, value in base_timing_extra.items():
        problems += differences(f"timing.{name}", eco.get("timing", {}).get(name), value)
    if eco.get("design", "design.json") != design:
        problems.append(f"design: {eco.get('design')!r}, expected {design!r}")
    if eco.get("files", {}).get("synth") != (synth or base.get("files", {}).get("synth")):
        problems.append(f"files.synth: {eco.get('files', {}).get('synth')!r}, expected "
                        f"{synth or 'the base configuration synthesized netlist'!r}")

    # Modes with the ECO's period
    base_modes = [(mode["name"], mode["sdc"]) for mode in base.get("mode", [])]
    eco_modes = [(mode["name"], mode["sdc"]) for mode in eco.get("mode", [])]
    if eco_modes != base_modes:
        problems.append(f"mode: {eco_modes!r}, expected the base's {base_modes!r}")
    for mode in eco.get("mode", []):
        period = mode.get("vars", {}).get("CORE_PERIOD")
        if period is None or float(period) != ECO_PERIOD:
            problems.append(f"mode {mode['name']}: CORE_PERIOD is {period!r}, expected {ECO_PERIOD}")

    # Nothing else
    for key in eco:
        if key not in expected and key not in base and key not in ECO_ONLY:
            problems.append(f"{key}: neither the limits file nor the base configuration has it")
    return problems


def compare_design(design_path, base_design_path):
    # The level's design file is the base's with the first clock at the ECO's period, so that its bench runs and
    # gate-level runs are judged at that period.
    with open(design_path) as handle:
        design = json.load(handle)
    with open(base_design_path) as handle:
        expected = json.load(handle)
    clock = dict(expected["clocks"][0], period_ns=ECO_PERIOD, target_ns=ECO_PERIOD)
    expected["clocks"] = [clock] + expected["clocks"][1:]
    problems = []
    for key in sorted(set(design) | set(expected)):
        if design.get(key) != expected.get(key):
            problems.append(f"{design_path}: {key} is {design.get(key)!r}, expected {expected.get(key)!r}")
    return problems


def main():
    # A functional ECO names its own design file and reference netlist (--design, --synth); the timing ECO takes the
    # base's.
    parser = argparse.ArgumentParser()
    parser.add_argument("eco")
    parser.add_argument("limits")
    parser.add_argument("base")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--synth")
    parser.add_argument("--design-from", help="base design file that --design restates with the ECO's period")
    arguments = parser.parse_args()
    eco_path, limits_path, base_path = arguments.eco, arguments.limits, arguments.base
    problems = compare(load(eco_path), load(limits_path), load(base_path), arguments.design, arguments.synth)
    if arguments.design_from:
        problems += compare_design(arguments.design, arguments.design_from)
    for problem in problems:
        print(f"eco-limits: {problem}")
    if problems:
        print(f"FAIL: {eco_path} differs from {limits_path} or {base_path} in {len(problems)} places")
        return 1
    print(f"ok: {eco_path} restates {limits_path} with core_clk at {ECO_PERIOD} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())

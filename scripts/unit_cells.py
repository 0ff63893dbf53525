"""Logic cells of each top-level unit in a hierarchical synthesis of xhci_sched.

Usage: python3 scripts/unit_cells.py NETLIST.v [FLAT_NETLIST.v]

Counts the cells below each instance of the top module, recursively, as sign-off's logic_cells counts a netlist:
buffers, delay cells and tie cells aside. Flops and clock gates are counted apart as well. With a flat netlist of the same RTL,
its count by the same rule is printed below the table.
"""

import collections
import re
import sys

TOP = "xhci_sched"
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|tiehi|tielo)")
FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13_")


def read_modules(path):
    modules = collections.OrderedDict()
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = MODULE.match(line)
                if match:
                    current = match.group(1).lstrip("\\")
                    modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    if TOP not in modules:
        raise SystemExit(f"unit_cells: {path} has no module {TOP}")
    return modules


def classify(master, totals):
    totals["all"] += 1
    if MACRO.match(master):
        totals["macros"] += 1
    elif BUFFER.match(master):
        totals["buffers"] += 1
    else:
        totals["logic"] += 1
        if FLOP.match(master):
            totals["flops"] += 1
        elif GATE.match(master):
            totals["gates"] += 1


def count(modules, name, memo):
    if name in memo:
        return memo[name]
    totals = collections.Counter()
    for master, _ in modules[name]:
        if master in modules:
            totals.update(count(modules, master, memo))
        else:
            classify(master, totals)
    memo[name] = totals
    return totals


def unit_of(instance):
    # g_port[2].u_intake_fifo becomes intake_fifo, u_context_pipe becomes context_pipe
    last = instance.split(".")[-1]
    return re.sub(r"^u_", "", last)


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    modules = read_modules(sys.argv[1])
    memo = {}
    units = collections.OrderedDict()
    top_own = collections.Counter()
    for master, instance in modules[TOP]:
        if master in modules:
            unit = unit_of(instance)
            entry = units.setdefault(unit, [0, collections.Counter()])
            entry[0] += 1
            entry[1].update(count(modules, master, memo))
        else:
            classify(master, top_own)
    if top_own["all"]:
        units["top level"] = [1, top_own]

    total = collections.Counter()
    print(f"{'unit':<20} {'instances':>9} {'logic':>7} {'flops':>6} {'gates':>6} {'buffers':>8} {'macros':>6}")
    for unit, (instances, figures) in sorted(units.items(), key=lambda item: -item[1][1]["logic"]):
        total.update(figures)
        print(f"{unit:<20} {instances:>9} {figures['logic']:>7} {figures['flops']:>6} {figures['gates']:>6} "
              f"{figures['buffers']:>8} {figures['macros']:>6}")
    print(f"{'total':<20} {'':>9} {total['logic']:>7} {total['flops']:>6} {total['gates']:>6} "
          f"{total['buffers']:>8} {total['macros']:>6}")

    if len(sys.argv) == 3:
        flat = read_modules(sys.argv[2])
        figures = count(flat, TOP, {})
        print(f"flat netlist: logic {figures['logic']} flops {figures['flops']} gates {figures['gates']} "
              f"buffers {figures['buffers']} macros {figures['macros']}")


if __name__ == "__main__":
    main()

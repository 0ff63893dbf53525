#!/usr/bin/env python3
"""Workload run of the testbench on other seeds, with the event and burst rates of each and of both of its phases."""

import argparse
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

from bench_runs import ROOT, build, design_sources, fail, read_design, read_figures, seed_list

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--seeds", type=seed_list, default=seed_list("2-21"),
                    help="seeds as a list of numbers and ranges, default 2-21")
parser.add_argument("--threshold", type=float, default=99.0,
                    help="least event and burst rate in percent, default 99 (the specification's)")
parser.add_argument("--trace", action="store_true",
                    help="bind tests/stall_monitor.sv into the design and summarize the stalls of each run")
parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                    help="design file whose RTL, bench and first clock are run, default design.json")
parser.add_argument("--rtl", type=Path,
                    help="folder that replaces the folder of every RTL file of the design file, to measure a copy")
parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_CORES", "2")))
parser.add_argument("--out", type=Path,
                    help="output folder, default build/seeds, or build/seeds/NAME for another design file NAME.json")
args = parser.parse_args()

design_file, design = read_design(args.design)
if args.out is None:
    args.out = ROOT / "build" / "seeds"
    if design_file != (ROOT / "design.json").resolve():
        args.out = args.out / design_file.stem
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
if 1 in args.seeds:
    fail("seed 1 is the bench's own seed, whose figures sign-off reports")
if len(args.seeds) < 10:
    fail(f"{len(args.seeds)} seeds given, at least 10 are needed")

# Build
sources = design_sources(design, args.rtl, [ROOT / "tests" / "stall_monitor.sv"] if args.trace else [])
out = args.out / ("trace" if args.trace else "plain")
out.mkdir(parents=True, exist_ok=True)
if build(sources, bench["top"], bench.get("timescale", "1ns/1ps"), args.jobs, out / "obj", out / "build.log") != 0:
    fail(f"build failed, see {out / 'build.log'}")

# Runs
workload = next(p for p in bench["plusargs"] if "+test=workload" in p.split()).split()
# The run prints each phase's rates and, as event_rate_pct and burst_rate_pct, the lower of the two phases
figure_names = ["event_rate_pct", "burst_rate_pct", "rotation_event_rate_pct", "rotation_burst_rate_pct",
                "mixed_event_rate_pct", "mixed_burst_rate_pct"]
variant_line = re.compile(r"^rotation variant ([abc]):")
window_line = re.compile(r"^window: cycles ([0-9]+) to ([0-9]+)$")


def trace_summary(lines):
    windows = []
    for line in lines:
        match = window_line.match(line)
        if match:
            windows.append((int(match.group(1)), int(match.group(2))))
    if not windows:
        return ["  no window line in the trace"]
    summary = []
    for first, last in windows:
        summary += window_summary(lines, first, last)
    return summary


def window_summary(lines, first, last):
    stalls = {}
    reads_a = [0] * 8
    reads_b = [0] * 8
    writes = [0] * 8
    for line in lines:
        words = line.split()
        if len(words) < 3 or words[0] not in ("OPS", "STALL") or not first <= int(words[1]) <= last:
            continue
        if words[0] == "OPS":
            if int(words[3]) >= 0:
                reads_a[int(words[3])] += 1
            if int(words[5]) >= 0:
                reads_b[int(words[5])] += 1
            for bank in words[7:]:
                writes[int(bank)] += 1
        else:
            key = f"{words[2]} {words[3]}"
            stalls[key] = stalls.get(key, 0) + 1
    summary = [f"  window cycles {first} to {last}"]
    summary += [f"  {key}: {count} cycles" for key, count in sorted(stalls.items())]
    for name, counts in (("slot-A reads", reads_a), ("slot-B reads", reads_b), ("C5 writes", writes)):
        total = sum(counts)
        shares = " ".join(f"{100.0 * c / total:5.1f}" if total else "  -  " for c in counts)
        summary.append(f"  {name} per bank 0 to 7 (% of {total}): {shares}")
    return summary


results = []
print("Event and burst rates in percent, the lower of the two phases, then the rotation and the mixed phase's own")
for seed in args.seeds:
    run = [str(out / "obj" / "bench")] + workload + [f"+seed={seed}", f"+period_ns={period}"]
    try:
        done = subprocess.run(run, capture_output=True, text=True, cwd=ROOT, timeout=120)
        output = done.stdout
    except subprocess.TimeoutExpired:
        output = ""
    (out / f"seed_{seed}.log").write_text(output)
    lines = output.splitlines()
    figures = read_figures(lines, figure_names)
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL") or line.endswith(" errors")]
    verdict = "BENCH PASS" if verdicts[-1:] == ["BENCH PASS"] else ("BENCH FAIL" if verdicts else "no verdict")
    errors = [line for line in lines if line.startswith("BENCH FAIL") and not line.endswith(" errors")]
    other_errors = [line for line in errors if not re.search(r"(event|burst) rate [0-9.]+% is below 99%", line)]
    variants = [match.group(1) for match in map(variant_line.match, lines) if match]
    variant = variants[-1] if variants else None
    results.append((seed, figures, variant, verdict, other_errors))
    shown = {name: f"{figures[name]:6.2f}" if name in figures else "     -" for name in figure_names}
    print(f"seed {seed:3d}  variant {variant or '-'}  event_rate_pct {shown['event_rate_pct']}  "
          f"burst_rate_pct {shown['burst_rate_pct']}  rotation {shown['rotation_event_rate_pct']} "
          f"{shown['rotation_burst_rate_pct']}  mixed {shown['mixed_event_rate_pct']} {shown['mixed_burst_rate_pct']}  "
          f"{verdict}")
    if args.trace:
        print("\n".join(trace_summary(lines)))

# Verdict
problems = []
for seed, figures, variant, verdict, other_errors in results:
    missing = [name for name in figure_names if name not in figures]
    if missing:
        problems.append(f"seed {seed} printed no {', '.join(missing)}")
    if variant is None:
        problems.append(f"seed {seed} printed no rotation variant")
    for name in ("event_rate_pct", "burst_rate_pct"):
        if name in figures and figures[name] < args.threshold:
            problems.append(f"seed {seed} {name.split('_')[0]} rate {figures[name]:.2f}% is below {args.threshold:g}%")
    if verdict == "no verdict":
        problems.append(f"seed {seed} ended without a verdict, see {out / f'seed_{seed}.log'}")
    problems += [f"seed {seed}: {line}" for line in other_errors]
for name in figure_names:
    values = [r[1][name] for r in results if name in r[1]]
    if values:
        print(f"{len(values)} seeds: {name} minimum {min(values):.2f} median {statistics.median(values):.2f}")
for variant in "abc":
    values = [min(r[1]["rotation_event_rate_pct"], r[1]["rotation_burst_rate_pct"]) for r in results
              if r[2] == variant and "rotation_event_rate_pct" in r[1] and "rotation_burst_rate_pct" in r[1]]
    if values:
        print(f"rotation variant {variant} on {len(values)} seeds: lower rate minimum {min(values):.2f} "
              f"median {statistics.median(values):.2f}")
for problem in problems:
    print(f"FAIL: {problem}")
if problems:
    sys.exit(1)
print(f"PASS: workload rates at least {args.threshold:g}% on {len(results)} seeds")

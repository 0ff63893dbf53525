#!/usr/bin/env python3
"""Refill wait order on the rotation run with events to idle contexts, checked by tests/refill_monitor.sv."""

import re
from concurrent.futures import ThreadPoolExecutor

from bench_runs import ROOT, build, core_designs, design_arguments, fail, read_figures, run_bench

args = design_arguments(__doc__, "refill_bound", "1-6")

# Builds
# Design files that name the same sources share one build, because the period is a plusarg of the bench.
designs = []
builds = {}
for name, period, bench, sources in core_designs(args.designs, args.rtl, [ROOT / "tests" / "refill_monitor.sv"]):
    key = (tuple(str(s) for s in sources), bench["top"], bench.get("timescale", "1ns/1ps"))
    if key not in builds:
        builds[key] = args.out / f"obj_{len(builds)}"
    designs.append((name, period, builds[key]))

args.out.mkdir(parents=True, exist_ok=True)
for (sources, top, timescale), obj in builds.items():
    log_path = obj.parent / f"{obj.name}_build.log"
    if build(sources, top, timescale, args.jobs, obj, log_path) != 0:
        fail(f"build failed, see {log_path}")

# Runs
# The monitor's $error stops a run at its first fault, so the limit is raised and a failing run still ends with its
# figures. Every %Error line fails the run here.
figure_names = ["rotation_event_rate_pct", "rotation_burst_rate_pct", "refill_waits", "refill_longest_wait_cycles",
                "refill_most_bank_retries", "refill_most_retries_of_one_chain", "refill_violations",
                "refill_candidate_faults"]
variant_line = re.compile(r"^rotation variant ([abc]):")


def run(name, period, obj, seed):
    command = [str(obj / "bench"), "+test=rotation", "+rotation_variant=c", f"+seed={seed}", f"+period_ns={period}",
               "+verilator+error+limit+100000"]
    log_path = args.out / f"{name}_seed_{seed}.log"
    lines, status = run_bench(command, log_path)
    figures = read_figures(lines, figure_names)
    variants = [match.group(1) for match in map(variant_line.match, lines) if match]
    problems = [f"exit status {status}"] if status != 0 else []
    missing = [figure for figure in figure_names if figure not in figures]
    if missing:
        problems.append(f"no {', '.join(missing)}")
    if variants != ["c"]:
        problems.append(f"rotation variant {', '.join(variants) or 'not printed'}, not c")
    if "BENCH PASS" not in lines:
        problems += [line for line in lines if line.startswith("BENCH FAIL")][:3] or ["no bench verdict"]
    if "REFILL PASS" not in lines:
        problems += [line for line in lines if line.startswith("REFILL FAIL")] or ["no refill verdict"]
    errors = [line for line in lines if "%Error" in line or "%Fatal" in line]
    problems += errors[:3]
    if len(errors) > 3:
        problems.append(f"{len(errors) - 3} more %Error lines")
    return name, period, seed, figures, problems, log_path


tasks = [(name, period, obj, seed) for name, period, obj in designs for seed in args.seeds]
with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    results = list(pool.map(lambda task: run(*task), tasks))

print("period  seed  events %  bursts %  waits  longest wait  bank retries  one chain  verdict")
failures = 0
for name, period, seed, figures, problems, log_path in results:
    shown = {figure: f"{figures[figure]:g}" if figure in figures else "-" for figure in figure_names}
    verdict = "pass" if not problems else f"FAIL, see {log_path}"
    failures += bool(problems)
    print(f"{period:6g}  {seed:4d}  {shown['rotation_event_rate_pct']:>8}  {shown['rotation_burst_rate_pct']:>8}  "
          f"{shown['refill_waits']:>5}  {shown['refill_longest_wait_cycles']:>12}  "
          f"{shown['refill_most_bank_retries']:>12}  {shown['refill_most_retries_of_one_chain']:>9}  {verdict}")
    for problem in problems:
        print(f"    {problem}")

# Verdict
if failures:
    fail(f"{failures} of {len(results)} runs")
print(f"PASS: no chain went twice from a bank while another waited on it, and every candidate was the first waiting "
      f"chain from its bank's pointer, in {len(results)} runs")

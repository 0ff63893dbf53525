#!/usr/bin/env python3
"""Event and burst rates of the rotation run with one hot bank (bench variant d) at FIFO depths 8 and 24."""

import re
from concurrent.futures import ThreadPoolExecutor

from bench_runs import build, core_designs, design_arguments, fail, read_figures, run_bench

DEPTHS = [8, 24]

args = design_arguments(__doc__, "hot_bank", "1-64")

# Builds
# The bench may not override the design's parameters, so each depth is built from a copy of the top whose
# FIFO_DEPTH default is that depth. One build per depth serves design files that name the same sources, because the
# period is a plusarg of the bench.
args.out.mkdir(parents=True, exist_ok=True)
default_depth = re.compile(r"^(  parameter int FIFO_DEPTH = )\d+$", re.M)


def top_at_depth(source, depth):
    text, count = default_depth.subn(rf"\g<1>{depth}", source.read_text())
    if count != 1:
        fail(f"{source}: {count} FIFO_DEPTH defaults found, not 1")
    copy = args.out / f"depth_{depth}" / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return copy


designs = []
builds = {}
for name, period, bench, sources in core_designs(args.designs, args.rtl):
    for depth in DEPTHS:
        at_depth = [top_at_depth(s, depth) if s.name == "xhci_sched.sv" else s for s in sources]
        if at_depth == sources:
            fail("no xhci_sched.sv among the sources")
        key = (tuple(str(s) for s in at_depth), bench["top"], bench.get("timescale", "1ns/1ps"), depth)
        if key not in builds:
            builds[key] = args.out / f"obj_{len(builds)}_depth_{depth}"
        designs.append((name, period, depth, builds[key]))

# Builds at once, sharing the jobs
build_jobs = max(1, args.jobs // len(builds))


def build_depth(key, obj):
    sources, top, timescale, depth = key
    log_path = obj.parent / f"{obj.name}_build.log"
    return build(sources, top, timescale, build_jobs, obj, log_path), log_path


with ThreadPoolExecutor(max_workers=min(len(builds), max(1, args.jobs))) as pool:
    built = list(pool.map(lambda item: build_depth(*item), builds.items()))
for status, log_path in built:
    if status != 0:
        fail(f"build failed ({status}), see {log_path}")

# Runs
figure_names = ["rotation_event_rate_pct", "rotation_burst_rate_pct"]
variant_line = re.compile(r"^rotation variant ([a-d]): granted contexts per bank")
hot_line = re.compile(r"^rotation variant d: hot bank ([0-7])$")


def run(name, period, depth, obj, seed):
    command = [str(obj / "bench"), "+test=rotation", "+rotation_variant=d", f"+seed={seed}", f"+period_ns={period}",
               f"+fifo_depth={depth}"]
    log_path = args.out / f"{name}_depth_{depth}_seed_{seed}.log"
    lines, status = run_bench(command, log_path)
    figures = read_figures(lines, figure_names)
    variants = [match.group(1) for match in map(variant_line.match, lines) if match]
    hot = [match.group(1) for match in map(hot_line.match, lines) if match]
    problems = [f"exit status {status}"] if status != 0 else []
    missing = [figure for figure in figure_names if figure not in figures]
    if missing:
        problems.append(f"no {', '.join(missing)}")
    for figure in figure_names:
        if figure in figures and figures[figure] < 99.0:
            problems.append(f"{figure} {figures[figure]:g}, under 99")
    if variants != ["d"]:
        problems.append(f"rotation variant {', '.join(variants) or 'not printed'}, not d")
    if len(hot) != 1:
        problems.append("no hot bank printed")
    if "BENCH PASS" not in lines:
        problems += [line for line in lines if line.startswith("BENCH FAIL")][:3] or ["no bench verdict"]
    errors = [line for line in lines if "%Error" in line or "%Fatal" in line]
    problems += errors[:3]
    if len(errors) > 3:
        problems.append(f"{len(errors) - 3} more %Error lines")
    return period, depth, seed, "".join(hot) or "-", figures, problems, log_path


tasks = [(name, period, depth, obj, seed) for name, period, depth, obj in designs for seed in args.seeds]
with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    results = list(pool.map(lambda task: run(*task), tasks))

print("period  depth  seed  hot bank  events %  bursts %  verdict")
failures = 0
for period, depth, seed, hot, figures, problems, log_path in results:
    shown = {figure: f"{figures[figure]:.2f}" if figure in figures else "-" for figure in figure_names}
    verdict = "pass" if not problems else f"FAIL, see {log_path}"
    failures += bool(problems)
    print(f"{period:6g}  {depth:5d}  {seed:4d}  {hot:>8}  {shown['rotation_event_rate_pct']:>8}  "
          f"{shown['rotation_burst_rate_pct']:>8}  {verdict}")
    for problem in problems:
        print(f"    {problem}")

# Verdict
if failures:
    fail(f"{failures} of {len(results)} runs")
print(f"PASS: event and burst rates at least 99% with one hot bank in {len(results)} runs")

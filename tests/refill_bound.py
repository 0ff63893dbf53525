#!/usr/bin/env python3
"""Refill wait order on the rotation run with events to idle contexts, checked by tests/refill_monitor.sv."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def seed_list(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    return seeds


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--seeds", type=seed_list, default=seed_list("1-6"), help="seeds, default 1-6")
parser.add_argument("--designs", type=Path, nargs="+", default=[ROOT / "design.json", ROOT / "eco" / "eco_design.json"],
                    help="design files whose RTL, bench and core period are run, default design.json and "
                         "eco/eco_design.json")
parser.add_argument("--rtl", type=Path,
                    help="folder that replaces the folder of every RTL file of the design files, to check a copy")
parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_CORES", "2")))
parser.add_argument("--out", type=Path,
                    help="output folder, default build/refill_bound, or build/refill_bound/NAME for --rtl NAME")
args = parser.parse_args()
if args.out is None:
    args.out = ROOT / "build" / "refill_bound"
    if args.rtl:
        args.out = args.out / args.rtl.resolve().name

# Builds
# Design files that name the same sources share one build, because the period is a plusarg of the bench.
sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
designs = []
builds = {}
for design_path in args.designs:
    design_file = design_path.resolve()
    if not design_file.is_file():
        fail(f"{design_path} not found")
    design = json.loads(design_file.read_text())
    bench = design["bench"]
    clock = design["clocks"][0]
    if clock["port"] != "core_clk":
        fail(f"{design_path}: the first clock is {clock['port']}, not core_clk")
    models = [ROOT / "tests" / "slgcp_model.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [sram / f"{macro}.v" for macro in design["macros"]]
    rtl = [args.rtl.resolve() / Path(f).name if args.rtl else ROOT / f for f in design["files"]]
    sources = models + rtl + [ROOT / f for f in bench["files"]] + [ROOT / "tests" / "refill_monitor.sv"]
    for source in sources:
        if not source.is_file():
            fail(f"{source} not found")
    key = (tuple(str(s) for s in sources), bench["top"], bench.get("timescale", "1ns/1ps"))
    if key not in builds:
        builds[key] = args.out / f"obj_{len(builds)}"
    designs.append((design_file.stem, clock["period_ns"], builds[key]))

args.out.mkdir(parents=True, exist_ok=True)
for (sources, top, timescale), obj in builds.items():
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", timescale,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN", "-DFUNCTIONAL",
               "--top-module", top, "-Mdir", str(obj), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + list(sources)
    log_path = obj.parent / f"{obj.name}_build.log"
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=1800).returncode
    if status != 0:
        fail(f"build failed, see {log_path}")

# Runs
# The monitor's $error stops a run at its first fault, so the limit is raised and a failing run still ends with its
# figures. Every %Error line fails the run here.
figure_names = ["rotation_event_rate_pct", "rotation_burst_rate_pct", "refill_waits", "refill_longest_wait_cycles",
                "refill_most_bank_retries", "refill_most_retries_of_one_chain", "refill_violations",
                "refill_candidate_faults"]
figure_line = re.compile(r"^FIGURE (" + "|".join(figure_names) + r") ([0-9.]+)$")
variant_line = re.compile(r"^rotation variant ([abc]):")


def run(name, period, obj, seed):
    command = [str(obj / "bench"), "+test=rotation", "+rotation_variant=c", f"+seed={seed}", f"+period_ns={period}",
               "+verilator+error+limit+100000"]
    try:
        done = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=600)
        output, status = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = (expired.stdout or b"").decode(errors="replace"), "time-out"
    log_path = args.out / f"{name}_seed_{seed}.log"
    log_path.write_text(output)
    lines = output.splitlines()
    figures = {}
    for line in lines:
        match = figure_line.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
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

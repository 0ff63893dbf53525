"""Design files, sources and Verilator builds for the bench runs in tests/."""

import argparse
import json
import os
import re
import subprocess
import sys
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


def design_arguments(description, name, seeds):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--seeds", type=seed_list, default=seed_list(seeds), help=f"seeds, default {seeds}")
    parser.add_argument("--designs", type=Path, nargs="+",
                        default=[ROOT / "design.json", ROOT / "eco" / "eco_design.json"],
                        help="design files whose RTL, bench and core period are run, default design.json and "
                             "eco/eco_design.json")
    parser.add_argument("--rtl", type=Path,
                        help="folder that replaces the folder of every RTL file of the design files, to check a copy")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_CORES", "2")))
    parser.add_argument("--out", type=Path,
                        help=f"output folder, default build/{name}, or build/{name}/NAME for --rtl NAME")
    args = parser.parse_args()
    if args.out is None:
        args.out = ROOT / "build" / name
        if args.rtl:
            args.out = args.out / args.rtl.resolve().name
    return args


def read_design(design_path):
    design_file = design_path.resolve()
    if not design_file.is_file():
        fail(f"{design_path} not found")
    return design_file, json.loads(design_file.read_text())


def design_sources(design, rtl_folder, more=()):
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [ROOT / "tests" / "slgcp_model.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [sram / f"{macro}.v" for macro in design["macros"]]
    rtl = [rtl_folder.resolve() / Path(f).name if rtl_folder else ROOT / f for f in design["files"]]
    sources = models + rtl + [ROOT / f for f in design["bench"]["files"]] + list(more)
    for source in sources:
        if not source.is_file():
            fail(f"{source} not found")
    return sources


def core_designs(design_paths, rtl_folder, more=()):
    designs = []
    for design_path in design_paths:
        design_file, design = read_design(design_path)
        clock = design["clocks"][0]
        if clock["port"] != "core_clk":
            fail(f"{design_path}: the first clock is {clock['port']}, not core_clk")
        sources = design_sources(design, rtl_folder, more)
        designs.append((design_file.stem, clock["period_ns"], design["bench"], sources))
    return designs


def build(sources, top, timescale, jobs, obj, log_path, parameters=()):
    # Bench runs are short, so the C++ is compiled with little optimization.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", timescale,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN", "-DFUNCTIONAL",
               "--top-module", top, *parameters, "-Mdir", str(obj), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + [str(s) for s in sources]
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


def run_bench(command, log_path):
    try:
        done = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=600)
        output, status = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = (expired.stdout or b"").decode(errors="replace"), "time-out"
    log_path.write_text(output)
    return output.splitlines(), status


def read_figures(lines, names):
    figure_line = re.compile(r"^FIGURE (" + "|".join(names) + r") ([0-9.]+)$")
    figures = {}
    for line in lines:
        match = figure_line.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures

#!/usr/bin/env python3
"""Formal checks of the mutants that survive sign-off's mutant check, each against its original module."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "tests" / "formal"

# Tracker mutants remove the reset of one flop, which then loads its next value in every cycle, reset or not.
TRACKER_MUTANTS = {
    "read_pending": [
        ("      read_pending <= 1'b0;\n", ""),
        ("      read_pending <= read_enable && lookup_allocated;\n", ""),
        ("  clock_gate u_capture_gate (",
         "  always_ff @(posedge clk) begin\n    read_pending <= read_enable && lookup_allocated;\n  end\n\n"
         "  clock_gate u_capture_gate ("),
    ],
    "stale_completion": [
        ("      stale_completion <= 1'b0;\n", ""),
        ("      stale_completion <= lookup_valid && !lookup_allocated;\n", ""),
        ("  clock_gate u_capture_gate (",
         "  always_ff @(posedge clk) begin\n    stale_completion <= lookup_valid && !lookup_allocated;\n  end\n\n"
         "  clock_gate u_capture_gate ("),
    ],
    "free_count": [
        ("      free_count <= 7'd64;\n", ""),
        ("        free_count <= free_count - 7'(alloc) + 7'(release_tag);\n", ""),
        ("  // Command SRAM",
         "  always_ff @(posedge clk) begin\n    if (alloc || release_tag) begin\n"
         "      free_count <= free_count - 7'(alloc) + 7'(release_tag);\n    end\n  end\n\n  // Command SRAM"),
    ],
}

# FIFO mutants remove the reset of one flop in the same way. Each entry names the file, the edits and, for a flop of
# a synchronizer, the instance of intake_fifo that takes the mutated copy.
FIFO_MUTANTS = {
    "read_pointer_sync": ("sync_2ff.sv", [
        ("      data_out <= RESET_VALUE;\n", ""),
        ("      data_out <= first_stage;\n", ""),
        ("\nendmodule", "\n  always_ff @(posedge clk) begin\n    data_out <= first_stage;\n  end\n\nendmodule"),
    ], "  sync_2ff #(\n    .WIDTH(POINTER_WIDTH),\n    .RESET_VALUE(START_GRAY)\n  ) u_read_pointer_sync ("),
    "read_lap": ("intake_fifo.sv", [
        ("      read_lap <= 1'b0;\n", ""),
        ("      read_lap <= read_lap_next;\n", ""),
        ("  // Output register\n",
         "  always_ff @(posedge core_clk) begin\n    if (pop) begin\n      read_lap <= read_lap_next;\n    end\n  end\n\n"
         "  // Output register\n"),
    ], None),
}

# Ready-list mutants change one expression and add no register. The copy of ready_lists evaluates the mutated
# expression beside the original one and asserts that they agree.
FIRST_FROM_WITHOUT_LOW_ZERO = """
  function automatic logic [5:0] first_from_mutant(input logic [CHAINS-1:0] mask, input logic [4:0] start);
    logic [5:0] found_low;
    logic [5:0] found_high;
    found_low = '0;
    found_high = '0;
    for (int c = CHAINS - 1; c >= 0; c--) begin
      if (mask[c] && c != 0) begin
        found_low = {1'b1, 5'(c)};
      end
      if (mask[c] && 5'(c) >= start) begin
        found_high = {1'b1, 5'(c)};
      end
    end
    return found_high[5] ? found_high : found_low;
  endfunction
"""

HEAD_HIT_WITHOUT_BIT_12 = """
  function automatic logic [47:0] head_hit_mutant();
    logic [47:0] word;
    word = '0;
    for (int c = 0; c < CHAINS; c++) begin
      if (hit_vector[c]) begin
        word = (c == 12 ? word & ~(48'd1 << 12) : word) | head_word[c];
      end
    end
    return word;
  endfunction
"""

HEAD_HIT_WITHOUT_CHAIN_0_BIT_12 = HEAD_HIT_WITHOUT_BIT_12.replace(
    "word = (c == 12 ? word & ~(48'd1 << 12) : word) | head_word[c];",
    "word = word | (c == 0 ? head_word[c] & ~(48'd1 << 12) : head_word[c]);")

EXPRESSIONS = {
    "pick_same": (FIRST_FROM_WITHOUT_LOW_ZERO, "first_from_mutant(waiting, pick_chain)", "pick_same",
                  ["waiting", "pick_valid", "pick_chain"]),
    "pick_other": (FIRST_FROM_WITHOUT_LOW_ZERO,
                   "first_from_mutant(waiting & ~(CHAINS'(1) << pick_chain), pick_chain + 1'b1)", "pick_other",
                   ["waiting", "pick_valid", "pick_chain"]),
    "head_hit_word": (HEAD_HIT_WITHOUT_BIT_12, "head_hit_mutant()", "head_hit_word", []),
    "head_hit_word_one_hot": (HEAD_HIT_WITHOUT_BIT_12, "head_hit_mutant()", "head_hit_word", []),
    "head_hit_word_chain_0": (HEAD_HIT_WITHOUT_CHAIN_0_BIT_12, "head_hit_mutant()", "head_hit_word", []),
}

# Checks that assume what the module's own assertion states, that the hit vector is one-hot or zero. That assertion
# is evaluated by the bench in simulation and proved by no check here, so such a check proves a mutant equal to the
# original only under it. Mutant 16 drops bit 12 of the hits OR-ed in before chain 12's term, so it differs only
# with two chains hit; the mutant of head_hit_word_chain_0 drops bit 12 of chain 0's own word instead, which differs
# with chain 0 alone hit, so it shows that the assumption leaves the check able to fail.
ASSUMPTIONS = {
    "head_hit_word_one_hot": "(hit_vector & (hit_vector - 1'b1)) == '0",
    "head_hit_word_chain_0": "(hit_vector & (hit_vector - 1'b1)) == '0",
}

# Each check: the mutant (its number in sign-off's draw of the RTL of d71c5b0, "former" for a survivor of an earlier
# draw, or the reachable mutant that shows the check can fail), its kind, the changed item, the tracker's port, and
# the verdict expected
CHECKS = [
    ("mutant 1", "tracker", "read_pending", 1, "proved"),
    ("mutant 29", "tracker", "stale_completion", 3, "proved"),
    ("reachable mutant", "tracker", "free_count", 0, "counterexample"),
    ("former mutant 4", "fifo", "read_pointer_sync", None, "proved"),
    ("reachable mutant", "fifo", "read_lap", None, "counterexample"),
    ("former mutant 17", "lists", "pick_same", None, "proved"),
    ("reachable mutant", "lists", "pick_other", None, "counterexample"),
    ("mutant 16", "lists", "head_hit_word", None, "counterexample"),
    ("mutant 16", "lists", "head_hit_word_one_hot", None, "proved"),
    ("control mutant", "lists", "head_hit_word_chain_0", None, "counterexample"),
]


# Where each check asserts, so that a counterexample counts only at the check's own assertion: the miters' files, and
# for the ready-list checks the line that lists_check finds in its copy
OWN_ASSERTION = {item: "tracker_miter.sv:" for item in TRACKER_MUTANTS}
OWN_ASSERTION.update({item: "fifo_miter.sv:" for item in FIFO_MUTANTS})


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def edit(text, old, new, what):
    if text.count(old) != 1:
        fail(f"{what}: the text to change is found {text.count(old)} times, not once")
    return text.replace(old, new)


def tracker_check(folder, flop, port, sram):
    source = (ROOT / "rtl" / "burst_tracker.sv").read_text()
    mutant = edit(source, "module burst_tracker (", "module burst_tracker_mutant (", flop)
    for old, new in TRACKER_MUTANTS[flop]:
        mutant = edit(mutant, old, new, flop)
    (folder / "burst_tracker_mutant.sv").write_text(mutant)
    region = (FORMAL / "tracker_region.sv").read_text()
    region = edit(region, "localparam int PORT = 0;", f"localparam int PORT = {port};", "region")
    (folder / "tracker_region_original.sv").write_text(
        edit(region, "module tracker_region (", "module tracker_region_original (", "region"))
    region = edit(region, "module tracker_region (", "module tracker_region_mutant (", "region")
    (folder / "tracker_region_mutant.sv").write_text(
        edit(region, "  burst_tracker u_tracker (", "  burst_tracker_mutant u_tracker (", "region"))
    shutil.copy(FORMAL / "tracker_miter.sv", folder)
    rtl = " ".join(str(ROOT / "rtl" / name) for name in
                   ("clock_gate.sv", "completion_intake.sv", "burst_tracker.sv", "reg_block.sv"))
    # The SRAM is the same in both copies and sees the same inputs, so one free read word serves both. Both copies
    # start from all flops at zero, as sign-off's own proofs do.
    return f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -lib -DFUNCTIONAL {sram}/RM_IHPSG13_1P_64x64_c2_bm_bist.v
read_verilog -sv {ROOT}/tests/slgcp_model.v
read_slang {rtl} burst_tracker_mutant.sv tracker_region_original.sv tracker_region_mutant.sv --top tracker_region_original --top tracker_region_mutant
read_verilog -formal -sv tracker_miter.sv
hierarchy -top tracker_miter
proc
memory
flatten
cd tracker_miter
delete u_original.u_tracker.u_command_ram u_mutant.u_tracker.u_command_ram
connect -set u_mutant.u_tracker.read_word u_original.u_tracker.read_word
cd
setundef -undriven -anyseq
setundef -zero -init
opt_clean

[files]
burst_tracker_mutant.sv
tracker_region_original.sv
tracker_region_mutant.sv
tracker_miter.sv
"""


def fifo_check(folder, item):
    file, edits, instance = FIFO_MUTANTS[item]
    source = (ROOT / "rtl" / file).read_text()
    module = file.removesuffix(".sv")
    mutant = edit(source, f"module {module} #(", f"module {module}_mutant #(", item)
    for old, new in edits:
        mutant = edit(mutant, old, new, item)
    (folder / f"{module}_mutant.sv").write_text(mutant)
    mutated = [f"{module}_mutant.sv"]
    if instance:
        fifo = (ROOT / "rtl" / "intake_fifo.sv").read_text()
        fifo = edit(fifo, "module intake_fifo #(", "module intake_fifo_mutant #(", item)
        fifo = edit(fifo, instance, instance.replace("sync_2ff #(", "sync_2ff_mutant #("), item)
        (folder / "intake_fifo_mutant.sv").write_text(fifo)
        mutated.append("intake_fifo_mutant.sv")
    region = (FORMAL / "fifo_region.sv").read_text()
    (folder / "fifo_region_original.sv").write_text(
        edit(region, "module fifo_region (", "module fifo_region_original (", "region"))
    region = edit(region, "module fifo_region (", "module fifo_region_mutant (", "region")
    (folder / "fifo_region_mutant.sv").write_text(
        edit(region, "  intake_fifo #(", "  intake_fifo_mutant #(", "region"))
    shutil.copy(FORMAL / "fifo_miter.sv", folder)
    rtl = " ".join(str(ROOT / "rtl" / name) for name in
                   ("clock_gate.sv", "sync_2ff.sv", "reset_sync.sv", "intake_fifo.sv"))
    files = " ".join(mutated + ["fifo_region_original.sv", "fifo_region_mutant.sv"])
    return f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv {ROOT}/tests/slgcp_model.v
read_slang {rtl} {files} --top fifo_region_original --top fifo_region_mutant
read_verilog -formal -sv fifo_miter.sv
hierarchy -top fifo_miter
proc
flatten
setundef -undriven -anyseq
setundef -zero -init
opt_clean

[files]
{chr(10).join(mutated + ["fifo_region_original.sv", "fifo_region_mutant.sv", "fifo_miter.sv"])}
"""


def lists_check(folder, item):
    functions, mutated, original, kept = EXPRESSIONS[item]
    assumption = f"    assume ({ASSUMPTIONS[item]});\n" if item in ASSUMPTIONS else ""
    source = (ROOT / "rtl" / "ready_lists.sv").read_text()
    checker = f"""{functions}
  // Formal check of the mutated expression
  logic proof_first = 1'b1;

  always_ff @(posedge clk) begin
    proof_first <= 1'b0;
  end

  always_comb begin
    if (proof_first) begin
      assume (!reset_n);
    end
{assumption}    assert ({mutated} == {original});
  end

endmodule
"""
    head, _, _ = source.rpartition("endmodule")
    # The module's own assertions hold only in reachable states, while this check starts from free register values,
    # so they are left out of the copy (the bench evaluates them); each is replaced by an empty statement on its line.
    own = re.findall(r"^ *assert \(.*\);$", head, flags=re.M)
    if len(own) != head.count("assert ("):
        fail(f"{item}: ready_lists has an assertion that is not on one line of its own")
    head = re.sub(r"^( *)assert \(.*\);$", r"\1; // assertion of the module left out of this check", head, flags=re.M)
    text = head + checker
    (folder / "ready_lists_check.sv").write_text(text)
    line = text[:text.index(f"    assert ({mutated} == {original});")].count("\n") + 1
    print(f"{item}: {len(own)} assertion(s) of ready_lists left out of the check, which asserts at line {line}")
    OWN_ASSERTION[item] = f"ready_lists_check.sv:{line}."
    keep = " ".join(["w:proof_first"] + [f"w:{name} %u" for name in kept])
    # Every register but those of the checked logic is cut to a free value in every cycle, which covers all the
    # values that the rest of the design can give them.
    return f"""[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_verilog -sv {ROOT}/tests/slgcp_model.v
read_slang {ROOT}/rtl/clock_gate.sv ready_lists_check.sv --top ready_lists
prep -top ready_lists
select -set kept {keep} %ci1:+[Q]
cutpoint t:$*dff* t:$dlatch %u @kept %d
opt_clean

[files]
ready_lists_check.sv
"""


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", type=Path, default=ROOT / "build" / "mutant_proofs")
parser.add_argument("--only", help="changed items to check, with commas between them, such as free_count,pick_same")
args = parser.parse_args()

for tool in ("sby", "yosys", "yosys-abc", "yices-smt2"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
if not (sram / "RM_IHPSG13_1P_64x64_c2_bm_bist.v").is_file():
    fail(f"no tracker SRAM model in {sram}")

problems = []
for label, kind, item, port, expected in CHECKS:
    if args.only and item not in args.only.split(","):
        continue
    name = f"{kind}_{item}"
    folder = args.out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    if kind == "tracker":
        config = tracker_check(folder, item, port, sram)
    elif kind == "fifo":
        config = fifo_check(folder, item)
    else:
        config = lists_check(folder, item)
    (folder / f"{name}.sby").write_text(config)
    try:
        done = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, capture_output=True, text=True,
                              timeout=3600)
        log = done.stdout
    except subprocess.TimeoutExpired:
        log = "time-out after 3600 s"
    (folder / "sby.log").write_text(log)
    status = re.findall(r"DONE \((PASS|FAIL|ERROR|UNKNOWN)[^)]*\)", log)
    verdict = {"PASS": "proved", "FAIL": "counterexample"}.get(status[-1] if status else "", "undecided")
    failed_at = re.findall(r"failed assertion \S+ at (\S+)", log)
    if verdict == "counterexample" and (not failed_at or
                                        any(not place.startswith(OWN_ASSERTION[item]) for place in failed_at)):
        verdict = "other-assertion"
    seconds = re.findall(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: [0-9:]+ \(([0-9]+)\)", log)
    elapsed = f"{seconds[-1]} s" if seconds else "-"
    print(f"{label:17s} {kind:8s} {item:22s} {verdict:15s} expected {expected:15s} {elapsed}")
    if verdict != expected:
        problems.append(f"{label} ({item}): {verdict}, expected {expected}, see {folder / 'sby.log'}")

for problem in problems:
    print(f"FAIL: {problem}")
if problems:
    sys.exit(1)
print("PASS: every check ended as expected")

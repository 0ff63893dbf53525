#!/usr/bin/env python3
"""Formal checks of the mutants that survive sign-off's mutant check, each against its original module."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "tests" / "formal"
DESIGN_FILES = [Path(name).name for name in json.loads((ROOT / "design.json").read_text())["files"]]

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
    "head_hit_word": (HEAD_HIT_WITHOUT_BIT_12, "head_hit_mutant()", "head_hit_word", []),
    "head_hit_word_one_hot": (HEAD_HIT_WITHOUT_BIT_12, "head_hit_mutant()", "head_hit_word", []),
    "head_hit_word_chain_0": (HEAD_HIT_WITHOUT_CHAIN_0_BIT_12, "head_hit_mutant()", "head_hit_word", []),
}

# Checks that assume what the module's own assertion states, that the hit vector is one-hot or zero. That assertion
# is evaluated by the bench in simulation and proved by no check here, so such a check proves a mutant equal to the
# original only under it. Mutant 15 drops bit 12 of the hits OR-ed in before chain 12's term, so it differs only
# with two chains hit; the mutant of head_hit_word_chain_0 drops bit 12 of chain 0's own word instead, which differs
# with chain 0 alone hit, so it shows that the assumption leaves the check able to fail. Former mutant 30 lets a
# disabled head of chain 23 load slot A's word for an event, which is then the head's own word as long as no other
# head is hit; the control selects the disabled case for every head, so an enabled head misses an event's update.
ASSUMPTIONS = {
    "head_hit_word_one_hot": "(hit_vector & (hit_vector - 1'b1)) == '0",
    "head_hit_word_chain_0": "(hit_vector & (hit_vector - 1'b1)) == '0",
    "hit_write_state_one_hot": "(hit_vector & (hit_vector - 1'b1)) == '0",
    "hit_write_state_stuck_1": "(hit_vector & (hit_vector - 1'b1)) == '0",
}

# Hit-write mutants change the state test of one head's slot-A write, which decides whether a head that slot A hits
# loads slot A's word. Each entry gives the chain and the write-state bit that the test then selects. Slot A's word
# and its write states come from context_pipe, so the copy of ready_lists sits in the whole design, where every
# register but the hit vector, the hit flag and the check's own is cut to a free value in every step. The check
# computes the chain's enables and readiness with the mutated test and asserts that, wherever an enable differs, the
# registers would load what they already hold, and that the readiness agrees, so the module keeps every register and
# output equal. It also asserts that a hit on the chain sets the hit flag, which holds because both registers load
# from the same terms.
HIT_WRITE_MUTANTS = {
    "hit_write_state": (23, "slot_a_write_state[0]"),
    "hit_write_state_one_hot": (23, "slot_a_write_state[0]"),
    "hit_write_state_stuck_1": (23, "slot_a_write_state[1]"),
}

HIT_WRITE_CHECK = """
  // Formal check of the chain's slot-A write with the mutated state test
  localparam int CHECKED = {chain};
  logic proof_first = 1'b1;
  logic mutant_hit_write;
  logic mutant_word_enable;
  logic mutant_next_enable;
  logic mutant_ready;
  logic agree;

  always_ff @(posedge clk) begin
    proof_first <= 1'b0;
  end

  assign mutant_hit_write = slot_a_valid && hit_vector[CHECKED] && {state};
  assign mutant_word_enable = install_a[CHECKED] || install_b[CHECKED] || stay_update[CHECKED] || mutant_hit_write;
  assign mutant_next_enable = install_b[CHECKED] || mutant_hit_write || action_select[CHECKED] || append_here[CHECKED];

  always_comb begin
    if (install_b[CHECKED]) begin
      mutant_ready = install_ready;
    end else if (stay_update[CHECKED]) begin
      mutant_ready = word_active(head_word[CHECKED]);
    end else if (install_a[CHECKED]) begin
      mutant_ready = slot_a_ready;
    end else if (mutant_hit_write) begin
      mutant_ready = rule_ready(head_word[CHECKED], slot_a_rule);
    end else begin
      mutant_ready = word_ready(head_word[CHECKED]);
    end
  end

  always_comb begin
    agree = mutant_ready == head_ready_next[CHECKED] && (!hit_vector[CHECKED] || hit_any);
    if (mutant_word_enable != word_enable[CHECKED] && !freeze) begin
      agree = agree && head_load[CHECKED][47:NEXT_HIGH+1] == head_word[CHECKED][47:NEXT_HIGH+1]
              && head_load[CHECKED][NEXT_LOW-1:0] == head_word[CHECKED][NEXT_LOW-1:0];
    end
    if (mutant_next_enable != next_enable[CHECKED] && !freeze) begin
      agree = agree && next_load[CHECKED] == head_word[CHECKED][NEXT_HIGH:NEXT_LOW]
              && next_bank_load[CHECKED] == next_bank_hot[CHECKED]
              && (install_a[CHECKED] ? slot_a_index : head_after[CHECKED]) == head_index[CHECKED]
              && (append_to[CHECKED] ? slot_a_index : tail_after[CHECKED]) == tail_index[CHECKED];
    end
  end

  always_comb begin
    if (proof_first) begin
      assume (!reset_n);
    end
{assumption}    assert (agree);
  end

endmodule
"""

# Each check: the mutant (its number in sign-off's draw of the present RTL, "former" for a survivor of an earlier draw,
# or the reachable or control mutant that shows the check can fail), its kind, the changed item, the tracker's port,
# and the verdict expected
CHECKS = [
    ("mutant 1", "tracker", "read_pending", 1, "proved"),
    ("mutant 25", "tracker", "stale_completion", 3, "proved"),
    ("reachable mutant", "tracker", "free_count", 0, "counterexample"),
    ("former mutant 6", "fifo", "read_pointer_sync", None, "proved"),
    ("reachable mutant", "fifo", "read_lap", None, "counterexample"),
    ("mutant 15", "lists", "head_hit_word", None, "counterexample"),
    ("mutant 15", "lists", "head_hit_word_one_hot", None, "proved"),
    ("control mutant", "lists", "head_hit_word_chain_0", None, "counterexample"),
    ("former mutant 30", "core", "hit_write_state", None, "counterexample"),
    ("former mutant 30", "core", "hit_write_state_one_hot", None, "proved"),
    ("control mutant", "core", "hit_write_state_stuck_1", None, "counterexample"),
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


def write_lists_copy(folder, item, checker, assertion):
    source = (ROOT / "rtl" / "ready_lists.sv").read_text()
    head, _, _ = source.rpartition("endmodule")
    # The module's own assertions hold only in reachable states, while this check starts from free register values,
    # so they are left out of the copy (the bench evaluates them); each is replaced by an empty statement on its line.
    own = re.findall(r"^ *assert \(.*\);$", head, flags=re.M)
    if len(own) != head.count("assert ("):
        fail(f"{item}: ready_lists has an assertion that is not on one line of its own")
    head = re.sub(r"^( *)assert \(.*\);$", r"\1; // assertion of the module left out of this check", head, flags=re.M)
    text = head + checker
    (folder / "ready_lists_check.sv").write_text(text)
    line = text[:text.index(assertion)].count("\n") + 1
    print(f"{item}: {len(own)} assertion(s) of ready_lists left out of the check, which asserts at line {line}")
    OWN_ASSERTION[item] = f"ready_lists_check.sv:{line}."


def lists_check(folder, item):
    functions, mutated, original, kept = EXPRESSIONS[item]
    assumption = f"    assume ({ASSUMPTIONS[item]});\n" if item in ASSUMPTIONS else ""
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
    write_lists_copy(folder, item, checker, f"    assert ({mutated} == {original});")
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


def hit_write_check(folder, item, sram):
    chain, state = HIT_WRITE_MUTANTS[item]
    assumption = f"    assume ({ASSUMPTIONS[item]});\n" if item in ASSUMPTIONS else ""
    checker = HIT_WRITE_CHECK.replace("{chain}", str(chain)).replace("{state}", state)
    checker = checker.replace("{assumption}", assumption)
    write_lists_copy(folder, item, checker, "    assert (agree);")
    rtl = " ".join(str(ROOT / "rtl" / name) if name != "ready_lists.sv" else "ready_lists_check.sv"
                   for name in DESIGN_FILES)
    # The hit registers load through the lists' clock gate, so the gate is modelled with the clock as it is. A cut
    # register takes a free value in every step, which covers all the values that the rest of the design can give.
    return f"""[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -lib -DFUNCTIONAL {sram}/RM_IHPSG13_1P_256x48_c2_bm_bist.v {sram}/RM_IHPSG13_1P_64x64_c2_bm_bist.v
read_verilog -sv {ROOT}/tests/slgcp_model.v
read_slang {rtl} --top xhci_sched
prep -top xhci_sched
flatten
select -set kept w:u_ready_lists.proof_first w:u_ready_lists.hit_vector %u w:u_ready_lists.hit_any %u %ci1:+[Q]
cutpoint t:$*dff* t:$dlatch %u @kept %d
opt_clean

[files]
ready_lists_check.sv
"""


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", type=Path, default=ROOT / "build" / "mutant_proofs")
parser.add_argument("--only", help="changed items to check, with commas between them, such as free_count,head_hit_word")
args = parser.parse_args()

for tool in ("sby", "yosys", "yosys-abc", "yices-smt2"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
for macro in ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"):
    if not (sram / f"{macro}.v").is_file():
        fail(f"no model of {macro} in {sram}")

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
    elif kind == "core":
        config = hit_write_check(folder, item, sram)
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
    print(f"{label:17s} {kind:8s} {item:24s} {verdict:15s} expected {expected:15s} {elapsed}")
    if verdict != expected:
        problems.append(f"{label} ({item}): {verdict}, expected {expected}, see {folder / 'sby.log'}")

for problem in problems:
    print(f"FAIL: {problem}")
if problems:
    sys.exit(1)
print("PASS: every check ended as expected")

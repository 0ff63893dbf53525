#!/bin/sh
# Equivalence of the checkout's RTL with the RTL of a git revision, for changes that keep every register
# Usage: scripts/rtl_equiv.sh REVISION [UNMATCHED], where the file UNMATCHED names combinational signals (as
# u_unit.signal) that keep their names but may change where nothing uses them, such as during a freeze
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
revision=${1:-HEAD}
unmatched=${2:-}
out=${BUILD_DIR:-$root/build/rtl_equiv}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "FAIL: $1"
    exit 1
}

for tool in git yosys timeout python3; do
    command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
for file in "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"; do
    [ -f "$file" ] || fail "$file not found"
done
[ -z "$unmatched" ] || [ -f "$unmatched" ] || fail "$unmatched not found"
git -C "$root" rev-parse --verify --quiet "$revision^{commit}" > /dev/null || fail "no revision $revision"
rm -rf "$out"
mkdir -p "$out/gold"
if [ -n "$unmatched" ]; then
    cp "$unmatched" "$out/unmatched.txt"
else
    : > "$out/unmatched.txt"
fi

# Sources of both versions
file_list='import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'
gold_files=$(git -C "$root" show "$revision:design.json" | python3 -c "$file_list") \
    || fail "no file list in design.json at $revision"
gold_sources=""
for file in $gold_files; do
    git -C "$root" show "$revision:$file" > "$out/gold/$(basename "$file")" || fail "$file not found at $revision"
    gold_sources="$gold_sources $out/gold/$(basename "$file")"
done
gate_files=$(python3 -c "$file_list" < "$root/design.json") || fail "no file list in design.json"
gate_sources=""
for file in $gate_files; do
    [ -f "$root/$file" ] || fail "$root/$file not found"
    gate_sources="$gate_sources $root/$file"
done

# The clock gate cell is read as the AND of its clock and enables. The check compares next-state functions and
# ignores the clocks of flops, so the gated clock nets only carry the enables into the compare.
printf 'module sg13g2_slgcp_1 (output GCLK, input GATE, input SCE, input CLK);\n  assign GCLK = CLK & (GATE | SCE);\nendmodule\n' \
    > "$out/clock_gate_cell.v"

# Both versions are flattened the same way. Each SRAM is removed and its pins become ports of the top, so that
# both versions read the same data and every pin that drives an SRAM is compared.
elaborate() {
    cat << EOF
read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
read_verilog -sv $out/clock_gate_cell.v
read_slang $1 --top xhci_sched
hierarchy -top xhci_sched
proc
flatten
memory
tee -q -o $out/$2_registers.txt select -list t:\$*dff* %x:+[Q] t:\$*dff* %d
async2sync
expose -evert t:RM_IHPSG13_1P_*
design -stash $2
EOF
}

{
    elaborate "$gold_sources" gold
    elaborate "$gate_sources" gate
    cat << EOF
design -copy-from gold -as gold xhci_sched
design -copy-from gate -as gate xhci_sched
equiv_make -blacklist $out/unmatched.txt gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status
tee -o $out/unproven.txt equiv_status -assert
EOF
} > "$out/equiv.ys"

timeout 3600 yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1
status=$?

# A register of one version alone would be a free input to the other's compare, so the sets must match.
[ -s "$out/gold_registers.txt" ] || fail "no register list, see $out/equiv.log"
if ! diff "$out/gold_registers.txt" "$out/gate_registers.txt" > "$out/registers.diff"; then
    head -n 20 "$out/registers.diff"
    fail "the register sets differ, see $out/registers.diff"
fi
echo "registers $(grep -c . "$out/gate_registers.txt")"
grep -E '^ *Of those cells' "$out/equiv.log" | tail -n 1
[ $status -eq 0 ] || fail "equivalence not proven against $revision (yosys status $status), see $out/equiv.log"
echo "PASS: RTL equivalent to $revision"

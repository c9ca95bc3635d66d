#!/usr/bin/env bash
# Four-state reset simulation of lpm_top in Icarus

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
kit_ram=/opt/orfs/flow/platforms/asap7/verilog/fakeram_256x128.v
bench=$root/tests/cases/four_state_tb.v
gate_model=$root/tests/cases/icg_model.v
limit_seconds=${FOUR_STATE_TIMEOUT:-300}

# An optional patch is applied to a copy of the RTL under build/checks
patch_file=${1:-}

fail() {
    echo "four-state: FAIL $*" >&2
    exit 1
}

# Tools and inputs
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$root/design.json" "$kit_ram" "$bench" "$gate_model"; do
    [ -f "$file" ] || fail "missing $file"
done

rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
    || fail "design.json has no file list"
[ -n "$rtl_files" ] || fail "design.json lists no RTL"

if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "missing $patch_file"
    patch_file=$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")
    work=$root/build/checks/four_state/$(basename "$patch_file" .patch)
else
    work=$root/build/checks/four_state/rtl
fi
rm -rf "$work"
mkdir -p "$work"

# The RTL is simulated in place, or from a patched copy
source_root=$root
if [ -n "$patch_file" ]; then
    source_root=$work/copy
    for file in $rtl_files; do
        mkdir -p "$source_root/$(dirname "$file")"
        cp "$root/$file" "$source_root/$file" || fail "missing $file"
    done
    patch -p1 --batch --forward -d "$source_root" < "$patch_file" > "$work/patch.log" 2>&1 \
        || fail "$(basename "$patch_file") does not apply to the RTL (see $work/patch.log)"
fi

sources=()
for file in $rtl_files; do
    [ -f "$source_root/$file" ] || fail "missing $file"
    sources+=("$source_root/$file")
done

# Icarus cannot parse the edge-sensitive path in the kit's SRAM model, so a
# run-time copy without its specify block is simulated.
sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$kit_ram" > "$work/fakeram_256x128.v"
grep -q 'module fakeram_256x128' "$work/fakeram_256x128.v" || fail "SRAM model copy is empty"

# Compile
iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
    "$bench" "${sources[@]}" "$work/fakeram_256x128.v" "$gate_model" > "$work/compile.log" 2>&1 \
    || { cat "$work/compile.log" >&2; fail "compile error"; }

# Simulate
timeout "$limit_seconds" vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1
status=$?
grep '^FOUR-STATE' "$work/four_state.log"
[ $status -ne 124 ] || fail "time-out after $limit_seconds s"
[ $status -eq 0 ] || fail "simulation exit status $status (see $work/four_state.log)"
grep -q 'FOUR-STATE FAIL' "$work/four_state.log" && fail "see $work/four_state.log"
grep -q '^FOUR-STATE PASS' "$work/four_state.log" || fail "no pass line in $work/four_state.log"

echo "four-state: PASS"

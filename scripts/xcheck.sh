#!/usr/bin/env bash
# Four-state reset check of regen_top
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || exit 1

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

# Check the tools and the kit
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${models[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "missing kit model $file"
done

# Read the file list, relative paths from the repository root
design=${1:-designs/regen_top.json}
[ -f "$design" ] || fail "missing file list $design"
bench=tests/xcheck/regen_xcheck_tb.sv
[ -f "$bench" ] || fail "missing bench $bench"

listing=$(python3 - "$design" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
if design.get("top") != "regen_top":
    sys.exit(f"top is {design.get('top')!r}, not regen_top")
if not design.get("files"):
    sys.exit("no files listed")
for name in design["files"]:
    print("file", name)
for name in design.get("inc", []):
    print("inc", name)
EOF
) || fail "cannot read the file list from $design"

sources=()
includes=()
while read -r kind name; do
  [ -e "$name" ] || fail "missing $kind $name listed in $design"
  case $kind in
    file) sources+=("$name") ;;
    inc) includes+=("-I$name") ;;
  esac
done <<< "$listing"

# Build with the functional SRAM models and the kit's clock gate cell. Icarus skips the
# concurrent assertions that it cannot run, so they are checked by the main testbench only.
build=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/regen_xcheck.vvp" "$build/build.log" "$build/run.log"
echo "xcheck: building $bench with ${#sources[@]} RTL files from $design"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s regen_xcheck_tb -o "$build/regen_xcheck.vvp" \
  "${includes[@]}" "$bench" "${sources[@]}" "${models[@]}" \
  -l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v" > "$build/build.log" 2>&1
build_status=$?

# Report the build messages. The kit's timing arcs and the broad always_comb sensitivity
# do not change the result, so they are only counted.
kit_arcs=$(grep -c "sorry: ifnone with an edge-sensitive path" "$build/build.log")
sensitivity=$(grep -c "sorry: constant selects in always_\* processes" "$build/build.log")
others=$(grep -v -e "sorry: ifnone with an edge-sensitive path" \
  -e "sorry: constant selects in always_\* processes" "$build/build.log")
echo "xcheck: build messages counted, not shown: $kit_arcs kit timing arcs, $sensitivity always_comb sensitivity"
if [ -n "$others" ]; then
  echo "$others"
fi
[ "$build_status" -eq 0 ] || fail "build stopped with status $build_status (log $build/build.log)"
if grep -q -i -e "error" -e "sorry" <<< "$others"; then
  fail "build reported an unsupported construct (log $build/build.log)"
fi
[ -s "$build/regen_xcheck.vvp" ] || fail "build wrote no simulation"

# Run, with a limit well above the usual run time
echo "xcheck: running"
timeout 120 vvp -n "$build/regen_xcheck.vvp" 2>&1 | tee "$build/run.log"
run_status=${PIPESTATUS[0]}
[ "$run_status" -ne 124 ] || fail "simulation timed out"
[ "$run_status" -eq 0 ] || fail "simulation stopped with status $run_status"

# Read every line of the run
unread=$(grep -v -E -e '^xcheck: ' -e '^XCHECK (PASS|FAIL)$' -e ': \$finish called at ' "$build/run.log")
[ -z "$unread" ] || fail "unread lines in the run log"
grep -q '^xcheck: end at cycle ' "$build/run.log" || fail "simulation did not reach its end line"
[ "$(grep -c -E '^XCHECK (PASS|FAIL)$' "$build/run.log")" -eq 1 ] || fail "no single verdict line"
grep -q '^XCHECK PASS$' "$build/run.log" || fail "unknown outputs or failed accesses after reset"
echo "xcheck: PASS"

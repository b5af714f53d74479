#!/usr/bin/env bash
# Scan shift simulation of a placed or final netlist
set -euo pipefail

fail() {
  echo "scan_shift_sim: FAIL $*"
  exit 1
}
step() {
  echo "scan_shift_sim: $*"
}

level=${1:-}
build=${2:-build}
stage=${3:-placed}
threads=${SCAN_SIM_THREADS:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

# Check the tools and inputs
for tool in yosys verilator timeout make; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
usage="usage: scripts/scan_shift_sim.sh regen_part|regen_top [build folder] [placed|final]"
case $stage in
  placed) lengths=$build/$level/scan_lengths.txt ;;
  final) lengths=$build/$level/final_scan_lengths.txt ;;
  *) fail "$usage" ;;
esac
case $level in
  regen_part)
    chains=2
    netlists=("$build/regen_part/$stage.v")
    ;;
  regen_top)
    chains=8
    netlists=("$build/regen_top/$stage.v" "$build/regen_part/$stage.v")
    ;;
  *)
    fail "$usage"
    ;;
esac
cell_liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
bench=("$root/tests/scan/scan_shift_driver.sv" "$root/tests/scan/${level}_scan_tb.sv" "$root/tests/scan/sg13g2_slgcp_1.v")
for file in "${netlists[@]}" "$lengths" "$cell_liberty" "${bench[@]}"; do
  [[ -s $file ]] || fail "$file is missing or empty"
done
work=$build/scan_sim/${level}_$stage
rm -rf "$work"
mkdir -p "$work"

# Read the chain lengths that were traced in the database
plusargs=()
count=0
while read -r index length extra; do
  [[ $index == "$count" && $length =~ ^[0-9]+$ && -z $extra ]] || fail "unreadable line in $lengths: $index $length $extra"
  plusargs+=("+length$index=$length")
  step "chain $index holds $length flops"
  count=$((count + 1))
done < "$lengths"
[[ $count == "$chains" ]] || fail "$lengths lists $count chains, not $chains"

# Model the cells from the kit's Liberty, and the macros as black boxes
# Scan shift never reads a macro, so its outputs may stay at 0.
step "modelling the cells"
macros=$(grep -ohE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "${netlists[@]}" | sort -u | tr -d ' ')
commands="read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $work/cells.v; design -reset"
for macro in $macros; do
  liberty=$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  [[ -s $liberty ]] || fail "$liberty is missing"
  commands+="; read_liberty -lib $liberty"
done
if [[ -n $macros ]]; then
  commands+="; write_verilog -noattr -blackboxes $work/macros.v"
else
  : > "$work/macros.v"
fi
yosys -q -l "$work/models.log" -p "$commands" > /dev/null || fail "yosys could not model the cells (see $work/models.log)"

# Build the bench
step "building ${level}_scan_tb with $threads threads"
if ! timeout 1800 verilator --binary --timing -j "$threads" --build-jobs "$threads" -CFLAGS -O1 \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module "${level}_scan_tb" --Mdir "$work/obj" \
    "$work/cells.v" "$work/macros.v" "${netlists[@]}" "${bench[@]}" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  fail "the bench did not build (see $work/build.log)"
fi

# Shift through every chain
step "shifting"
status=0
timeout 1800 "$work/obj/V${level}_scan_tb" "${plusargs[@]}" 2>&1 | tee "$work/sim.log" || status=$?
[[ $status == 0 ]] || fail "the simulation stopped with status $status"
grep -q "^scan: PASS, $chains chains" "$work/sim.log" || fail "the simulation gave no verdict"
step "PASS $level $stage"

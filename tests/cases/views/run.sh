#!/usr/bin/env bash
# Hand-off view checks on bad inputs
set -euo pipefail

views=$(realpath "${1:-build/views}")
cd "$(dirname "$0")/../../.."
cases=tests/cases/views
source tests/cases/expect.sh
level=regen_part
real=$views/$level
check="${PYTHON_EXE:-python3} scripts/check_views.py $level"

# Link a copy of the partition's views, in which one file will be replaced
[[ -s $real/manifest.csv ]] || { echo "cases: $real/manifest.csv not found"; exit 1; }
variant() {
  mkdir -p "$scratch/$1/$level"
  ln -s "$real"/* "$scratch/$1/$level/"
  echo "$scratch/$1/$level"
}

# Leave a view out
folder=$(variant missing)
rm "$folder/${level}_slow.spef"
expect_failure missing_spef "lacks ${level}_slow.spef" \
  $check --views "$scratch/missing"

# Change a view after the manifest
folder=$(variant stale)
rm "$folder/${level}_func.sdc"
{ cat "$real/${level}_func.sdc"; echo "set_load 0.1 [get_ports ctl_sat]"; } >"$folder/${level}_func.sdc"
expect_failure stale_manifest "${level}_func.sdc differs from the manifest's checksum" \
  $check --views "$scratch/stale" --only manifest

# Drop, move or uncover shapes of the LEF abstract
folder=$(variant dropped)
rm "$folder/$level.lef"
awk -v pin=ctl_sat -f $cases/drop_pin.awk "$real/$level.lef" >"$folder/$level.lef"
expect_failure dropped_pin_layout "GDS label 'ctl_sat' on Metal4 .* has no LEF pin" \
  $check --views "$scratch/dropped" --only layout
expect_failure dropped_pin_ports "$level.lef lacks port ctl_sat" \
  $check --views "$scratch/dropped" --only pins

folder=$(variant moved)
rm "$folder/$level.lef"
awk -v pin=ctl_sat -v distance=1.0 -f $cases/shift_pin.awk "$real/$level.lef" >"$folder/$level.lef"
expect_failure moved_pin "pin ctl_sat: no GDS pin shape equals its LEF shape" \
  $check --views "$scratch/moved" --only layout

folder=$(variant uncovered)
rm "$folder/$level.lef"
awk -v layer=Metal2 -f $cases/narrow_obstruction.awk "$real/$level.lef" >"$folder/$level.lef"
expect_failure narrow_obstruction "Metal2: .* pieces of GDS metal lie outside the LEF's obstructions and pins" \
  $check --views "$scratch/uncovered" --only layout

# Turn a pin of a timing view, or cut the view short
folder=$(variant turned)
rm "$folder/${level}_fast.lib"
sed '/pin("ctl_sat")/,/direction/ s/direction : output/direction : input/' "$real/${level}_fast.lib" >"$folder/${level}_fast.lib"
expect_failure turned_pin "${level}_fast.lib: ctl_sat is input, in the netlist output" \
  $check --views "$scratch/turned" --only pins

folder=$(variant truncated)
rm "$folder/${level}_typ.lib"
head -n 300 "$real/${level}_typ.lib" >"$folder/${level}_typ.lib"
expect_failure truncated_liberty "${level}_typ.lib:.*unparsed Liberty" \
  $check --views "$scratch/truncated" --only pins

# Move a setup constraint, or give the fast view the slow corner's arcs
folder=$(variant shifted)
rm "$folder/${level}_slow.lib"
awk -v pin=ctl_drain_start -v delay=0.1 -f $cases/shift_setup.awk "$real/${level}_slow.lib" >"$folder/${level}_slow.lib"
expect_failure shifted_setup "slow: ctl_drain_start setup slack" \
  $check --views "$scratch/shifted" --only arcs

folder=$(variant slow_as_fast)
rm "$folder/${level}_fast.lib"
sed 's/library (regen_part_slow)/library (regen_part_fast)/' "$real/${level}_slow.lib" >"$folder/${level}_fast.lib"
expect_failure slow_as_fast "fast: .* clock-to-output slack" \
  $check --views "$scratch/slow_as_fast" --only arcs --corners fast

[[ $failures -eq 0 ]] || { echo "cases: $failures cases did not fail as expected"; exit 1; }
echo "cases: every view case failed as expected"

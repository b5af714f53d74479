#!/usr/bin/env bash
# Per-level layer RC from a routed level's extraction
set -euo pipefail

usage="usage: scripts/rc_calibrate.sh regen_part|regen_top run_name [build folder] [routed|final]"
level=${1:?$usage}
run=${2:?$usage}
folder=${3:-build}
stage=${4:-routed}
cd "$(dirname "$0")/.."
case $level in
  regen_part | regen_top) ;;
  *) echo "rc_calibrate: FAIL: unknown level $level ($usage)"; exit 1 ;;
esac

# Measure the routed level
scripts/layer_rc.sh --measure "$level" "$folder" "$stage"

# Fit and write the level's RC
table=${LAYER_RC_OUT:-$folder/$level}/layer_rc.csv
scripts/rc_calibrate.py "$table" --run "$run" --out "flow/$level/rc.tcl"

# Judge the new values on the table they were fitted to
# A pass here confirms only the fit. The values hold once a later run of the
# level, routed with them, passes scripts/layer_rc.sh too.
echo "rc_calibrate: flow/$level/rc.tcl on the data it was fitted to"
scripts/layer_rc.py "$table" "flow/$level/rc.tcl"

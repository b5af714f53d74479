#!/usr/bin/env bash
# Layer RC against extraction of a level
set -euo pipefail

usage="usage: scripts/layer_rc.sh [--measure] regen_part|regen_top [build folder] [routed|final]"
measure_only=0
if [[ ${1:-} == --measure ]]; then
  measure_only=1
  shift
fi
level=${1:?$usage}
folder=${2:-build}
stage=${3:-routed}
limit=${LAYER_RC_TIMEOUT:-900}

fail() {
  echo "layer_rc: FAIL: $*"
  exit 1
}

# Check the tools and the inputs
cd "$(dirname "$0")/.."
for tool in openroad timeout python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
case $level in
  regen_part | regen_top) ;;
  *) fail "unknown level $level ($usage)" ;;
esac
for file in $folder/$level/$stage.odb $folder/$level/$stage.spef; do
  [[ -s $file ]] || fail "$file not found or empty"
done

# Judge the level's own fitted RC where the level has one
settings=${LAYER_RC_SETTINGS:-}
if [[ -z $settings ]]; then
  settings=flow/$level/rc.tcl
  [[ -f $settings ]] || settings=flow/kit/rc.tcl
fi
[[ -f $settings ]] || fail "$settings not found"

# Measure in one session
out=${LAYER_RC_OUT:-$folder/$level}
mkdir -p "$out"
log=$out/layer_rc.log
table=$out/layer_rc.csv
rm -f "$table"
set +e
LAYER_RC_LEVEL=$level LAYER_RC_FOLDER=$folder LAYER_RC_STAGE=$stage LAYER_RC_TABLE=$table \
  timeout "$limit" openroad -no_init -no_splash -exit scripts/layer_rc.tcl 2>&1 | tee "$log" | grep -v '^\[INFO'
status=${PIPESTATUS[0]}
set -e
[[ $status -ne 124 ]] || fail "timed out after $limit s"
if [[ $status -ne 0 ]]; then
  grep -q '^layer_rc: FAIL' "$log" && exit 1
  fail "openroad stopped with status $status, see $log"
fi
grep -qx "layer_rc: wrote $table" "$log" && [[ -s $table ]] || fail "no table written, see $log"
[[ $measure_only -eq 0 ]] || exit 0

# Judge the table against the flow's values
echo "layer_rc: judging against $settings"
scripts/layer_rc.py "$table" "$settings" | tee -a "$log"

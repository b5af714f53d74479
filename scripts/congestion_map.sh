#!/usr/bin/env bash
# Global-route congestion picture of a level: build/LEVEL/congestion.png
set -euo pipefail

usage="usage: scripts/congestion_map.sh regen_part|regen_top [build folder]"
level=${1:?$usage}
folder=${2:-build}
cd "$(dirname "$0")/.."
fail() {
  echo "congestion_map: FAIL: $*"
  exit 1
}
case $level in
  regen_part | regen_top) ;;
  *) fail "unknown level $level ($usage)" ;;
esac
command -v openroad >/dev/null || fail "openroad not found"
[[ -s $folder/$level/grt.odb ]] || fail "$folder/$level/grt.odb not found"
python=${PYTHON_EXE:-python3}

# The map is dumped from the GUI's heat map, which wants a display: an
# offscreen one serves.
heatmap=$folder/$level/congestion.csv
rm -f "$heatmap"
env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp LANG=C.UTF-8 PDK_ROOT="$PDK_ROOT" QT_QPA_PLATFORM=offscreen \
  FLOW_LEVEL=$level FLOW_BUILD=$folder/$level FLOW_BLOCKS=$folder FLOW_THREADS=${THREADS:-3} FLOW_HEATMAP=$heatmap \
  openroad -gui -no_init -exit scripts/congestion_map.tcl >"$folder/$level/congestion.log" 2>&1 ||
  fail "openroad stopped, see $folder/$level/congestion.log"
[[ -s $heatmap ]] || fail "no heat map written, see $folder/$level/congestion.log"
"$python" scripts/congestion_png.py "$heatmap" "$folder/$level/congestion.png"
echo "congestion_map: wrote $folder/$level/congestion.png"

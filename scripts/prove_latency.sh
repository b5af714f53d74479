#!/usr/bin/env bash
# Write latency proof of regen_part
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || exit 1

fail() {
  echo "prove_latency: FAIL $*"
  exit 1
}

# Check the tools
for tool in sby yosys yosys-abc yosys-witness python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# Take the RTL from the repository, or from the directory given as the only argument
[ "$#" -le 1 ] || fail "usage: scripts/prove_latency.sh [RTL_DIR]"
rtl=${1:-rtl}
[ -d "$rtl" ] || fail "missing RTL directory $rtl"
rtl=$(cd "$rtl" && pwd)
export REGEN_FORMAL_RTL=$rtl

config=tests/formal/regen_part_latency.sby
[ -f "$config" ] || fail "missing $config"
files=$(sby --dumpfiles "$config") || fail "cannot read the file list of $config"
[ -n "$files" ] || fail "no files listed in $config"
while read -r name; do
  [ -f "$name" ] || fail "missing $name"
done <<< "$files"

# Run each RTL directory in its own work directory
work=build/formal/regen_part_latency
if [ "$rtl" != "$root/rtl" ]; then
  work=${work}_$(basename "$rtl")
fi
mkdir -p build/formal || fail "cannot create build/formal"
log=$work.log
limit=${PROVE_LATENCY_LIMIT:-300}
echo "prove_latency: proving with RTL from $rtl into $work, limit $limit s"

# Prove, showing the steps and the verdict of sby
SECONDS=0
timeout "$limit" sby -f -d "$work" "$config" 2>&1 | tee "$log" \
  | grep --line-buffered -E -e 'starting process' -e 'Property proved' -e 'Assert failed' \
      -e 'summary:' -e 'DONE' -e 'ERROR' | sed -u 's/^SBY *[0-9:]* *//'
status=${PIPESTATUS[0]}
elapsed=$SECONDS
[ "$status" -ne 124 ] || fail "time-out after $limit s (undecided)"

# Check that both properties and the five obligations reached the model
[ -f "$work/model/design_aiger.ywa" ] || fail "sby built no model (exit $status, log $log)"
python3 - "$work/model/design_aiger.ywa" <<'EOF' || fail "the model does not hold the expected properties"
import json
import sys

model = json.load(open(sys.argv[1]))
asserts = sorted(path[-1].lstrip("\\") for path in model["asserts"])
assumes = sorted(path[-1].lstrip("\\") for path in model["assumes"])
print("prove_latency: asserts", " ".join(asserts))
print("prove_latency: assumes", " ".join(assumes))
if asserts != ["write_on_fifth_edge", "write_within_limit"]:
    sys.exit("unexpected assertions")
if assumes != ["clear_not_done_in_reset", "no_drain_before_clear", "no_update_before_clear",
               "no_update_to_drained_half", "one_drain_at_a_time"]:
    sys.exit("unexpected assumptions")
EOF

# Read the verdict
[ -f "$work/status" ] || fail "sby wrote no status (exit $status)"
verdict=$(awk 'NR == 1 { print $1 }' "$work/status")
case $verdict in
  PASS) ;;
  FAIL) fail "property disproved after $elapsed s, counterexample in $work/engine_0/trace.vcd" ;;
  *) fail "verdict $verdict after $elapsed s (exit $status, log $log)" ;;
esac
[ "$status" -eq 0 ] || fail "sby exited with $status after a PASS verdict"
grep -q 'engine_0 (abc pdr) returned PASS' "$log" || fail "no unbounded PASS from abc pdr in $log"
echo "prove_latency: PASS, unbounded proof by abc pdr in $elapsed s"

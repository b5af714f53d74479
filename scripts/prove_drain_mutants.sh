#!/usr/bin/env bash
# Drain mutant proofs of regen_part
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || exit 1

fail() {
  echo "prove_drain_mutants: FAIL $*"
  exit 1
}

# Check the tools
for tool in sby yosys yosys-abc yosys-witness python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# Take the RTL from the repository, or from the directory given as the only argument
[ "$#" -le 1 ] || fail "usage: scripts/prove_drain_mutants.sh [RTL_DIR]"
rtl=${1:-rtl}
[ -d "$rtl" ] || fail "missing RTL directory $rtl"
rtl=$(cd "$rtl" && pwd)
export REGEN_FORMAL_RTL=$rtl

config=tests/formal/regen_part_drain_miter.sby
[ -f "$config" ] || fail "missing $config"
for name in "$rtl/regen_pkg.sv" "$rtl/regen_part_drain.sv" tests/formal/regen_part_drain_miter.sv; do
  [ -f "$name" ] || fail "missing $name"
done

# Run each RTL directory in its own work directory
work=build/formal/regen_part_drain_miter
if [ "$rtl" != "$root/rtl" ]; then
  work=${work}_$(basename "$rtl")
fi
mutants=$work/mutants
mkdir -p "$mutants" || fail "cannot create $mutants"
limit=${PROVE_DRAIN_LIMIT:-600}
echo "prove_drain_mutants: RTL from $rtl, work in $work, limit $limit s a proof"

# Write a mutated copy of the drain, each edit matching exactly once
mutate() {
  python3 - "$rtl/regen_part_drain.sv" "$mutants/$1.sv" "$2" "$3" <<'EOF' || fail "cannot write mutant $1"
import sys

source, target, old, new = sys.argv[1:]
text = open(source).read()
for find, replace in [("module regen_part_drain\n", "module regen_part_drain_mutant\n"), (old, new)]:
    count = text.count(find)
    if count != 1:
        print(f"prove_drain_mutants: {source} holds {find!r} {count} times, expected once")
        sys.exit(1)
    text = text.replace(find, replace)
open(target, "w").write(text)
EOF
  echo "prove_drain_mutants: wrote mutant $1"
}

mutate zero_done_stuck_1 "running && zero_done && last_sent" "running && 1'b1 && last_sent"
mutate address_kept_at_start $'half <= start_half;\n        address <= \'0;\n' $'half <= start_half;\n'
mutate address_not_incremented "address <= address + 9'd1;" "address <= address;"

# Prove one mutant against the drain, expecting PASS (equal outputs) or FAIL (a difference)
summary=()

prove() {
  local mutant=$1 task=$2 expected=$3
  local run=$work/${mutant}_$task
  local log=$run.log
  echo "prove_drain_mutants: $mutant with $task, expecting $expected"

  # Prove, showing the steps and the verdict of sby
  SECONDS=0
  REGEN_DRAIN_MUTANT=$mutants/$mutant.sv timeout "$limit" sby -f -d "$run" "$config" "$task" 2>&1 \
    | tee "$log" \
    | grep --line-buffered -E -e 'starting process' -e 'Property proved' -e 'Assert failed' \
        -e 'summary:' -e 'DONE' -e 'ERROR' | sed -u 's/^SBY *[0-9:]* *//'
  local status=${PIPESTATUS[0]}
  local elapsed=$SECONDS
  [ "$status" -ne 124 ] || fail "$mutant with $task: time-out after $limit s (undecided)"

  # Check that the eight output assertions and the task's assumptions reached the model
  [ -f "$run/model/design_aiger.ywa" ] || fail "$mutant with $task: sby built no model (exit $status, log $log)"
  python3 - "$run/model/design_aiger.ywa" "$task" <<'EOF' || fail "$mutant with $task: the model does not hold the expected properties"
import json
import sys

model = json.load(open(sys.argv[1]))
asserts = sorted(path[-1].lstrip("\\") for path in model["asserts"])
assumes = sorted(path[-1].lstrip("\\") for path in model["assumes"])

# The clock's own assumption comes from formalff
assumes = [name for name in assumes if not name.startswith("$auto$formalff.cc:")]
print("prove_drain_mutants: asserts", " ".join(asserts))
print("prove_drain_mutants: assumes", " ".join(assumes))
if asserts != ["same_address", "same_done", "same_drn_data", "same_drn_last", "same_drn_valid",
               "same_half", "same_issue", "same_running"]:
    sys.exit("unexpected assertions")
expected = {"rule": ["reset_first", "start_when_idle"], "free_start": ["reset_first"]}[sys.argv[2]]
if assumes != expected:
    sys.exit("unexpected assumptions")
EOF

  # Read the verdict
  [ -f "$run/status" ] || fail "$mutant with $task: sby wrote no status (exit $status)"
  local verdict
  verdict=$(awk 'NR == 1 { print $1 }' "$run/status")
  case $verdict in
    PASS | FAIL) ;;
    *) fail "$mutant with $task: verdict $verdict after $elapsed s (exit $status, log $log)" ;;
  esac
  if [ "$verdict" != "$expected" ]; then
    if [ "$verdict" = FAIL ]; then
      fail "$mutant with $task: outputs differ after $elapsed s, counterexample in $run/engine_0/trace.vcd"
    fi
    fail "$mutant with $task: outputs proved equal after $elapsed s, a difference was expected"
  fi

  # Accept only an unbounded proof, or a counterexample trace on a miter output
  if [ "$verdict" = PASS ]; then
    [ "$status" -eq 0 ] || fail "$mutant with $task: sby exited with $status after a PASS verdict"
    grep -q 'engine_0 (abc pdr) returned PASS' "$log" || fail "$mutant with $task: no unbounded PASS from abc pdr in $log"
    summary+=("$mutant $task: equal outputs proved in $elapsed s")
  else
    [ "$status" -eq 2 ] || fail "$mutant with $task: sby exited with $status after a FAIL verdict"
    grep -q 'engine_0 (abc pdr) returned FAIL' "$log" || fail "$mutant with $task: no FAIL from abc pdr in $log"
    [ -f "$run/engine_0/trace.vcd" ] || fail "$mutant with $task: no counterexample trace"
    local failed
    failed=$(sed -n 's/.*failed assertion regen_part_drain_miter\.\(same_[a-z_]*\) .* step \([0-9]*\)$/\1 at step \2/p' "$log" \
      | sort -u | paste -sd ',' | sed 's/,/, /g')
    [ -n "$failed" ] || fail "$mutant with $task: no failed miter assertion in $log"
    summary+=("$mutant $task: difference found in $elapsed s ($failed)")
  fi
  echo "prove_drain_mutants: $mutant with $task gave $verdict as expected, $elapsed s"
}

# Survivors under the start rule
prove zero_done_stuck_1 rule PASS
prove address_kept_at_start rule PASS

# A mutant that changes the outputs
prove address_not_incremented rule FAIL

# Survivors without the start rule
prove address_kept_at_start free_start FAIL
prove zero_done_stuck_1 free_start FAIL

# Report
for line in "${summary[@]}"; do
  echo "prove_drain_mutants: $line"
done
echo "prove_drain_mutants: PASS, ${#summary[@]} proofs as expected"

#!/usr/bin/env bash
# Router marker count on fixed inputs
set -euo pipefail

cd "$(dirname "$0")/../../.."
cases=tests/cases/router_markers
source tests/cases/expect.sh

# Make bad copies of the good report
sed '$s/ - (1500.2000, 1400.2000)//' $cases/good.rpt >"$scratch/cut.rpt"
head -2 $cases/good.rpt >"$scratch/no_position.rpt"
: >"$scratch/empty.rpt"
{ cat $cases/good.rpt; echo "Total: 3"; } >"$scratch/unknown_line.rpt"

expect_failure cut "unparsed line" scripts/router_markers.py "$scratch/cut.rpt"
expect_failure no_position "the last marker has no position" scripts/router_markers.py "$scratch/no_position.rpt"
expect_failure empty "holds no markers" scripts/router_markers.py "$scratch/empty.rpt"
expect_failure unknown_line "unparsed line: Total" scripts/router_markers.py "$scratch/unknown_line.rpt"
expect_failure missing "No such file" scripts/router_markers.py "$scratch/missing.rpt"

# Expect the good report to be counted as written
echo "cases: good"
scripts/router_markers.py $cases/good.rpt --region west=0,300 --region east=2550,2950 >"$scratch/good.log" 2>&1 || true
for line in "markers 3" "east       x 2550 to 2950 um:       1 (33.3%)" "clock            1" "supply           1"; do
  if ! grep -qF -- "$line" "$scratch/good.log"; then
    echo "cases: good lacks '$line':"
    cat "$scratch/good.log"
    failures=$((failures + 1))
  fi
done

[[ $failures -eq 0 ]] || { echo "cases: $failures cases did not end as expected"; exit 1; }
echo "cases: every router marker case ended as expected"

#!/usr/bin/env bash
# Stage margins on fixed reports and on a signed-off partition
set -euo pipefail

usage="usage: tests/cases/stage_margins/run.sh [build_folder signoff_report.json]"
[[ $# -eq 0 || $# -eq 2 ]] || { echo "$usage"; exit 1; }
folder=${1:+$(realpath -m "$1")}
report=${2:+$(realpath -m "$2")}
cd "$(dirname "$0")/../../.."
cases=tests/cases/stage_margins
source tests/cases/expect.sh

# Options given after these win over them
fixed=(--build $cases/reports --layout $cases/layout.txt --settings $cases/margins.toml)

# Set up a report folder whose global-route report has no constrained path
mkdir -p "$scratch/unconstrained/regen_part"
cp $cases/reports/regen_part/placed.rpt $cases/reports/regen_part/cts.rpt "$scratch/unconstrained/regen_part/"
cp $cases/grt_unconstrained.rpt "$scratch/unconstrained/regen_part/grt.rpt"

expect_failure negative_margins "FAIL, reads above sign-off" \
  scripts/stage_margins.py regen_part $cases/signoff.json "${fixed[@]}" --settings $cases/margins_negative.toml
expect_failure wide_margins "FAIL, more than 0.3 ns below sign-off" \
  scripts/stage_margins.py regen_part $cases/signoff.json "${fixed[@]}" --settings $cases/margins_wide.toml
expect_failure other_layout "was run on another regen_part/final.odb" \
  scripts/stage_margins.py regen_part $cases/other_layout.json "${fixed[@]}"
expect_failure no_setup_figure "has no figure setup_slack_ns" \
  scripts/stage_margins.py regen_part $cases/no_setup_figure.json "${fixed[@]}"
expect_failure wrong_level "reports on 'regen_part', not regen_top" \
  scripts/stage_margins.py regen_top $cases/signoff.json "${fixed[@]}"
expect_failure level_margin "placed has no margin for regen_top" \
  scripts/stage_margins.py regen_top $cases/signoff.json "${fixed[@]}" --settings $cases/margins_part_only.toml
expect_failure unconstrained "unparsed first line 'worst slack max INF'" \
  scripts/stage_margins.py regen_part $cases/signoff.json "${fixed[@]}" --build "$scratch/unconstrained"

# Expect the fixed reports within the window under sign-off
echo "cases: fixed_reports"
if scripts/stage_margins.py regen_part $cases/signoff.json "${fixed[@]}" >"$scratch/fixed_reports.log" 2>&1; then
  echo "cases: fixed_reports passed as expected"
else
  echo "cases: fixed_reports failed, but must pass:"
  tail -5 "$scratch/fixed_reports.log"
  failures=$((failures + 1))
fi

# Read the reports and layout of a signed-off partition
if [[ -n $folder ]]; then
  for file in $folder/regen_part/{placed.rpt,cts.rpt,grt.rpt,final.odb} $report; do
    [[ -s $file ]] || { echo "cases: $file not found"; exit 1; }
  done
  expect_failure signed_off_negative_margins "FAIL, reads above sign-off" \
    scripts/stage_margins.py regen_part "$report" --build "$folder" --settings $cases/margins_negative.toml
  expect_failure signed_off_other_layout "was run on another regen_part/final.odb" \
    scripts/stage_margins.py regen_part $cases/other_layout.json --build "$folder"
else
  echo "cases: no build folder given, so the cases on a signed-off partition were not run ($usage)"
fi

[[ $failures -eq 0 ]] || { echo "cases: $failures cases did not end as expected"; exit 1; }
echo "cases: every stage margin case ended as expected"

#!/usr/bin/env bash
# Stage margins on bad inputs
set -euo pipefail

folder=$(realpath "${1:-build}")
report=$(realpath "${2:?usage: tests/cases/stage_margins/run.sh build_folder signoff_report.json}")
cd "$(dirname "$0")/../../.."
cases=tests/cases/stage_margins
source tests/cases/expect.sh

# Set up a partition folder whose global-route report has no constrained path
for file in placed.rpt cts.rpt grt.rpt final.odb; do
  [[ -s $folder/regen_part/$file ]] || { echo "cases: $folder/regen_part/$file not found"; exit 1; }
done
mkdir -p "$scratch/unconstrained/regen_part"
ln -s "$folder/regen_part/placed.rpt" "$folder/regen_part/cts.rpt" "$folder/regen_part/final.odb" "$scratch/unconstrained/regen_part/"
cp $cases/grt_unconstrained.rpt "$scratch/unconstrained/regen_part/grt.rpt"

expect_failure negative_margins "FAIL, reads above sign-off" \
  scripts/stage_margins.py regen_part "$report" --build "$folder" --settings $cases/margins_negative.toml
expect_failure other_layout "was run on another regen_part/final.odb" \
  scripts/stage_margins.py regen_part $cases/other_layout.json --build "$folder"
expect_failure no_setup_figure "has no figure setup_slack_ns" \
  scripts/stage_margins.py regen_part $cases/no_setup_figure.json --build "$folder"
expect_failure wrong_level "reports on 'regen_part', not regen_top" \
  scripts/stage_margins.py regen_top "$report" --build "$folder"
expect_failure unconstrained "unparsed first line 'worst slack max INF'" \
  scripts/stage_margins.py regen_part "$report" --build "$scratch/unconstrained"

[[ $failures -eq 0 ]] || { echo "cases: $failures cases did not fail as expected"; exit 1; }
echo "cases: every stage margin case failed as expected"

#!/usr/bin/env bash
# IR budget on fixed inputs
set -euo pipefail

cd "$(dirname "$0")/../../.."
cases=tests/cases/ir_budget
source tests/cases/expect.sh

# Make bad copies of the good folder
for name in over_share over_sum missing unparsed empty; do
  cp -r $cases/good "$scratch/$name"
done
sed -i 's/1.194000/1.178000/' "$scratch/over_share/regen_top/ir/VDD.voltage.csv"
sed -i 's/0.004000/0.016000/' "$scratch/over_sum/regen_part/ir/VSS.voltage.csv" "$scratch/over_sum/regen_top/ir/VSS.voltage.csv"
rm "$scratch/missing/regen_part/ir/VSS.voltage.csv"
echo "_3_,VDD,Metal1,50.0,20.0,n/a" >>"$scratch/unparsed/regen_part/ir/VDD.voltage.csv"
head -1 $cases/good/regen_top/ir/VSS.voltage.csv >"$scratch/empty/regen_top/ir/VSS.voltage.csv"

expect_failure over_share "regen_top VDD 1.833% over its 1.5% share" scripts/ir_budget.py "$scratch/over_share"
expect_failure over_sum "VSS sums to 2.667%, over 2.5%" scripts/ir_budget.py "$scratch/over_sum" --limit 2.5 --share 2
expect_failure missing "VSS.voltage.csv not found" scripts/ir_budget.py "$scratch/missing"
expect_failure unparsed "unparsed voltage" scripts/ir_budget.py "$scratch/unparsed"
expect_failure empty "holds no pin voltage" scripts/ir_budget.py "$scratch/empty"

# Expect the good folder to pass
echo "cases: good"
if scripts/ir_budget.py $cases/good >"$scratch/good.log" 2>&1; then
  echo "cases: good passed as expected"
else
  echo "cases: good failed, but must pass:"
  tail -3 "$scratch/good.log"
  failures=$((failures + 1))
fi

[[ $failures -eq 0 ]] || { echo "cases: $failures cases did not end as expected"; exit 1; }
echo "cases: every IR budget case ended as expected"

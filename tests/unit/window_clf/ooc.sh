#!/bin/sh
# Out-of-context synthesis and place and route of window_clf
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/window_clf/ooc}
SEEDS=${SEEDS:-"1 2 3"}
FREQ=${FREQ:-66.7}
mkdir -p "$OUT"
cd "$OUT"

echo "== synthesis"
LIBRARY=$(sed "s|^|$ROOT/|" "$ROOT/rtl/lib/ecp5.f" | tr '\n' ' ')
yosys -l synth.log -p "read_verilog $LIBRARY $ROOT/rtl/core/clf_reciprocal.v $ROOT/rtl/core/clf_scheduler.v $ROOT/rtl/core/clf_engine.v $ROOT/rtl/core/window_clf.v; synth_ecp5 -nowidelut -top window_clf -json window_clf.json; tee -o stat.txt stat" > /dev/null
grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C|TRELLIS_COMB" stat.txt | tail -10

echo "== place and route, seeds $SEEDS at $FREQ MHz"
for seed in $SEEDS; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq "$FREQ" \
        --json window_clf.json --seed "$seed" --report report_$seed.json > pnr_$seed.log 2>&1 &
done
wait

for seed in $SEEDS; do
    echo "seed $seed: $(grep 'Max frequency for clock' pnr_$seed.log | tail -1)"
done

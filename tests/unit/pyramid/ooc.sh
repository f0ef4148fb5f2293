#!/bin/sh
# Out-of-context synthesis and place and route of the pyramid
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/pyramid/ooc}
SEEDS=${SEEDS:-"1 2 3"}
FREQ=${FREQ:-66.7}
mkdir -p "$OUT"
cd "$OUT"

echo "== synthesis"
LIBRARY=$(sed "s|^|$ROOT/|" "$ROOT/rtl/lib/ecp5.f" | tr '\n' ' ')
SOURCES="$ROOT/rtl/core/pyramid.v $ROOT/rtl/core/pyramid_lane.v $ROOT/rtl/core/pyramid_band.v $ROOT/rtl/core/pyramid_cordic.v"
yosys -l synth.log -p "read_verilog $LIBRARY $SOURCES; synth_ecp5 -nowidelut -top pyramid -json pyramid.json; tee -o stat.txt stat" > /dev/null
grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C|\\\$mem" stat.txt | tail -12

echo "== place and route, seeds $SEEDS at $FREQ MHz"
for seed in $SEEDS; do
    echo "seed $seed started"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq "$FREQ" \
        --json pyramid.json --seed "$seed" --report report_$seed.json > pnr_$seed.log 2>&1 &
done
wait

status=0
for seed in $SEEDS; do
    line=$(grep 'Max frequency for clock' "pnr_$seed.log" | tail -1)
    if [ -z "$line" ]; then
        echo "seed $seed: no timing result, see $OUT/pnr_$seed.log"
        status=1
        continue
    fi
    echo "seed $seed: $line"
    echo "$line" | grep -q PASS || status=1
done
grep -A40 "Device utilisation" "pnr_$(echo $SEEDS | cut -d' ' -f1).log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW"
exit $status

#!/bin/sh
# Out-of-context synthesis and place and route of ground_plane
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/ground/ooc}
SEEDS=${SEEDS:-"1 2 3"}
FREQ=${FREQ:-66.7}
LEVELS=${LEVELS:-64}
mkdir -p "$OUT"
cd "$OUT"

echo "== synthesis, ND $LEVELS"
LIBRARY=$(sed "s|^|$ROOT/|" "$ROOT/rtl/lib/ecp5.f" | tr '\n' ' ')
yosys -l synth.log -p "read_verilog $LIBRARY $ROOT/rtl/core/scale_table.v $ROOT/rtl/core/ground_fit.v $ROOT/rtl/core/ground_place.v $ROOT/rtl/core/ground_plane.v; chparam -set ND $LEVELS ground_plane; synth_ecp5 -nowidelut -top ground_plane -json ground_plane.json; tee -o stat.txt stat" > /dev/null
grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C|\\\$mem" stat.txt | tail -12

echo "== place and route, seeds $SEEDS at $FREQ MHz"
for seed in $SEEDS; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq "$FREQ" \
        --json ground_plane.json --seed "$seed" --report report_$seed.json > pnr_$seed.log 2>&1 &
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

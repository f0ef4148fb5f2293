#!/bin/sh
# Place and route of sensor_rx on the left sensor pins
#
# The IDDRX1F cells must sit on real input pads, which nextpnr refuses out of
# context, so the receiver is placed on its own pins with the left sensor
# constraints. The remaining ports take free pads.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/sensor/timing}
SEEDS=${SEEDS:-"1 2 3"}
CAPTURE_MHZ=${CAPTURE_MHZ:-148.5}
SDRAM_MHZ=${SDRAM_MHZ:-166.7}
mkdir -p "$OUT"
cd "$OUT"

echo "== constraints, pin clock at $CAPTURE_MHZ MHz, SDRAM clock at $SDRAM_MHZ MHz"
grep -E '"sen_l_(clk_p|data_p\[[0-3]\])"' "$ROOT/constraints/detector.lpf" | grep -v FREQUENCY > pins.lpf
test "$(grep -c LOCATE pins.lpf)" -eq 5 || { echo "FAIL: left sensor pins not found in the LPF"; exit 1; }
echo "FREQUENCY PORT \"sen_l_clk_p\" $CAPTURE_MHZ MHZ;" >> pins.lpf
echo "FREQUENCY PORT \"clk_sdram\" $SDRAM_MHZ MHZ;" >> pins.lpf

echo "== synthesis"
LIBRARY=$(sed "s|^|$ROOT/|" "$ROOT/rtl/lib/ecp5.f" | tr '\n' ' ')
SOURCES="$ROOT/rtl/common/async_fifo.v $ROOT/rtl/common/domain_link.v $ROOT/rtl/common/link_side.v"
SOURCES="$SOURCES $ROOT/rtl/sensor/sensor_lane.v $ROOT/rtl/sensor/sensor_frame.v $ROOT/rtl/sensor/sensor_rx.v"
SOURCES="$SOURCES $ROOT/tests/unit/sensor_rx/sensor_rx_pins.v"
yosys -l synth.log -p "read_verilog $LIBRARY $SOURCES; synth_ecp5 -nowidelut -top sensor_rx_pins -json sensor_rx.json; tee -o stat.txt stat" > /dev/null
grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C|IDDRX1F|EHXPLLL" stat.txt | tail -8

echo "== place and route, seeds $SEEDS side by side"
for seed in $SEEDS; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json sensor_rx.json --lpf pins.lpf \
        --lpf-allow-unconstrained --seed "$seed" --report "report_$seed.json" --log "pnr_$seed.log" \
        > /dev/null 2>&1 &
done
status=0
wait || status=1

for seed in $SEEDS; do
    if ! python3 "$ROOT/flow/timing_report.py" "report_$seed.json" --check-crossings \
            --label "sensor_rx seed $seed " > "timing_$seed.txt" 2>&1; then
        status=1
    fi
    tail -n 1 "timing_$seed.txt"
done
sed -n '/from clock/,/^$/p' "timing_$(echo $SEEDS | cut -d' ' -f1).txt"
python3 - "report_$(echo $SEEDS | cut -d' ' -f1).json" <<'PY' || status=1
import json, sys
used = json.load(open(sys.argv[1]))["utilization"]
print("  ".join("%s %d" % (name, used[name]["used"])
                for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "IOLOGIC", "EHXPLLL")))
PY
exit $status

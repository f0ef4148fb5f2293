#!/bin/sh
# Out-of-context place and route of the SDRAM domain
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/bridge/ooc}
SEEDS=${SEEDS:-"1 2 3"}
mkdir -p "$OUT"
cd "$OUT"

# Swap the DDR cells for fabric flops, because I/O logic cannot be placed
# out of context. The I/O registers then sit in slices near their drivers,
# so paths into them come out slightly shorter than on the device.
LIBRARY=$(grep -v -e lib_ddr_in.v -e lib_ddr_out.v "$ROOT/rtl/lib/ecp5.f" | sed "s|^|$ROOT/|" | tr '\n' ' ')
UNITS="$ROOT/rtl/common/*.v $ROOT/rtl/bridge/bridge_top.v $ROOT/rtl/bridge/frame_pair.v \
    $ROOT/rtl/bridge/speed_bridge.v $ROOT/rtl/bridge/trace_store.v $ROOT/rtl/sdram/sdram_ctrl.v"
WRAPPER="$ROOT/tests/unit/bridge/ooc_lib/lib_ddr_in.v $ROOT/tests/unit/bridge/ooc_lib/lib_ddr_out.v $ROOT/tests/unit/bridge/sdram_ooc_top.v"

echo "== synthesis"
yosys -q -l synth.log -p "read_verilog $LIBRARY $UNITS $WRAPPER" \
    -p "synth_ecp5 -nowidelut -top sdram_ooc_top -json sdram_raw.json" -p "tee -q -o stat.txt stat" \
    > /dev/null 2>&1 || { echo "FAIL synthesis, see $OUT/synth.log"; exit 1; }
python3 "$ROOT/flow/ram_init.py" sdram_raw.json sdram.json --root "$ROOT"
awk '$2 ~ /^(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C)$/ { printf "%s%s %s", separator, $2, $1; separator = ", " }
    END { if (separator == "") exit 1; print "" }' stat.txt || { echo "FAIL no cell counts in $OUT/stat.txt"; exit 1; }

# Every clock a third above its rate on the device
cat > clocks.sdc <<'SDC'
create_clock -period 6.0 [get_ports clk_sdram]
create_clock -period 15.0 [get_ports clk_core]
create_clock -period 10.1 [get_ports clk_sen_l]
create_clock -period 10.1 [get_ports clk_sen_r]
create_clock -period 12.5 [get_ports clk_usb]
SDC

echo "== place and route, seeds $SEEDS"
for seed in $SEEDS; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --sdc clocks.sdc \
        --json sdram.json --placer static --seed "$seed" \
        --report report_$seed.json --detailed-timing-report > pnr_$seed.log 2>&1 &
done
wait

status=0
for seed in $SEEDS; do
    python3 "$ROOT/flow/timing_report.py" report_$seed.json --label "seed $seed " > timing_$seed.txt 2>&1 || status=1
    tail -n 1 timing_$seed.txt
done
for seed in $SEEDS; do
    python3 "$ROOT/tests/unit/bridge/ooc_path.py" report_$seed.json clk_sdram --netlist sdram.json > path_$seed.txt || status=1
done
echo "== critical path of clk_sdram, seed $(echo $SEEDS | cut -d' ' -f1)"
cat path_$(echo $SEEDS | cut -d' ' -f1).txt
exit $status

#!/bin/sh
# Out-of-context place and route of the host side and of det_merge
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/host/ooc}
SEEDS=${SEEDS:-"1 2 3"}
mkdir -p "$OUT"
cd "$OUT"

LIBRARY=$(sed "s|^|$ROOT/|" "$ROOT/rtl/lib/ecp5.f" | tr '\n' ' ')
HOST="$ROOT/rtl/common/domain_link.v $ROOT/rtl/common/link_side.v $ROOT/rtl/host/host_port.v $ROOT/rtl/host/reg_bus.v $ROOT/rtl/host/reg_target.v $ROOT/rtl/host/regs_usb.v $ROOT/tests/unit/host/host_ooc_top.v"

echo "== synthesis"
yosys -q -l host_synth.log -p "read_verilog $LIBRARY $HOST; synth_ecp5 -nowidelut -top host_ooc_top -json host.json; tee -q -o host_stat.txt stat"
yosys -q -l merge_synth.log -p "read_verilog $LIBRARY $ROOT/rtl/core/det_merge.v; synth_ecp5 -nowidelut -top det_merge -json det_merge.json; tee -q -o merge_stat.txt stat"
for unit in host merge; do
    echo "$unit: $(grep -E '^ +(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C) ' ${unit}_stat.txt | tail -5 | tr -s ' ' | tr '\n' ',')"
done

echo "== place and route, seeds $SEEDS"
for seed in $SEEDS; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 80 \
        --json host.json --seed "$seed" --report host_report_$seed.json > host_pnr_$seed.log 2>&1 &
done
wait
for seed in $SEEDS; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 66.7 \
        --json det_merge.json --seed "$seed" --report merge_report_$seed.json > merge_pnr_$seed.log 2>&1 &
done
wait

status=0
for unit in host merge; do
    for seed in $SEEDS; do
        log=${unit}_pnr_$seed.log
        grep -q "Max frequency for clock" "$log" || { echo "$unit seed $seed: no timing report"; status=1; continue; }
        # Keep the routed figure, the last one printed for each clock
        grep "Max frequency for clock" "$log" | \
            awk -v tag="$unit seed $seed:" '{ clock = $6; line[clock] = $0 } END { for (c in line) { sub(/^Info: /, "", line[c]); print tag, line[c] } }' | sort
        if grep -q "FAIL" "$log"; then status=1; fi
    done
done
for unit in host merge; do
    log=${unit}_pnr_1.log
    grep "Critical path report for cross-domain" -A 200 "$log" | grep -E "cross-domain|ns logic" | \
        paste - - | sed "s/Info: Critical path report for cross-domain path/$unit seed 1:/; s/Info: //" | sort -u
done
exit $status

#!/bin/bash
# SDRAM controller tests against the behavioral SDRAM: random traffic, the
# bridge traffic of a written frame with its efficiency, a saturated run,
# a sweep of the board output delay, and planted faults that must be caught.

set -u
cd "$(dirname "$0")/../../.."
out=build/bridge/sdram
mkdir -p "$out/mutants"
failures=0

build() {
    local name=$1 rtl=$2
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module sdram_ctrl_tb \
        -f rtl/lib/asic.f "$rtl" tests/unit/sdram_ctrl/sdram_model.sv tests/unit/sdram_ctrl/sdram_ctrl_tb.sv \
        -Mdir "$out/$name" -o tb > "$out/$name.build.log" 2>&1
}

run() {
    local name=$1 log=$2
    shift 2
    timeout 900 "$out/$name/tb" "$@" > "$out/$log.log" 2>&1
    grep -q '^PASS' "$out/$log.log"
}

echo "== building"
build tb rtl/sdram/sdram_ctrl.v || { echo "FAIL build, see $out/tb.build.log"; exit 1; }

echo "== traffic"
while read -r log args; do
    if run tb "$log" $args; then result=pass; else result=FAIL; failures=$((failures + 1)); fi
    echo "  $result  $log: $(grep -h 'efficiency' "$out/$log.log" | cut -d: -f2)"
    grep -h 'most words' "$out/$log.log" | sed 's/^sdram_ctrl_tb:/       /'
done <<'LIST'
random_1 +mode=random +seed=1 +cycles=300000
random_2 +mode=random +seed=2 +cycles=300000
random_sparse +mode=random +seed=3 +cycles=300000 +rate=40
random_one_port +mode=random +seed=5 +cycles=200000 +port_mask=1
random_reads +mode=random +seed=6 +cycles=200000 +port_mask=20
bridge_frame +mode=bridge +lines=1080
bridge_skew +mode=bridge +lines=200 +skew_lines=0.0
saturate +mode=saturate +cycles=500000
LIST

# Output delay sweep at the default I/O clock phase
echo "== board output delay"
for delay in 3.0 4.0 5.0 6.0 7.0 8.0; do
    if run tb "delay_$delay" +mode=random +seed=3 +cycles=40000 +out_delay_ns=$delay; then
        echo "  pass  output delay $delay ns"
    else
        echo "  fail  output delay $delay ns (outside the capture window)"
    fi
done

echo "== planted faults (each must fail)"
mutate() {
    local name=$1 from=$2 to=$3
    cp rtl/sdram/sdram_ctrl.v "$out/mutants/$name.v"
    python3 - "$out/mutants/$name.v" "$from" "$to" <<'PY' || return 1
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if old not in text:
    sys.exit("mutation site not found")
open(path, "w").write(text.replace(old, new, 1))
PY
    build "mut_$name" "$out/mutants/$name.v" || { echo "  build failed: $name"; failures=$((failures + 1)); return; }
    if run "mut_$name" "mut_$name" +mode=random +seed=4 +cycles=100000 +rate=40 &&
       run "mut_$name" "mut_${name}_one_port" +mode=random +seed=5 +cycles=100000 +port_mask=1; then
        echo "  MISSED  $name"
        failures=$((failures + 1))
    else
        echo "  caught  $name: $(grep -h -m1 -E 'ERROR' "$out/mut_$name.log" "$out/mut_${name}_one_port.log" 2>/dev/null | head -1)"
    fi
}
mutate write_recovery "WRITE_RECOVERY = 12" "WRITE_RECOVERY = 9"
mutate turnaround "READ_TO_WRITE = 13" "READ_TO_WRITE = 10"
mutate read_latency "READ_LATENCY     = 10" "READ_LATENCY     = 11"
mutate same_bank_activate "(!cur_valid || next_bank != cur_bank)" "1'b1"
mutate refresh_rate "refresh_debt <= refresh_debt + 1'b1;" "refresh_debt <= refresh_debt;"

if [ $failures -ne 0 ]; then
    echo "FAIL sdram_ctrl: $failures failures"
    exit 1
fi
echo "PASS sdram_ctrl"

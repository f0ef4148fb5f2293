#!/bin/bash
# SDRAM controller unit tests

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

# Resets inside bursts and refreshes and at random points, each followed by
# requests in the first clock after the release
echo "== resets"
while read -r log args; do
    if run tb "$log" $args; then result=pass; else result=FAIL; failures=$((failures + 1)); fi
    echo "  $result  $log: $(grep -c 'sdram_ctrl_tb: reset [0-9]' "$out/$log.log") resets, $(grep -h 'differ from' "$out/$log.log" | cut -d: -f2)"
    grep -h -m3 'ERROR' "$out/$log.log" | sed 's/^/       /'
done <<'LIST'
reset_read +mode=reset +kind=read +seed=11 +resets=60 +rate=40
reset_write +mode=reset +kind=write +seed=12 +resets=60 +rate=40
reset_refresh +mode=reset +kind=refresh +seed=13 +resets=60 +rate=40
reset_random +mode=reset +kind=random +seed=14 +resets=200 +rate=40
reset_mixed_busy +mode=reset +kind=mixed +seed=15 +resets=80 +rate=8
LIST

# A reset longer than eight refresh intervals must trip the refresh check
if run tb reset_too_long +mode=reset +kind=random +seed=16 +resets=20 +rate=40 +hold_limit=20000; then
    echo "  MISSED  resets of up to 20,000 clocks passed the refresh check"
    failures=$((failures + 1))
else
    echo "  caught  resets of up to 20,000 clocks: $(grep -h -m1 'SDRAM ERROR' "$out/reset_too_long.log" | cut -d: -f2-)"
fi

# Output delay sweep at the default I/O clock phase
echo "== board output delay"
for delay in 3.0 4.0 5.0 6.0 7.0 8.0; do
    if run tb "delay_$delay" +mode=random +seed=3 +cycles=40000 +out_delay_ns=$delay; then
        echo "  pass  output delay $delay ns"
    else
        echo "  fail  output delay $delay ns (outside the capture window)"
    fi
done

# The activate decision against its plain form, then a planted fault that
# lets the waiting burst open its row in a clock of a column command, which
# the proof must reject
echo "== equivalence"
if sh tests/unit/sdram_ctrl/equiv.sh > "$out/equiv.log" 2>&1; then
    echo "  pass  equal to the plain form, $(sed -n 's/.*Of those cells \([0-9]*\) are proven.*/\1/p' "$out/equiv.log") cells proven"
else
    echo "  FAIL  not proven equal to the plain form (see $out/equiv.log)"
    failures=$((failures + 1))
fi
sed 's/(cur_active \&\& !(cur_rcd_zero \&\& cur_gap_ok) \&\& next_bank != cur_bank)/(cur_active \&\& next_bank != cur_bank)/' \
    rtl/sdram/sdram_ctrl.v > "$out/mutants/activate_in_column.v"
if cmp -s rtl/sdram/sdram_ctrl.v "$out/mutants/activate_in_column.v"; then
    echo "  FAIL  planted fault activate_in_column does not apply"
    failures=$((failures + 1))
elif OUT="$out/equiv_fault" SDRAM_CTRL="$out/mutants/activate_in_column.v" \
        sh tests/unit/sdram_ctrl/equiv.sh > "$out/equiv_fault.log" 2>&1; then
    echo "  MISSED  activate_in_column passed the equivalence proof"
    failures=$((failures + 1))
else
    echo "  caught  activate_in_column: $(grep -h -m1 'Unproven' "$out/equiv_fault.log" | sed 's/.*: //')"
fi

echo "== planted faults (each must fail)"
mutate() {
    local name=$1
    shift
    cp rtl/sdram/sdram_ctrl.v "$out/mutants/$name.v"
    python3 - "$out/mutants/$name.v" "$@" <<'PY' || { echo "  site missing: $name"; failures=$((failures + 1)); return; }
import sys
path, pairs = sys.argv[1], sys.argv[2:]
text = open(path).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if old not in text:
        sys.exit("mutation site not found")
    text = text.replace(old, new, 1)
open(path, "w").write(text)
PY
    build "mut_$name" "$out/mutants/$name.v" || { echo "  build failed: $name"; failures=$((failures + 1)); return; }
    if [ "$traffic" = reset ]; then
        run "mut_$name" "mut_$name" +mode=reset +kind=mixed +seed=21 +resets=60 +rate=40 &&
        touch "$out/mut_${name}_one_port.log"
    else
        run "mut_$name" "mut_$name" +mode=random +seed=4 +cycles=100000 +rate=40 &&
        run "mut_$name" "mut_${name}_one_port" +mode=random +seed=5 +cycles=100000 +port_mask=1
    fi
    if [ $? -eq 0 ]; then
        echo "  MISSED  $name"
        failures=$((failures + 1))
    else
        first=$(grep -h -m1 -E '^ERROR' "$out/mut_$name.log" "$out/mut_${name}_one_port.log" 2>/dev/null | head -1)
        [ -n "$first" ] || first=$(grep -h -m1 -E 'ERROR' "$out/mut_$name.log" "$out/mut_${name}_one_port.log" 2>/dev/null | head -1)
        echo "  caught  $name: $first"
    fi
}
traffic=random
mutate write_recovery "WRITE_RECOVERY = 12" "WRITE_RECOVERY = 9"
mutate turnaround "READ_TO_WRITE = 13" "READ_TO_WRITE = 10"
mutate read_latency "READ_LATENCY     = 10" "READ_LATENCY     = 11"
mutate same_bank_activate " && next_bank != cur_bank);" ");"
mutate refresh_rate "refresh_debt <= refresh_debt + 1'b1;" "refresh_debt <= refresh_debt;"

# Faults that only a reset shows, each run through resets of every kind
traffic=reset
mutate cke_low_in_reset ".d_rise(clock_enable), .d_fall(clock_enable)" \
    ".d_rise(clock_enable & rst_n), .d_fall(clock_enable & rst_n)"
# A flag that only the first initialization sees keeps these two faults out
# of the power-up sequence, where the SDRAM model would catch them anyway
first_init=$'reg [2:0]  init_state;\n    reg first_init = 1\'b1;\n    always @(posedge clk) if (init_done) first_init <= 1\'b0;'
mutate precharge_bank_0_after_reset "reg [2:0]  init_state;" "$first_init" \
    "init_addr  = 13'h0400;" "init_addr  = first_init ? 13'h0400 : 13'h0000;"
mutate bus_released_at_once $'always @(posedge clk)\n        sdram_dq_oe <= word_loaded;' \
    $'always @(posedge clk or negedge rst_n)\n        sdram_dq_oe <= rst_n && word_loaded;'
mutate mask_low_in_reset ".d_rise({4{!init_done}}), .d_fall({4{!init_done}})" \
    ".d_rise({4{!init_done && rst_n}}), .d_fall({4{!init_done && rst_n}})"
mutate accept_before_init "!next_valid && init_done &&" "!next_valid &&"
mutate read_after_reset "read_start        <= {READ_LATENCY{1'b0}};" ""
mutate refresh_in_reset "reg [2:0]  init_state;" "$first_init" \
    "cmd_stage[2]  <= CMD_NOP;" "cmd_stage[2]  <= first_init ? CMD_NOP : CMD_REFRESH;"

if [ $failures -ne 0 ]; then
    echo "FAIL sdram_ctrl: $failures failures"
    exit 1
fi
echo "PASS sdram_ctrl"

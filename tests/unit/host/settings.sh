#!/bin/bash
# Settings lock bench at four clock sets and once under Verilator, then against planted faults

set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)
out=build/host/settings
mkdir -p "$out/mutants"
host_rtl="rtl/common/domain_link.v rtl/common/link_side.v rtl/host/reg_bus.v rtl/host/reg_target.v rtl/host/regs_usb.v rtl/host/regs_core.v rtl/core/scale_table.v rtl/host/regs_sdram.v rtl/host/regs_sensor.v"
bench=tests/unit/host/settings_lock_tb.v
source tests/jobs.sh

# Read the options and the benches asked for
jobs=${HOST_JOBS:-$(nproc)}
selected=()
while [ $# -gt 0 ]; do
    case $1 in
        --jobs) jobs=${2:-}; shift 2 || { echo "FAIL --jobs needs a count"; exit 1; } ;;
        -*) echo "usage: $0 [--jobs N] [bench ...]"; exit 1 ;;
        *) selected+=("$1"); shift ;;
    esac
done

for tool in iverilog vvp verilator; do
    command -v $tool > /dev/null || { echo "FAIL $tool is not installed"; exit 1; }
done

result() {
    if [ "$1" = 0 ]; then
        echo "  pass  $2"
    else
        echo "  FAIL  $2"
        failures=$((failures + 1))
    fi
}

# Build the bench, $1 name, $2 library list, then sources
build() {
    local name=$1 list=$2
    shift 2
    iverilog -g2012 -o "$out/$name.vvp" -s settings_lock_tb -f "$list" "$@" > "$out/build_$name.log" 2>&1
}

run() {
    local name=$1 log=$2
    shift 2
    timeout 900 vvp -n "$out/$name.vvp" "$@" > "$log" 2>&1
    grep -q '^PASS' "$log"
}

# Build and run the bench under Verilator at the first clock set
# The coverage run builds it the same way, so this keeps it free of races
# between the two simulators.
bench_verilator() {
    local folder="$out/verilator"
    rm -rf "$folder"
    mkdir -p "$folder"
    echo "  run   plain synchronizer under Verilator, seed 1"
    if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
            --top-module settings_lock_tb -Mdir "$folder/obj" -o bench $(cat "$out/asic.f") $host_rtl $bench \
            > "$folder/build.log" 2>&1; then
        result 1 "settings lock build under Verilator, see $folder/build.log"
        return
    fi
    timeout 900 "$folder/obj/bench" +seed=1 > "$folder/run.log" 2>&1
    grep -q '^PASS' "$folder/run.log"
    result $? "plain synchronizer under Verilator, seed 1: $(grep -h ' checks, ' "$folder/run.log" | cut -d: -f2-)"
}

# Run the bench at one clock set, $1 seed
settings=("plain 8.333 10.0 4.0 6.734 6.741" "jitter 8.333 10.0 4.0 6.734 6.741"
          "jitter 8.333 40.0 4.0 6.9 6.6" "jitter 8.4 8.3 4.0 13.4 6.741")
bench_seed() {
    local seed=$1
    set -- ${settings[$((seed - 1))]}
    local log="$out/${1}_seed$seed.log"
    echo "  run   $1 synchronizer, half periods $2 $3 $4 $5 $6 ns, seed $seed"
    run $1 "$log" +seed=$seed +usb_half=$2 +core_half=$3 +sdram_half=$4 +left_half=$5 +right_half=$6
    result $? "$1 synchronizer, seed $seed: $(grep -h ' checks, ' "$log" | cut -d: -f2-)"
}

# Run one planted fault, which must fail the bench
bench_fault() {
    local index=$1
    local file=${fault_file[$index]} expression=${fault_expression[$index]} text=${fault_text[$index]}
    local folder="$out/mutants/s$index"
    mkdir -p "$folder"
    cp "$file" "$folder/$(basename "$file")"
    sed -i "$expression" "$folder/$(basename "$file")"
    if cmp -s "$file" "$folder/$(basename "$file")"; then
        result 1 "fault s$index does not apply: $text"
        return
    fi
    local sources="" source
    for source in $host_rtl; do
        if [ "$source" = "$file" ]; then
            sources="$sources $folder/$(basename "$file")"
        else
            sources="$sources $source"
        fi
    done
    local name=mutant_s$index
    if build $name "$out/asic_jitter.f" tests/unit/async_fifo/lib_sync_jitter.v $sources $bench &&
        run $name "$folder/run.log" +quick +seed=11 +core_half=40.0 +left_half=6.9 +right_half=6.6; then
        echo "  FAIL  fault s$index not caught: $text"
        failures=$((failures + 1))
    else
        echo "  pass  fault s$index caught: $text ($(grep -m1 -h 'ERROR' "$folder/run.log" | cut -d' ' -f3-))"
    fi
}

benches=(seed1 seed2 seed3 seed4 verilator)
run_bench() {
    case $1 in
        seed*) bench_seed "${1#seed}" ;;
        verilator) bench_verilator ;;
        fault_s*) bench_fault "${1#fault_s}" ;;
        *) result 1 "no settings bench is named $1" ;;
    esac
}

# Planted faults: file, sed expression, what it breaks
declare -A fault_file fault_expression fault_text
mutant() {
    fault_file[$1]=$2
    fault_expression[$1]=$3
    fault_text[$1]=$4
    benches+=("fault_s$1")
}

mutant 1 rtl/host/regs_core.v 's/wire locked_now = capture_run_s || sdram_draining_s || pair_in_flight;/wire locked_now = pair_in_flight;/' \
    "core lock ignores capture and the frames still in the SDRAM domain"
mutant 2 rtl/host/regs_sdram.v 's/wire run_done = core_run_s == cfg_capture_enable || core_reset_s;/wire run_done = 1'"'"'b1;/' \
    "CAPTURE_ENABLE answered before the core has taken the new level"
mutant 3 rtl/host/regs_core.v 's/wire locked_now = capture_run_s || sdram_draining_s || pair_in_flight;/wire locked_now = capture_run_s || sdram_draining_s;/' \
    "core lock ignores the pair in flight"
mutant 4 rtl/host/regs_sdram.v 's/core_hold  <= core_quiet_next != HOLD_CLOCKS\[8:0\];/core_hold  <= core_flight_s;/' \
    "SDRAM lock drops as soon as the core looks idle"
mutant 5 rtl/host/regs_sdram.v 's/frame_pending <= (fsync_rise | (period_over ? 2'"'"'b00 : frame_pending)) \& ~first_line \& sensor_up;/frame_pending <= 2'"'"'b00;/' \
    "a frame sync leaves no frame pending"
mutant 6 rtl/host/reg_bus.v 's/settings_refused <= settings_refused + 1'"'"'b1;/settings_refused <= settings_refused;/' \
    "refused writes are not counted"
mutant 7 rtl/host/regs_sdram.v 's/wire       load_left      = geometry_ready \&\& !geometry_left_request \&\& !geometry_left_ack_s;/wire       load_left      = geometry_ready \&\& !geometry_left_ack_s;/' \
    "geometry word reloaded while its request is up"
mutant 8 rtl/host/reg_bus.v 's/answer_refused\[target\] ? STATUS_REFUSED : STATUS_OK;/answer_refused[target] ? STATUS_OK : STATUS_OK;/' \
    "refused write answered with status 0"
mutant 9 rtl/host/regs_sensor.v 's/end else if (geometry_request_s \&\& !geometry_acknowledge) begin/end else if (geometry_request \&\& !geometry_acknowledge) begin/' \
    "sensor domain samples the word on the unsynchronized request"
mutant 10 rtl/host/regs_core.v 's/wire locked_now = capture_run_s || sdram_draining_s || pair_in_flight;/wire locked_now = 1'"'"'b1;/' \
    "core lock never clears"

# Pick the benches asked for, seedN, verilator or fault_sN
chosen=("${benches[@]}")
if [ ${#selected[@]} -gt 0 ]; then
    chosen=()
    for word in "${selected[@]}"; do
        [[ " ${benches[*]} " = *" $word "* ]] || { echo "FAIL no settings bench is named $word"; exit 1; }
        chosen+=("$word")
    done
fi
jobs_open "$jobs" || exit 1
failures=0

# Build both images before the runs
grep -v 'lib_sync.v' rtl/lib/asic.f | sed "s|^|$root/|" > "$out/asic_jitter.f"
sed "s|^|$root/|" rtl/lib/asic.f > "$out/asic.f"
echo "== settings lock"
build plain "$out/asic.f" $host_rtl $bench || result 1 "settings lock build"
build jitter "$out/asic_jitter.f" tests/unit/async_fifo/lib_sync_jitter.v $host_rtl $bench ||
    result 1 "settings lock build with the jitter synchronizer"

jobs_run "$out/jobs" run_bench "${chosen[@]}"
failures=$((failures + jobs_failures))

echo
if [ $failures = 0 ]; then
    echo "PASS settings lock tests"
else
    echo "FAIL settings lock tests: $failures failures"
    exit 1
fi

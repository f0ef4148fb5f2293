#!/usr/bin/env bash
# Stereo matcher unit tests
set -u

cd "$(dirname "$0")/../../.."
build=build/stereo/unit
mkdir -p "$build"
failures=0

# Build one model per file list and level count
build_model() {
    local name=$1 levels=$2
    shift 2
    echo "build $name (ND $levels, $*)"
    verilator --cc --exe --build -O2 -Wno-fatal -Wno-TIMESCALEMOD --top-module stereo_match \
        -GND="$levels" -CFLAGS "-O2 -std=c++17 -DLEVELS=$levels" \
        -Mdir "$build/$name" -o stereo_match_tb \
        $(for list in "$@"; do sed 's#^#'"$PWD"'/#' "rtl/lib/$list.f"; done) \
        rtl/core/stereo_match.v rtl/core/stereo_census.v rtl/core/stereo_cost.v \
        rtl/core/stereo_winner.v rtl/core/stereo_check.v \
        "$PWD/tests/unit/stereo_match/stereo_match_tb.cpp" \
        -CFLAGS "-I$PWD/tests/unit/stereo_match" > "$build/$name.log" 2>&1 \
        || { echo "FAIL: build $name, see $build/$name.log"; exit 1; }
}

run_case() {
    local model=$1
    shift
    echo "run $model $*"
    if ! "$build/$model/stereo_match_tb" "$@" > "$build/last.log" 2>&1; then
        cat "$build/last.log"
        failures=$((failures + 1))
    else
        grep -E '^pair|^PASS' "$build/last.log" | sed 's/^/    /'
    fi
}

# Run a case that must fail, to show that the comparison catches a fault
run_failing_case() {
    local model=$1
    shift
    echo "run $model $* (must fail)"
    if "$build/$model/stereo_match_tb" "$@" > "$build/last.log" 2>&1; then
        echo "FAIL: the testbench passed a deliberately wrong reference"
        failures=$((failures + 1))
    else
        grep -E '^FAIL' "$build/last.log" | sed 's/^/    /'
    fi
}

build_model asic64 64 asic
build_model asic70 70 asic
build_model ecp5_64 64 ecp5 ecp5_sim

# Small frames, 160 x 40 half scale
for pattern in random shifted flat ties ramp checker; do
    run_case asic64 --width 320 --height 80 --line-period 480 --pattern "$pattern" --seed 3
done
run_case asic64 --width 320 --height 80 --line-period 480 --pattern random --divided --seed 4
run_case asic64 --width 320 --height 80 --line-period 480 --pattern shifted --gaps --seed 5
run_case asic64 --width 320 --height 80 --line-period 480 --pattern random --pairs 3 --abort-pair 0 --seed 6

# Smallest frame, and the shortest line periods with and without a flush overrun
run_case asic64 --width 8 --height 4 --line-period 72 --pattern random --pairs 3 --seed 7
run_case asic64 --width 320 --height 80 --line-period 228 --pattern random --seed 8
run_case asic64 --width 320 --height 80 --line-period 226 --pattern random --seed 8 --expect-stream-error

# Full width, 960 x 8 half scale
run_case asic64 --width 1920 --height 16 --line-period 2940 --pattern shifted --seed 9 --row-lines 0 --flush-lines 5
run_case asic64 --width 1920 --height 16 --line-period 2940 --pattern random --divided --seed 10 --row-lines 0 --flush-lines 5

# Seventy levels
run_case asic70 --width 320 --height 80 --line-period 480 --pattern shifted --seed 11
run_case asic70 --width 320 --height 80 --line-period 480 --pattern ties --divided --seed 12

# ECP5 RAM wrappers with their primitive models
run_case ecp5_64 --width 320 --height 40 --line-period 480 --pattern shifted --seed 13

# Deliberately wrong references
run_failing_case asic64 --width 320 --height 80 --line-period 480 --pattern ties --seed 3 --mutate largest-on-tie
run_failing_case asic64 --width 320 --height 80 --line-period 480 --pattern random --seed 3 --mutate no-check-margin

if [ "$failures" -ne 0 ]; then
    echo "FAIL: $failures cases"
    exit 1
fi
echo "PASS: all cases"

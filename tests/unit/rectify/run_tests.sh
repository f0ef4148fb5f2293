#!/usr/bin/env bash
# Rectify unit tests
set -u

cd "$(dirname "$0")/../../.."
build=build/stereo/rectify
mkdir -p "$build"
failures=0

# Build one model per file list
build_model() {
    local name=$1
    shift
    echo "build $name ($*)"
    verilator --cc --exe --build -O2 -Wno-fatal -Wno-TIMESCALEMOD --top-module rectify \
        -CFLAGS "-O2 -std=c++17" -Mdir "$build/$name" -o rectify_tb \
        $(for list in "$@"; do sed 's#^#'"$PWD"'/#' "rtl/lib/$list.f"; done) \
        rtl/core/rectify.v rtl/core/rectify_grid.v \
        "$PWD/tests/unit/rectify/rectify_tb.cpp" > "$build/$name.log" 2>&1 \
        || { echo "FAIL: build $name, see $build/$name.log"; exit 1; }
}

run_case() {
    local model=$1
    shift
    echo "run $model $*"
    if ! "$build/$model/rectify_tb" "$@" > "$build/last.log" 2>&1; then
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
    if "$build/$model/rectify_tb" "$@" > "$build/last.log" 2>&1; then
        echo "FAIL: the testbench passed a deliberately wrong reference"
        failures=$((failures + 1))
    else
        grep -E '^FAIL' "$build/last.log" | sed 's/^/    /'
    fi
}

build_model asic asic
build_model ecp5 ecp5 ecp5_sim

# Small frames with every grid kind
for grid in random smooth extreme zero; do
    run_case asic --width 320 --height 80 --line-period 480 --grid "$grid" --seed 3
done
run_case asic --width 320 --height 80 --line-period 480 --grid random --image ramp --divided --seed 4
run_case asic --width 128 --height 200 --line-period 200 --grid smooth --seed 5
run_case asic --width 8 --height 4 --line-period 42 --grid random --pairs 3 --seed 11
run_case asic --width 320 --height 80 --line-period 354 --grid random --seed 6
run_case asic --width 320 --height 80 --line-period 480 --grid random --pairs 3 --abort-pair 0 --seed 7

# Full width, and one full-size pair
run_case asic --width 1920 --height 16 --line-period 2940 --grid random --seed 8
run_case asic --width 1920 --height 1080 --line-period 2940 --blank-lines 45 --pairs 1 --grid smooth --seed 9

# ECP5 RAM wrappers with their primitive models
run_case ecp5 --width 320 --height 80 --line-period 480 --grid random --seed 10

# Deliberately wrong reference
run_failing_case asic --width 320 --height 80 --line-period 480 --grid random --seed 3 --wrong-rounding
run_failing_case asic --width 320 --height 80 --line-period 352 --grid random --seed 6

if [ "$failures" -ne 0 ]; then
    echo "FAIL: $failures cases"
    exit 1
fi
echo "PASS: all cases"

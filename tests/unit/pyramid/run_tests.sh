#!/usr/bin/env bash
# Pyramid unit tests
set -u

cd "$(dirname "$0")/../../.."
build=build/pyramid/sim
mkdir -p "$build"
failures=0

# Build one model per file list
# Unique X values make a RAM read that meets a write on its address show up
# as wrong data.
build_model() {
    local name=$1
    shift
    echo "build $name ($*)"
    verilator --cc --exe --build -O2 -Wno-fatal -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
        --top-module pyramid -CFLAGS "-O2 -std=c++17" -Mdir "$build/$name" -o pyramid_tb \
        $(for list in "$@"; do sed 's#^#'"$PWD"'/#' "rtl/lib/$list.f"; done) \
        rtl/core/pyramid.v rtl/core/pyramid_lane.v rtl/core/pyramid_band.v rtl/core/pyramid_cordic.v \
        "$PWD/tests/unit/pyramid/pyramid_tb.cpp" > "$build/$name.log" 2>&1 \
        || { echo "FAIL: build $name, see $build/$name.log"; exit 1; }
}

run_case() {
    local model=$1
    shift
    echo "run $model $*"
    if ! "$build/$model/pyramid_tb" "$@" > "$build/last.log" 2>&1; then
        grep -E '^  |^FAIL' "$build/last.log" | head -12
        failures=$((failures + 1))
    else
        grep -E '^fetches|^PASS' "$build/last.log" | sed 's/^/    /'
    fi
}

# Run a case that must fail, to show that the comparison catches a fault
run_failing_case() {
    local model=$1
    shift
    echo "run $model $* (must fail)"
    if "$build/$model/pyramid_tb" "$@" > "$build/last.log" 2>&1; then
        echo "FAIL: the testbench passed a case that must fail"
        failures=$((failures + 1))
    else
        grep -E '^fetches|^FAIL' "$build/last.log" | sed 's/^/    /'
    fi
}

# Reference against the bit-exact model
echo "build reference check"
g++ -O2 -std=c++17 -Imodel/include -Itests/unit/pyramid tests/unit/pyramid/reference_check.cpp \
    $(ls model/src/*.cpp | grep -v main.cpp) -o build/pyramid/reference_check \
    || { echo "FAIL: build reference check"; exit 1; }
if build/pyramid/reference_check; then :; else failures=$((failures + 1)); fi
echo "run reference check --wrong-rounding (must fail)"
if build/pyramid/reference_check --wrong-rounding > /dev/null; then
    echo "FAIL: the reference check passed a wrong rounding"
    failures=$((failures + 1))
fi

build_model asic asic
build_model ecp5 ecp5 ecp5_sim

# Mixed scales, borders and side-by-side ROIs
for seed in 1 2 3; do
    run_case asic --pairs 3 --seed "$seed"
done
run_case asic --pairs 2 --seed 4 --roi-width 15 --roi-height 16 --image edges
run_case asic --pairs 2 --seed 5 --roi-width 8 --roi-height 18 --image ramp --hold-writes
run_case asic --pairs 2 --seed 6 --layout corners --max-scale 12 --height 272

# Fetch patterns
run_case asic --pairs 2 --seed 7 --fetch limit
run_case asic --pairs 2 --seed 8 --fetch burst
run_case asic --pairs 2 --seed 9 --fetch edge

# Full lanes: 128 ROIs on one row, and 32 touching ROIs per lane
run_case asic --width 1920 --height 112 --line-period 2940 --layout row --row-y0 20 --pairs 2
run_case asic --width 1920 --height 112 --line-period 2940 --layout dense --row-y0 10 --pairs 2 --fetch limit

# Pair sequence with an abort and a missing commit
run_case asic --pairs 4 --seed 10 --abort-pair 1 --skip-commit 3 --hold-writes

# Short blanking
run_case asic --pairs 2 --seed 11 --line-period 674

# One full-size pair up to scale 23, and one up to scale 24 with its 16-cell ROIs
run_case asic --width 1920 --height 1080 --line-period 2940 --blank-lines 45 --pairs 1 --max-scale 23 --seed 12
run_case asic --width 1920 --height 1080 --line-period 2940 --blank-lines 45 --pairs 1 --max-scale 24 --seed 15

# ECP5 RAM wrappers with their primitive models
run_case ecp5 --pairs 2 --seed 13
run_case ecp5 --pairs 2 --seed 14 --fetch edge --layout corners

# Deliberately wrong references and fetch patterns outside the lane's rules
run_failing_case asic --pairs 1 --seed 1 --fault rounding
run_failing_case asic --pairs 1 --seed 1 --fault magnitude
run_failing_case asic --pairs 2 --seed 1 --fetch conflict
run_failing_case asic --pairs 2 --seed 1 --fetch flood

if [ "$failures" -ne 0 ]; then
    echo "FAIL: $failures cases"
    exit 1
fi
echo "PASS: all cases"

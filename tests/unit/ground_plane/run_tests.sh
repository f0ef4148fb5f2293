#!/usr/bin/env bash
# Ground plane unit tests
set -u

cd "$(dirname "$0")/../../.."
build=build/ground/unit
mkdir -p "$build"
passed=0
failed=0

# Build one model per file list and level count
build_model() {
    local name=$1 levels=$2
    shift 2
    echo "build $name (ND $levels, $*)"
    verilator --cc --exe --build -O2 -Wno-fatal -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
        --top-module ground_plane_tb -GND="$levels" \
        -CFLAGS "-O2 -std=c++17 -DLEVELS=$levels -I$PWD/model/include -I$PWD/tests/unit/ground_plane" \
        -Mdir "$build/$name" -o ground_plane_tb \
        $(for list in "$@"; do sed 's#^#'"$PWD"'/#' "rtl/lib/$list.f"; done) \
        rtl/core/scale_table.v rtl/core/ground_fit.v rtl/core/ground_place.v rtl/core/ground_plane.v \
        tests/unit/ground_plane/ground_plane_tb.v \
        "$PWD/tests/unit/ground_plane/ground_plane_tb.cpp" "$PWD/model/src/ground_plane.cpp" \
        > "$build/$name.log" 2>&1 \
        || { echo "FAIL: build $name, see $build/$name.log"; exit 1; }
}

# Run one case, or expect it to fail with --mutate
run_case() {
    local model=$1 expect=$2
    shift 2
    echo "run $model $*"
    "$build/$model/ground_plane_tb" "$@" +verilator+rand+reset+2 +verilator+seed+7 > "$build/last.log" 2>&1
    local status=$?
    if [ "$expect" = pass ] && [ $status -eq 0 ]; then
        grep -E '^pair|^counters|^PASS|^reset' "$build/last.log" | sed 's/^/    /'
        passed=$((passed + 1))
    elif [ "$expect" = fail ] && [ $status -eq 1 ] && grep -q '^FAIL' "$build/last.log"; then
        echo "    failed as expected: $(grep -m1 '^FAIL' "$build/last.log")"
        passed=$((passed + 1))
    else
        cat "$build/last.log"
        echo "    unexpected result (status $status, expected $expect)"
        failed=$((failed + 1))
    fi
}

build_model asic64 64 asic
build_model asic70 70 asic
build_model ecp5_64 64 ecp5 ecp5_sim

# Short crop: aborts, empty pairs, early and late pair_end
run_case asic64 pass --scenario short --pairs 24 --seed 1
run_case asic64 pass --scenario short --pairs 24 --seed 2
run_case asic64 pass --scenario timing --pairs 6 --seed 3

# Widest frame with 128 proposals, all drop reasons
run_case asic64 pass --scenario dense --pairs 6 --seed 4

# Reset in mid-pair and a pair that starts before the work ends
run_case asic64 pass --scenario reset --pairs 3 --seed 5
run_case asic64 pass --scenario overrun --pairs 2 --seed 6

# Abort, pair_start and a late pair_end in the pass, the fit and the placement, then pairs in a clear
run_case asic64 pass --scenario interrupt --seed 22

# Full frame: default plane, carried plane, abort and empty pairs
run_case asic64 pass --scenario full --seed 7

# Seventy levels and the ECP5 RAM wrappers
run_case asic70 pass --scenario short --pairs 8 --seed 8
run_case asic70 pass --scenario dense --pairs 3 --seed 9
run_case asic70 pass --scenario full --seed 13
run_case ecp5_64 pass --scenario short --pairs 6 --seed 10
run_case ecp5_64 pass --scenario dense --pairs 3 --seed 11

# The checks must catch a wrong expectation
run_case asic64 fail --scenario short --pairs 3 --seed 12 --mutate foot
run_case asic64 fail --scenario short --pairs 3 --seed 12 --mutate order
run_case asic64 fail --scenario short --pairs 3 --seed 12 --mutate plane
run_case asic64 fail --scenario timing --pairs 2 --seed 12 --mutate bound

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

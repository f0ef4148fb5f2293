#!/usr/bin/env bash
# Line coverage of the RTL
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
OUT=${COVERAGE_BUILD:-$ROOT/build/coverage}
JOBS=${COVERAGE_JOBS:-3}
STAGES=${COVERAGE_STAGES:-"unit lib icarus tb report"}
failures=0

for tool in verilator verilator_coverage python3; do
    command -v "$tool" > /dev/null || { echo "FAIL coverage: $tool is not installed"; exit 1; }
done

# Clear the data of the stages that run again
for stage in ${STAGES/report/}; do
    rm -rf "${OUT:?}/data/$stage"
    mkdir -p "$OUT/data/$stage"
done

# Run the unit suites with the coverage wrapper
# The async_fifo and sensor_rx suites run only under Icarus, so they are left out.
SUITES=${COVERAGE_SUITES:-"bridge ground_plane host pyramid rectify sdram_ctrl stereo_match window_clf"}
if [[ " $STAGES " == *" unit "* ]]; then
    echo "== unit suites: $SUITES"
    started=$(date +%s)
    python3 tests/run_unit.py --jobs "$JOBS" --timeout 5400 --coverage "$OUT/data/unit" $SUITES | tee "$OUT/unit.log"
    [ "${PIPESTATUS[0]}" = 0 ] || failures=$((failures + 1))
    echo "unit suites took $(( $(date +%s) - started )) s"
fi

# Run the library cell tests, which make test-lib runs outside the unit suites
if [[ " $STAGES " == *" lib "* ]]; then
    echo "== library cells"
    started=$(date +%s)
    PATH="$ROOT/tests/coverage/bin:$PATH" COVERAGE_DIR="$OUT/data/lib" \
        python3 tests/unit/lib/run_lib_tests.py --jobs "$JOBS" | tee "$OUT/lib.log"
    [ "${PIPESTATUS[0]}" = 0 ] || failures=$((failures + 1))
    echo "library cells took $(( $(date +%s) - started )) s"
fi

# Build the benches that the suites run under Icarus with Verilator instead, one setting each
# They were written for Icarus, so a failure here is reported but their suites stay the reference.
icarus_bench() {
    local name=$1 top=$2 sources=$3
    shift 3
    local folder="$OUT/icarus/$name"
    rm -rf "$folder"
    mkdir -p "$folder"
    if ! PATH="$ROOT/tests/coverage/bin:$PATH" COVERAGE_DIR="$OUT/data/icarus" \
            verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            --timescale 1ns/1ps --top-module "$top" -Mdir "$folder" -o bench $sources > "$folder/build.log" 2>&1; then
        echo "  FAIL  $name: build, see $folder/build.log"
        failures=$((failures + 1))
        return
    fi
    if (cd "$folder" && COVERAGE_DIR="$OUT/data/icarus" timeout 1200 ./bench "$@" > run.log 2>&1) &&
            grep -q '^PASS' "$folder/run.log"; then
        echo "  pass  $name"
    else
        echo "  FAIL  $name: see $folder/run.log"
        failures=$((failures + 1))
    fi
}

if [[ " $STAGES " == *" icarus "* ]]; then
    echo "== Icarus benches under Verilator"
    started=$(date +%s)
    asic=$(grep -v '^#' rtl/lib/asic.f | tr '\n' ' ')
    link="rtl/common/domain_link.v rtl/common/link_side.v"
    host="$link rtl/host/reg_bus.v rtl/host/reg_target.v rtl/host/regs_usb.v rtl/host/regs_core.v rtl/core/scale_table.v rtl/host/regs_sdram.v rtl/host/regs_sensor.v rtl/host/host_port.v"
    sensor="rtl/common/async_fifo.v $link rtl/sensor/sensor_lane.v rtl/sensor/sensor_frame.v rtl/sensor/sensor_rx.v"
    icarus_bench frame_pair frame_pair_tb "$asic rtl/common/*.v rtl/bridge/frame_pair.v tests/unit/bridge/frame_pair_tb.v"
    icarus_bench core_input core_input_tb "$asic rtl/common/*.v rtl/bridge/core_input.v tests/unit/bridge/core_input_tb.v"
    icarus_bench async_fifo async_fifo_tb "$asic rtl/common/*.v tests/unit/async_fifo/async_fifo_tb.v" \
        +wr_half_ps=4000 +rd_half_ps=6734 +seed=1 +wr_rate=120 +rd_rate=20
    icarus_bench event_sync event_sync_tb "$asic rtl/common/*.v tests/unit/async_fifo/event_sync_tb.v" \
        +src_half_ps=4000 +dst_half_ps=10000 +seed=2
    icarus_bench gray_counter_sync gray_counter_sync_tb "$asic rtl/common/*.v tests/unit/async_fifo/gray_counter_sync_tb.v" \
        +src_half_ps=10000 +dst_half_ps=4000 +seed=3
    icarus_bench reg_bus reg_bus_tb "$asic $host tests/unit/host/reg_bus_tb.v" +seed=1
    icarus_bench settings_lock settings_lock_tb "$asic $host tests/unit/host/settings_lock_tb.v" +seed=1
    icarus_bench sensor_rx sensor_rx_tb "+define+LIB_PLL_LOCK_TIME_NS=2000 $asic $sensor tests/unit/sensor_rx/sensor_rx_tb.v"
    icarus_bench sensor_control sensor_control_tb "$asic rtl/sensor/sensor_control.v tests/unit/sensor_rx/sensor_control_tb.v"
    echo "Icarus benches took $(( $(date +%s) - started )) s"
fi

# Run the short-frame top-level cases
# COVERAGE_TB_LIB (asic, ecp5 or both) and COVERAGE_CASES narrow the stage for a shorter run.
if [[ " $STAGES " == *" tb "* ]]; then
    echo "== top-level cases"
    started=$(date +%s)
    python3 tests/run_tb.py --jobs "$JOBS" --lib "${COVERAGE_TB_LIB:-both}" --coverage "$OUT/data/tb" \
        ${COVERAGE_CASES:-} | tee "$OUT/tb.log"
    [ "${PIPESTATUS[0]}" = 0 ] || failures=$((failures + 1))
    echo "top-level cases took $(( $(date +%s) - started )) s"
fi

# Merge every run and report each RTL file
if [[ " $STAGES " == *" report "* ]]; then
    echo "== report"

    # Check the report on planted inputs first
    python3 tests/coverage/report_selftest.py || { echo "FAIL coverage: the report self-test failed"; exit 1; }

    mapfile -t runs < <(find "$OUT/data" -name '*.dat' | sort)
    [ ${#runs[@]} -gt 0 ] || { echo "FAIL coverage: no coverage data in $OUT/data"; exit 1; }
    echo "merging ${#runs[@]} runs"
    verilator_coverage --write "$OUT/merged.dat" "${runs[@]}" > "$OUT/merge.log" 2>&1 ||
        { cat "$OUT/merge.log"; echo "FAIL coverage: merge failed"; exit 1; }
    verilator_coverage --write-info "$OUT/merged.info" "$OUT/merged.dat" >> "$OUT/merge.log" 2>&1 ||
        { cat "$OUT/merge.log"; echo "FAIL coverage: no lcov file"; exit 1; }
    python3 tests/coverage/report.py "$OUT/merged.info" --root "$ROOT" \
        --exclusions tests/coverage/exclusions.txt --uncovered "$OUT/uncovered.txt" | tee "$OUT/report.txt"
    [ "${PIPESTATUS[0]}" = 0 ] || failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "FAIL coverage: $failures failures in the stages $STAGES"
    exit 1
fi
echo "PASS coverage: $STAGES"

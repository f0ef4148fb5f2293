#!/bin/bash
# Sensor receiver testbench with both library lists, then planted faults
set -u
cd "$(dirname "$0")/../../.."
out=build/sensor/unit
mkdir -p "$out/mutants"
failures=0
sources="rtl/common/async_fifo.v rtl/common/domain_link.v rtl/common/link_side.v"
bench=tests/unit/sensor_rx/sensor_rx_tb.v

compile() {
    local name=$1 rtl=$2
    shift 2
    iverilog -g2012 -DLIB_PLL_LOCK_TIME_NS=2000 -o "$out/$name.vvp" -s sensor_rx_tb "$@" \
        $sources "$rtl"/sensor_lane.v "$rtl"/sensor_frame.v "$rtl"/sensor_rx.v $bench
}

simulate() {
    local name=$1
    timeout 900 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
    grep -q '^PASS' "$out/$name.log"
}

echo "== lint"
for list in "-f rtl/lib/asic.f" "-f rtl/lib/ecp5.f -f rtl/lib/ecp5_sim.f"; do
    for top in sensor_rx sensor_control; do
        if verilator --lint-only -Wall --timing --timescale 1ns/1ps $list $sources rtl/sensor/*.v \
                --top-module $top > "$out/lint.log" 2>&1; then
            echo "  pass  $top with $list"
        else
            echo "  FAIL  $top with $list"
            cat "$out/lint.log"
            failures=$((failures + 1))
        fi
    done
done

echo "== testbench"
for lib in asic ecp5; do
    if [ $lib = asic ]; then
        compile $lib rtl/sensor -f rtl/lib/asic.f || exit 1
    else
        compile $lib rtl/sensor -f rtl/lib/ecp5.f -f rtl/lib/ecp5_sim.f || exit 1
    fi
    if simulate $lib; then
        echo "  pass  $lib library: $(grep 'frames sent' "$out/$lib.log" | cut -d: -f2)"
    else
        echo "  FAIL  $lib library, see $out/$lib.log"
        grep -m5 '^FAIL' "$out/$lib.log"
        failures=$((failures + 1))
    fi
done

echo "== sensor_control"
for list in rtl/lib/asic.f rtl/lib/ecp5.f; do
    extra=""
    [ $list = rtl/lib/ecp5.f ] && extra="-f rtl/lib/ecp5_sim.f"
    iverilog -g2012 -o "$out/control.vvp" -s sensor_control_tb -f $list $extra \
        rtl/sensor/sensor_control.v tests/unit/sensor_rx/sensor_control_tb.v || exit 1
    if timeout 60 vvp -n "$out/control.vvp" > "$out/control.log" 2>&1 && grep -q '^PASS' "$out/control.log"; then
        echo "  pass  sensor_control with $list"
    else
        echo "  FAIL  sensor_control with $list, see $out/control.log"
        failures=$((failures + 1))
    fi
done

# Planted faults, each of which must fail the bench
mutate() {
    local name=$1 file=$2 from=$3 to=$4
    rm -rf "$out/mutants/$name"
    cp -r rtl/sensor "$out/mutants/$name"
    python3 - "$out/mutants/$name/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if old not in text:
    sys.exit("mutation site not found in " + path)
open(path, "w").write(text.replace(old, new, 1))
PY
}

names=()
mutate moved_boundary_locked sensor_lane.v "                    locked    <= !candidate;
                    code_next <= !candidate;" "                    locked    <= 1'b1;
                    code_next <= 1'b1;" && names+=(moved_boundary_locked)
mutate second_sync_lock sensor_lane.v "                    locked    <= !candidate;" "                    locked    <= 1'b0;" && names+=(second_sync_lock)
mutate no_restart_entry sensor_rx.v "            restart_pending <= 1'b1;" "            restart_pending <= 1'b0;" && names+=(no_restart_entry)
mutate words_held_long sensor_rx.v "            held <= lane_word_valid;" "            held <= held | lane_word_valid;" && names+=(words_held_long)
mutate divider_reset sensor_rx.v "    always @(posedge activity_clk)
        if (activity_count != 4'd15)" "    always @(posedge activity_clk or negedge rst_cap_n)
        if (!rst_cap_n)
            activity_count <= 4'd0;
        else if (activity_count != 4'd15)" && names+=(divider_reset)
mutate divider_after_pll sensor_rx.v "    always @(posedge activity_clk)" "    always @(posedge clk_cap)" && names+=(divider_after_pll)
mutate no_error_entry sensor_frame.v "                            error_pending <= 1'b1;
                            error_code    <= (kind == KIND_LOST)" "                            error_pending <= 1'b0;
                            error_code    <= (kind == KIND_LOST)" && names+=(no_error_entry)
mutate pair_order sensor_rx.v "{KIND_PAIR, pixels[47:24]}" "{KIND_PAIR, pixels[23:12], pixels[35:24]}" && names+=(pair_order)
mutate overflow_code sensor_frame.v "ERROR_OVERFLOW  = 2'd2" "ERROR_OVERFLOW  = 2'd3" && names+=(overflow_code)
mutate closed_port_error sensor_frame.v "    wire port_full    = push_level != 12'd0;" "    wire port_full    = 1'b1;" && names+=(closed_port_error)
mutate partial_code_passed sensor_rx.v "unmarked
                    code_error <= 1'b1;" "unmarked
                    code_error <= 1'b0;" && names+=(partial_code_passed)
mutate width_unchecked sensor_frame.v "                                if (line_short)
                                    frame_bad <= 1'b1;" "" && names+=(width_unchecked)
mutate sync_unchecked sensor_rx.v "                sync_error <= sync_broken;" "                sync_error <= 1'b0;" && names+=(sync_unchecked)

echo "== planted faults, three at a time"
mutate fsync_unstretched sensor_control.v "fsync <= fsync_request || remaining" "fsync <= fsync_request || 1'b0 && remaining"
iverilog -g2012 -o "$out/mut_fsync.vvp" -s sensor_control_tb -f rtl/lib/asic.f \
    "$out/mutants/fsync_unstretched/sensor_control.v" tests/unit/sensor_rx/sensor_control_tb.v || exit 1
if timeout 60 vvp -n "$out/mut_fsync.vvp" > "$out/mut_fsync.log" 2>&1 && grep -q '^PASS' "$out/mut_fsync.log"; then
    echo "  MISSED  fsync_unstretched"
    failures=$((failures + 1))
else
    echo "  caught  fsync_unstretched: $(grep -m1 '^FAIL' "$out/mut_fsync.log")"
fi
caught=0
for name in "${names[@]}"; do
    compile "mut_$name" "$out/mutants/$name" -f rtl/lib/asic.f || { failures=$((failures + 1)); continue; }
done
run_mutant() {
    if simulate "mut_$1"; then
        echo "  MISSED  $1"
    else
        echo "  caught  $1: $(grep -m1 '^FAIL' "$out/mut_$1.log")"
    fi
}
export -f simulate run_mutant
export out
printf '%s\n' "${names[@]}" | xargs -P 3 -I{} bash -c 'run_mutant {}' > "$out/mutants.txt"
cat "$out/mutants.txt"
caught=$(grep -c '^  caught' "$out/mutants.txt")
echo "== $caught of ${#names[@]} planted faults caught"
[ "$caught" -eq ${#names[@]} ] && [ ${#names[@]} -eq 13 ] || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
    echo "FAIL sensor_rx unit: $failures failures"
    exit 1
fi
echo "PASS sensor_rx unit"

#!/bin/bash
# Bridge unit tests: frame pairing and the core timeline on their own, then
# the SDRAM-domain subsystem with two sensors, the SDRAM model and the core
# timeline in each case, then planted faults that must be caught.

set -u
cd "$(dirname "$0")/../../.."
out=build/bridge/unit
mkdir -p "$out/mutants"
failures=0

icarus() {
    local top=$1 unit=$2
    shift 2
    iverilog -g2012 -o "$out/$top.vvp" -s "$top" -f rtl/lib/asic.f rtl/common/*.v "$@" \
        tests/unit/bridge/"$top".v > "$out/$top.build.log" 2>&1 || return 1
    timeout 300 vvp -n "$out/$top.vvp" > "$out/$top.log" 2>&1
    grep -q '^PASS' "$out/$top.log"
}

echo "== units"
for top in frame_pair_tb core_input_tb; do
    unit=${top%_tb}
    if icarus "$top" "$unit" rtl/bridge/"$unit".v; then
        echo "  pass  $top"
    else
        echo "  FAIL  $top (see $out/$top.log)"
        failures=$((failures + 1))
    fi
done

echo "== equivalence"
if sh tests/unit/bridge/equiv.sh > "$out/equiv.log" 2>&1; then
    echo "  pass  frame_pair equals its plain form"
else
    echo "  FAIL  frame_pair equivalence (see $out/equiv.log)"
    failures=$((failures + 1))
fi

build() {
    local name=$1 dir=$2
    rm -rf "${out:?}/$name"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module bridge_tb \
        -f rtl/lib/asic.f rtl/common/*.v rtl/sdram/sdram_ctrl.v "$dir"/*.v \
        tests/unit/sdram_ctrl/sdram_model.sv tests/unit/bridge/test_sensor.sv tests/unit/bridge/bridge_tb.sv \
        -Mdir "$out/$name" -o tb > "$out/$name.build.log" 2>&1
}

cases="normal skew loss core_reset sdram_reset slow_core coincide coincide_empty"

echo "== subsystem"
build bridge rtl/bridge || { echo "FAIL build, see $out/bridge.build.log"; exit 1; }
for c in $cases; do
    if timeout 600 "$out/bridge/tb" +case=$c > "$out/bridge_$c.log" 2>&1 && grep -q '^PASS' "$out/bridge_$c.log"; then
        result=pass
    else
        result=FAIL
        failures=$((failures + 1))
    fi
    echo "  $result  $c: $(grep -h ' pairs (' "$out/bridge_$c.log" | cut -d: -f2)"
done

echo "== planted faults (each must fail)"
mutate() {
    local name=$1 file=$2 from=$3 to=$4 run_cases=$5
    rm -rf "$out/mutants/$name"
    cp -r rtl/bridge "$out/mutants/$name"
    python3 - "$out/mutants/$name/$file" "$from" "$to" <<'PY' || { echo "  site missing: $name"; failures=$((failures + 1)); return; }
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if old not in text:
    sys.exit(1)
open(path, "w").write(text.replace(old, new, 1))
PY
    build "mut_$name" "$out/mutants/$name" || { echo "  build failed: $name"; failures=$((failures + 1)); return; }
    for c in $run_cases; do
        if ! (timeout 600 "$out/mut_$name/tb" +case=$c > "$out/mut_${name}_$c.log" 2>&1 &&
              grep -q '^PASS' "$out/mut_${name}_$c.log"); then
            echo "  caught  $name in $c: $(grep -m1 -E 'ERROR|FAIL' "$out/mut_${name}_$c.log")"
            return
        fi
    done
    echo "  MISSED  $name"
    failures=$((failures + 1))
}

mutate failed_pair_keeps_buffer speed_bridge.v "                if (write_role[b] && drop_taken)
                    buffer_next[b][S_FREE] = 1'b1;" "                if (write_role[b] && drop_taken)
                    buffer_next[b][S_FILL] = 1'b1;" "skew"
mutate replay_one_view speed_bridge.v "lines_written[0] > replay_line && lines_written[1] > replay_line;" "lines_written[0] > replay_line;" "skew normal"
mutate no_reclaim speed_bridge.v "    wire core_lost     = !core_up &&" "    wire core_lost     = 1'b0 && !core_up &&" "core_reset"
mutate entry_before_pulse speed_bridge.v "                if (sof_delayed[v])" "                if ((v == 0 ? sof_left : sof_right))" "normal"
mutate writing_pair_first speed_bridge.v "    wire present_pending     = present_go && !pending_none;
    wire writing_presentable = present_go && pending_none && pair_paired && write_fill;" "    wire present_pending     = present_go && !pending_none && !(pair_paired && write_fill);
    wire writing_presentable = present_go && pair_paired && write_fill;" "slow_core"
mutate fill_flag_kept speed_bridge.v "            if ((drop_pair && !pair_open) || pair_complete || writing_presentable)
                write_fill <= 1'b0;" "            if ((drop_pair && !pair_open) || pair_complete)
                write_fill <= 1'b0;" "slow_core normal"
mutate replay_flag_missed speed_bridge.v "        else if (present_writing)
            replay_fill_read <= 1'b1;" "        else if (1'b0)
            replay_fill_read <= 1'b1;" "normal slow_core"
mutate idle_while_held speed_bridge.v "            bridge_idle <= pair_phase == P_NONE && pending == SLOT_NONE && replay_slot == SLOT_NONE &&
                           !held_valid;" "            bridge_idle <= pair_phase == P_NONE && pending == SLOT_NONE && replay_slot == SLOT_NONE;" "normal"
mutate busy_drop_at_presentation speed_bridge.v "                    if (pending != SLOT_NONE && !present_go)" "                    if (pending != SLOT_NONE)" "coincide"
mutate empty_pair_cleared speed_bridge.v "                pending <= SLOT_EMPTY;" "                pending <= present_pending ? SLOT_NONE : SLOT_EMPTY;" "coincide_empty"
mutate role_cleared_at_presentation speed_bridge.v "            if (empty_tick)
                pending_role <= 3'b000;
            else if (complete_taken)
                pending_role <= write_role;
            else if (present_pending)
                pending_role <= 3'b000;" "            if (present_pending || empty_tick)
                pending_role <= 3'b000;
            else if (complete_taken)
                pending_role <= write_role;" "coincide"
mutate active_from_divider speed_bridge.v "    assign clock_active = clock_seen;" "    assign clock_active = activity_s;" "loss"
mutate active_kept_on_loss speed_bridge.v "                else if (quiet_full[v])
                    clock_seen[v] <= 1'b0;" "                else if (1'b0)
                    clock_seen[v] <= 1'b0;" "loss"

if [ $failures -ne 0 ]; then
    echo "FAIL bridge: $failures failures"
    exit 1
fi
echo "PASS bridge"

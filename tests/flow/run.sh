#!/bin/sh
# Flow check self-tests
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
CASES=$ROOT/tests/cases/flow
OUT=${OUT:-$ROOT/build/flow_test}
mkdir -p "$OUT"
failed=0

# Expect a pass: 0.329 + 0.100 + 0.141 + 0.098 ns against a 0.232 ns hold
echo "flow tests: hold_check on a two-flop path"
if python3 "$ROOT/flow/hold_check.py" "$CASES/hold_pair.sdf" > "$OUT/hold_pass.txt" 2>&1 &&
   grep -q "clk_core .* 0.436 " "$OUT/hold_pass.txt"; then
    echo "PASS hold_check passes a 0.436 ns slack"
else
    echo "FAIL hold_check on a good path"; cat "$OUT/hold_pass.txt"; failed=1
fi

# Expect a failure once an assumed skew exceeds the slack
if python3 "$ROOT/flow/hold_check.py" "$CASES/hold_pair.sdf" --skew 0.5 > "$OUT/hold_skew.txt" 2>&1; then
    echo "FAIL hold_check passed with 0.5 ns of skew"; failed=1
else
    echo "PASS hold_check fails with 0.5 ns of skew"
fi

# Expect a failure through a broadcast buffer: 0.329 + 0.040 + 0.141 + 0.030 ns against 0.640 ns
if python3 "$ROOT/flow/hold_check.py" "$CASES/hold_broadcast.sdf" > "$OUT/hold_broadcast.txt" 2>&1; then
    echo "FAIL hold_check passed a short path through a broadcast buffer"; cat "$OUT/hold_broadcast.txt"; failed=1
elif grep -q "clk_core .* -0.100 " "$OUT/hold_broadcast.txt"; then
    echo "PASS hold_check follows a broadcast buffer and fails a -0.100 ns slack"
else
    echo "FAIL hold_check on a broadcast buffer for another reason"; cat "$OUT/hold_broadcast.txt"; failed=1
fi

# Expect a failure on a line it cannot read
sed 's/(IOPATH A F/(IOPATHX A F/' "$CASES/hold_pair.sdf" > "$OUT/hold_bad.sdf"
if python3 "$ROOT/flow/hold_check.py" "$OUT/hold_bad.sdf" > "$OUT/hold_bad.txt" 2>&1; then
    echo "FAIL hold_check read a broken SDF"; failed=1
else
    echo "PASS hold_check stops on an unreadable line"
fi

# Longest path: 0.395 + 0.140 + 0.170 + 0.118 = 0.823 ns to a flop with no setup time
echo "flow tests: setup_paths on a two-flop path"
if python3 "$ROOT/flow/setup_paths.py" "$CASES/hold_pair.sdf" --clock clk_core --period 1.0 > "$OUT/setup_pass.txt" 2>&1 &&
   grep -q "worst slack 0.177 ns, 0 below 0" "$OUT/setup_pass.txt"; then
    echo "PASS setup_paths gives 0.177 ns at a 1.0 ns period"
else
    echo "FAIL setup_paths figure"; cat "$OUT/setup_pass.txt"; failed=1
fi
if python3 "$ROOT/flow/setup_paths.py" "$CASES/hold_pair.sdf" --clock clk_core --period 0.8 > "$OUT/setup_short.txt" 2>&1 &&
   grep -q "worst slack -0.023 ns, 1 below 0" "$OUT/setup_short.txt"; then
    echo "PASS setup_paths gives -0.023 ns at a 0.8 ns period"
else
    echo "FAIL setup_paths figure at 0.8 ns"; cat "$OUT/setup_short.txt"; failed=1
fi
if python3 "$ROOT/flow/setup_paths.py" "$CASES/hold_pair.sdf" --clock clk_other --period 1.0 > "$OUT/setup_clock.txt" 2>&1; then
    echo "FAIL setup_paths accepted a clock the SDF does not have"; failed=1
else
    echo "PASS setup_paths stops on an unknown clock"
fi
if python3 "$ROOT/flow/setup_paths.py" "$OUT/hold_bad.sdf" --clock clk_core --period 1.0 > "$OUT/setup_bad.txt" 2>&1; then
    echo "FAIL setup_paths read a broken SDF"; failed=1
else
    echo "PASS setup_paths stops on an unreadable line"
fi

# Expect the pad figures of a two-pin case
echo "flow tests: io_timing on a pad-to-flop and a flop-to-pad path"
if python3 "$ROOT/flow/io_timing.py" "$CASES/io_pad.sdf" > "$OUT/io_pad.txt" 2>&1 &&
   grep -q "usb_rd_n .* out .* clk_usb .* 1.352   1.585" "$OUT/io_pad.txt" &&
   grep -q "usb_rxf_n .* in .* clk_usb .* 1.037   1.172" "$OUT/io_pad.txt"; then
    echo "PASS io_timing reports both pads"
else
    echo "FAIL io_timing figures"; cat "$OUT/io_pad.txt"; failed=1
fi

# Expect a failure when no pad matches
if python3 "$ROOT/flow/io_timing.py" "$CASES/hold_pair.sdf" > "$OUT/io_none.txt" 2>&1; then
    echo "FAIL io_timing passed without a pad"; failed=1
else
    echo "PASS io_timing fails without a pad"
fi

# Crossing check on a small report: one Gray pointer into its synchronizer
# 2.0 ns against a bound of 10.0 - 1.0 ns, and one register bus net held
echo "flow tests: crossing_check on a two-clock report"
cat > "$OUT/crossing_good.json" <<'JSON'
{"fmax": {"clk_a": {"achieved": 150.0, "constraint": 100.0},
          "clk_b": {"achieved": 90.0, "constraint": 50.0}},
 "detailed_net_timings": [
  {"net": "u_detector.fifo.wr_ptr_gray_sync0", "driver": "u_detector.fifo.wr_ptr_gray_sync0_DFF", "event": "posedge clk_a",
   "endpoints": [{"cell": "u_detector.fifo.wr_ptr_gray_sync.stage1", "event": "posedge clk_b", "delay": [1.5, 2.0]}]},
  {"net": "u_detector.u_reg_bus.held_address[3]", "driver": "u_detector.u_reg_bus.held_address_TRELLIS_FF_Q_3", "event": "posedge clk_b",
   "endpoints": [{"cell": "u_detector.u_reg_bus.core_target.address_TRELLIS_FF_Q_3", "event": "posedge clk_a", "delay": [3.0, 12.0]}]},
  {"net": "u_detector.local", "driver": "u_detector.local_DFF", "event": "posedge clk_a",
   "endpoints": [{"cell": "u_detector.other", "event": "posedge clk_a", "delay": [0.5, 9.5]}]}
 ]}
JSON
if python3 "$ROOT/flow/crossing_check.py" "$OUT/crossing_good.json" > "$OUT/crossing_good.txt" 2>&1 &&
   grep -q "clk_a  *clk_b  *1 synchronized (worst  2.000 ns, bound  9.000 ns)" "$OUT/crossing_good.txt" &&
   grep -q "clk_b  *clk_a  *0 synchronized .*  1 held" "$OUT/crossing_good.txt"; then
    echo "PASS crossing_check passes a synchronized and a held crossing"
else
    echo "FAIL crossing_check on a good report"; cat "$OUT/crossing_good.txt"; failed=1
fi

# Expect every kind of endpoint of the design to pass under its synthesized name
cat > "$OUT/crossing_names.json" <<'JSON'
{"fmax": {"clk_a": {"achieved": 150.0, "constraint": 100.0},
          "clk_b": {"achieved": 90.0, "constraint": 50.0}},
 "detailed_net_timings": [
  {"net": "u_detector.u_bridge.bridge.done_sync.toggle_sync0", "driver": "u_detector.u_bridge.bridge.done_sync.toggle_sync0_TRELLIS_FF_Q",
   "event": "posedge clk_a",
   "endpoints": [{"cell": "u_detector.u_bridge.bridge.done_sync.toggle_sync.stage1_TRELLIS_FF_Q", "event": "posedge clk_b", "delay": [1.0, 1.2]}]},
  {"net": "u_detector.sdram_target.in_reset", "driver": "u_detector.sdram_target.in_reset_LUT4_Z", "event": "posedge clk_a",
   "endpoints": [{"cell": "u_detector.u_rst_sen_l.stage1_TRELLIS_FF_Q", "event": "posedge clk_b", "delay": [5.0, 5.8]},
                 {"cell": "u_detector.u_rst_sen_l.stage2_TRELLIS_FF_Q", "event": "posedge clk_b", "delay": [5.0, 5.9]}]},
  {"net": "u_detector.u_reg_bus.sdram_target.answer_refused", "driver": "u_detector.u_reg_bus.sdram_target.answer_refused_TRELLIS_FF_Q",
   "event": "posedge clk_a",
   "endpoints": [{"cell": "u_detector.u_reg_bus.settings_refused_TRELLIS_FF_Q_7", "event": "posedge clk_b", "delay": [2.0, 8.3]},
                 {"cell": "u_detector.u_reg_bus.rsp_status[1]", "event": "posedge clk_b", "delay": [2.0, 8.1]}]},
  {"net": "u_detector.geometry_l_word[12]", "driver": "u_detector.u_regs_sdram.geometry_left_word_TRELLIS_FF_Q_12", "event": "posedge clk_a",
   "endpoints": [{"cell": "u_detector.u_regs_sensor_left.geometry_TRELLIS_FF_Q_12", "event": "posedge clk_b", "delay": [1.0, 1.4]}]},
  {"net": "u_detector.u_reg_bus.held_write", "driver": "u_detector.u_reg_bus.held_write_TRELLIS_FF_Q", "event": "posedge clk_b",
   "endpoints": [{"cell": "u_detector.u_reg_bus.sdram_target.write_TRELLIS_FF_Q", "event": "posedge clk_a", "delay": [1.0, 1.4]}]}
 ]}
JSON
if python3 "$ROOT/flow/crossing_check.py" "$OUT/crossing_names.json" > "$OUT/crossing_names.txt" 2>&1 &&
   grep -q "clk_a  *clk_b  *3 synchronized .*  3 held,   0 settings,   0 other  ok" "$OUT/crossing_names.txt" &&
   grep -q "clk_b  *clk_a  *0 synchronized .*  1 held,   0 settings,   0 other  ok" "$OUT/crossing_names.txt"; then
    echo "PASS crossing_check passes first stages, reset synchronizers and held registers by their cell names"
else
    echo "FAIL crossing_check on the cell names of the design"; cat "$OUT/crossing_names.txt"; failed=1
fi

# Expect a failure for a crossing into a plain flop whose name lies inside a
# register file, a register bus target or a synchronizer instance, or whose
# name synthesis took from a synchronizer stage
crossing_into() {
    cat > "$OUT/crossing_$1.json" <<JSON
{"fmax": {"clk_core": {"achieved": 60.0, "constraint": 50.0},
          "clk_sdram": {"achieved": 130.0, "constraint": 125.0}},
 "detailed_net_timings": [
  {"net": "u_detector.u_bridge.bridge.done_sync.toggle_sync0", "driver": "u_detector.u_bridge.bridge.done_sync.toggle_sync0_TRELLIS_FF_Q",
   "event": "posedge clk_core",
   "endpoints": [{"cell": "u_detector.u_bridge.bridge.done_sync.toggle_sync.stage1_TRELLIS_FF_Q", "event": "posedge clk_sdram", "delay": [0.9, 1.1]}]},
  {"net": "u_detector.core_busy", "driver": "u_detector.core_busy_TRELLIS_FF_Q", "event": "posedge clk_core",
   "endpoints": [{"cell": "$2", "event": "posedge clk_sdram", "delay": [$3, $3]}]}
 ]}
JSON
    if python3 "$ROOT/flow/crossing_check.py" "$OUT/crossing_$1.json" > "$OUT/crossing_$1.txt" 2>&1; then
        echo "FAIL crossing_check passed a crossing into $2"; cat "$OUT/crossing_$1.txt"; failed=1
    elif grep -qF "ends at $2, which is not a synchronizer" "$OUT/crossing_$1.txt"; then
        echo "PASS crossing_check fails a crossing into $2"
    else
        echo "FAIL crossing_check failed the crossing into $2 for another reason"; cat "$OUT/crossing_$1.txt"; failed=1
    fi
}
crossing_into register_file "u_detector.u_regs_sdram.drop_core_busy_q[3]" 7.5
crossing_into event_instance "u_detector.u_bridge.bridge.done_sync.state[0]" 2.0
crossing_into target_state "u_detector.u_reg_bus.core_target.state_TRELLIS_FF_Q" 2.0
crossing_into stage_name "u_detector.u_reg_bus.sdram_target.locked_sync.stage2_LUT4_A_B_TRELLIS_FF_Q" 2.0

# Expect a failure for a synchronizer input over its bound, a crossing into a
# flop that is no synchronizer, a clock without a constraint and a report
# without its net timings
sed 's/"delay": \[1.5, 2.0\]/"delay": [1.5, 9.5]/' "$OUT/crossing_good.json" > "$OUT/crossing_slow.json"
sed 's/wr_ptr_gray_sync.stage1/wr_ptr_plain/' "$OUT/crossing_good.json" > "$OUT/crossing_plain.json"
sed 's/"clk_b": {"achieved": 90.0, "constraint": 50.0}/"clk_c": {"achieved": 90.0, "constraint": 50.0}/' \
    "$OUT/crossing_good.json" > "$OUT/crossing_unconstrained.json"
sed 's/detailed_net_timings/net_timings/' "$OUT/crossing_good.json" > "$OUT/crossing_nosection.json"
for bad in slow:"over its bound" plain:"not a synchronizer" unconstrained:"without a constraint" \
           nosection:"no detailed_net_timings"; do
    name=${bad%%:*}
    message=${bad#*:}
    if python3 "$ROOT/flow/crossing_check.py" "$OUT/crossing_$name.json" > "$OUT/crossing_$name.txt" 2>&1; then
        echo "FAIL crossing_check passed the $name report"; failed=1
    elif grep -q "$message" "$OUT/crossing_$name.txt"; then
        echo "PASS crossing_check fails the $name report ($message)"
    else
        echo "FAIL crossing_check failed the $name report without \"$message\""; cat "$OUT/crossing_$name.txt"; failed=1
    fi
done

# Register map against its generator
echo "flow tests: the register map against tools/regmap.py"
if python3 "$ROOT/tools/regmap.py" --check > "$OUT/regmap.txt" 2>&1; then
    echo "PASS rtl/host/regmap.csv matches the generator"
else
    echo "FAIL rtl/host/regmap.csv differs from the generator"; cat "$OUT/regmap.txt"; failed=1
fi

# Expect a failure for a map with the table of 64 levels
stale=build/flow_test/regmap_stale.csv
mkdir -p "$ROOT/build/flow_test"
sed 's/SCALE_OF_D\[[0-9]*\]/SCALE_OF_D[64]/' "$ROOT/rtl/host/regmap.csv" > "$ROOT/$stale"
if python3 "$ROOT/tools/regmap.py" --check --output "$stale" > "$OUT/regmap_stale.txt" 2>&1; then
    echo "FAIL regmap check passed a map with 64 scale entries"; failed=1
elif grep -q "differs from the generator" "$OUT/regmap_stale.txt"; then
    echo "PASS regmap check fails a map with 64 scale entries"
else
    echo "FAIL regmap check failed the stale map for another reason"; cat "$OUT/regmap_stale.txt"; failed=1
fi

# Build settings of a netlist against the release header
echo "flow tests: netlist_settings on a detector_top of 64 and of the release levels"
nd=$(sed -n 's/^`define DETECTOR_ND  *\([0-9][0-9]*\).*/\1/p' "$ROOT/rtl/top/release.vh")
major=$(sed -n 's/^`define DETECTOR_RELEASE_MAJOR  *\([0-9][0-9]*\).*/\1/p' "$ROOT/rtl/top/release.vh")
minor=$(sed -n 's/^`define DETECTOR_RELEASE_MINOR  *\([0-9][0-9]*\).*/\1/p' "$ROOT/rtl/top/release.vh")
settings_netlist() {
    python3 -c 'import json, sys
bits = lambda value, width: format(int(value), "0%db" % width)
nd, major, minor = sys.argv[1:4]
print(json.dumps({"modules": {"$paramod$0\\detector_top": {"parameter_default_values":
    {"ND": bits(nd, 32), "RELEASE_MAJOR": bits(major, 32), "RELEASE_MINOR": bits(minor, 32), "WEIGHT_BITS": bits(12, 32)}}}}))' "$@"
}
settings_netlist "$nd" "$major" "$minor" > "$OUT/settings_release.json"
settings_netlist 64 1 0 > "$OUT/settings_64.json"
if python3 "$ROOT/flow/netlist_settings.py" "$OUT/settings_release.json" --release "$ROOT/rtl/top/release.vh" \
       > "$OUT/settings_release.txt" 2>&1 && grep -q "ND $nd, release $major.$minor" "$OUT/settings_release.txt"; then
    echo "PASS netlist_settings accepts a netlist of $nd levels, release $major.$minor"
else
    echo "FAIL netlist_settings on a netlist of the release settings"; cat "$OUT/settings_release.txt"; failed=1
fi
if [ "$nd" != 64 ] && python3 "$ROOT/flow/netlist_settings.py" "$OUT/settings_64.json" \
       --release "$ROOT/rtl/top/release.vh" > "$OUT/settings_64.txt" 2>&1; then
    echo "FAIL netlist_settings passed a netlist of 64 levels"; failed=1
elif grep -q "ND 64 against $nd" "$OUT/settings_64.txt"; then
    echo "PASS netlist_settings fails a netlist of 64 levels"
else
    echo "FAIL netlist_settings failed the 64-level netlist for another reason"; cat "$OUT/settings_64.txt"; failed=1
fi

# Release record over four seeds: 2 and 4 pass, 3 misses clk_sdram, 5 is stopped
echo "flow tests: full_summary on four seeds"
seed_folder() {
    folder=$OUT/summary/$1/seed$2
    mkdir -p "$folder"
    echo "exit $3 after 2400 s, limit 7200 s" > "$folder/pnr.status"
    [ "$3" = 124 ] && return
    cat > "$folder/report.json" <<JSON
{"fmax": {"\$glbnet\$u_detector.clk_core": {"achieved": 64.6, "constraint": 50.0},
          "\$glbnet\$u_detector.clk_sdram": {"achieved": $4, "constraint": 125.0}},
 "critical_paths": [], "utilization": {}}
JSON
    echo "Info: Router1 time 1708.00s" > "$folder/pnr.log"
    cat > "$folder/hold.txt" <<TEXT
hold_check: reading build/flow/seed$2/routed.sdf
hold_check: 120 cells, 300 cell arcs, 400 wires, 90 timing checks
hold_check: assumed skew 0.000 ns; 4 checks on unclocked pins skipped (constant or unused clock inputs)
clock                    endpoints worst slack ns under 0.1 ns
clk_core                        74          0.317            0
       0.317 ns  DP16KD u_detector.u_core.ram/ADA5
clk_sdram                       92          0.359            0
hold_check: every same-clock path meets its hold need
TEXT
    cat > "$folder/crossing_check.txt" <<TEXT
crossing_check: 1 clock pairs
  clk_usb                      clk_sen_r                       4 synchronized (worst  5.519 ns, bound 12.467 ns),    0 held,   0 settings,   0 other  ok
crossing_check: every crossing ends in a synchronizer and meets its bound
TEXT
}
summary_case() {
    rm -rf "$OUT/summary/$1"
    seed_folder "$1" 2 "${2:-0}" "${3:-130.2}"
    seed_folder "$1" 3 1 121.9
    seed_folder "$1" 4 0 126.1
    seed_folder "$1" 5 124
}
summary_run() {
    python3 "$ROOT/flow/full_summary.py" --flow "$OUT/summary/$1" --seeds "2 3 4 5" --committed 2 \
        > "$OUT/summary_$1.txt" 2>&1
}
summary_case good
if summary_run good && grep -q "| 3 | misses clk_sdram | pass, worst 0.317 ns |" "$OUT/summary_good.txt" &&
   grep -q "| 5 | unrouted, stopped after 7200 s |" "$OUT/summary_good.txt" &&
   grep -q "| 2 (committed) | pass, routed | .* | 64.6 | 130.2 |" "$OUT/summary_good.txt" &&
   grep -q "Seeds: pass, the committed seed 2 and seed 4 meet" "$OUT/summary_good.txt"; then
    echo "PASS full_summary passes seeds 2 and 4, with 3 missing and 5 unrouted"
else
    echo "FAIL full_summary on four good reports"; cat "$OUT/summary_good.txt"; failed=1
fi

# Expect a failure on a missing report, an unread line and a seed that misses
summary_case noreport
rm "$OUT/summary/noreport/seed4/report.json"
summary_case nostatus
rm "$OUT/summary/nostatus/seed3/pnr.status"
summary_case badline
sed -i 's/^clk_sdram .*/clk_sdram  92  fast  0/' "$OUT/summary/badline/seed4/hold.txt"
summary_case committed 1 121.3
summary_case alone
sed -i 's/126.1/118.0/' "$OUT/summary/alone/seed4/report.json"
summary_case holdfail
sed -i 's/every same-clock path meets its hold need/FAIL, a same-clock path is shorter than its hold need/' \
    "$OUT/summary/holdfail/seed4/hold.txt"
for bad in noreport:"seed 4: cannot read" nostatus:"seed 3: no place-and-route status" \
           badline:"line 7 not understood" committed:"committed seed 2 does not pass (misses clk_sdram)" \
           alone:"no seed besides 2 passes" holdfail:"no seed besides 2 passes"; do
    name=${bad%%:*}
    message=${bad#*:}
    if summary_run "$name"; then
        echo "FAIL full_summary passed the $name case"; failed=1
    elif grep -qF "$message" "$OUT/summary_$name.txt"; then
        echo "PASS full_summary fails the $name case ($message)"
    else
        echo "FAIL full_summary failed the $name case without \"$message\""; cat "$OUT/summary_$name.txt"; failed=1
    fi
done

# Expect a failure on a failed or missing stage
mkdir -p "$OUT/summary/stages"
echo "stage synth: pass in 480 s" > "$OUT/summary/stages/synth.result"
echo "stage netlist: FAIL (exit 2) in 4100 s" > "$OUT/summary/stages/netlist.result"
for bad in "netlist:Stages: FAIL, netlist." "netlist coverage:stage coverage has no result"; do
    stages=${bad%%:*}
    message=${bad#*:}
    if python3 "$ROOT/flow/full_summary.py" --flow "$OUT/summary/good" --seeds "2 3 4 5" --committed 2 \
           --stages "$OUT/summary/stages" --expect "synth $stages" > "$OUT/summary_stages.txt" 2>&1; then
        echo "FAIL full_summary passed with stages $stages"; failed=1
    elif grep -qF "$message" "$OUT/summary_stages.txt"; then
        echo "PASS full_summary fails with stages $stages ($message)"
    else
        echo "FAIL full_summary failed with stages $stages without \"$message\""; cat "$OUT/summary_stages.txt"; failed=1
    fi
done
if python3 "$ROOT/flow/full_summary.py" --flow "$OUT/summary/good" --seeds "2 3 4 5" --committed 2 \
       --stages "$OUT/summary/stages" --expect "synth" --total 17000 > "$OUT/summary_stages.txt" 2>&1 &&
   grep -q "| synth | pass | 8 min 00 s |" "$OUT/summary_stages.txt" &&
   grep -q "Every stage ended 4 h 43 min after the start." "$OUT/summary_stages.txt"; then
    echo "PASS full_summary records stage results and times"
else
    echo "FAIL full_summary stage table"; cat "$OUT/summary_stages.txt"; failed=1
fi

# Whole make full with every stage replaced by a stand-in, on the seed folders above
echo "flow tests: make full with stand-ins"
full_run() {
    rm -rf "$OUT/full_$1"
    STANDIN_FAIL=$2 make -C "$ROOT" --no-print-directory full FULL_DIR="$OUT/full_$1" FLOW_DIR="$OUT/summary/good" \
        STAGE_MAKE="sh tests/flow/standin.sh" > "$OUT/full_$1.txt" 2>&1
}
if full_run good "" && grep -q "Stages: every stage passed." "$OUT/full_good/summary.md" &&
   [ "$(cat "$OUT"/full_good/*.result | grep -c ": pass in")" = 12 ]; then
    echo "PASS make full passes with 12 stages passing"
else
    echo "FAIL make full with stand-ins"; cat "$OUT/full_good.txt"; failed=1
fi

# Expect the other stages to finish and make full to fail at the end
if full_run netlist netlist; then
    echo "FAIL make full passed with the netlist stage failing"; failed=1
elif grep -q "| netlist | FAIL (exit 2) |" "$OUT/full_netlist/summary.md" &&
     grep -q ": pass in" "$OUT/full_netlist/coverage.result" "$OUT/full_netlist/tb-full.result"; then
    echo "PASS make full fails at the end on a failed netlist stage, after the others ran"
else
    echo "FAIL make full with a failing netlist stage"; cat "$OUT/full_netlist.txt"; failed=1
fi
if full_run seed seed-check; then
    echo "FAIL make full passed with every seed stage failing"; failed=1
elif grep -q "| release | FAIL (seed 2 did not pass) |" "$OUT/full_seed/summary.md" &&
     grep -q "Stages: FAIL, release." "$OUT/full_seed/summary.md"; then
    echo "PASS make full skips the release of a committed seed that failed"
else
    echo "FAIL make full with failing seeds"; cat "$OUT/full_seed.txt"; failed=1
fi

exit $failed

#!/usr/bin/env bash
# Four-state run of the top-level testbench under Icarus Verilog
set -u

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=${FOURSTATE_SOURCE:-$(cd "$HERE/../.." && pwd)}
BUILD=${FOURSTATE_BUILD:-$ROOT/build/fourstate}
WALL_LIMIT=${FOURSTATE_WALL_LIMIT:-1200}
PLL_LOCK_NS=100000
RUN_LIMIT_NS=1500000
CASE=fourstate_short

fail() {
    echo "FAIL $CASE: $*"
    exit 1
}

# Read the options
bad_input=0
original_lvds=0
plusargs=()
for argument in "$@"; do
    case "$argument" in
        --bad-input) bad_input=1 ;;
        --original-lvds) original_lvds=1 ;;
        +*) plusargs+=("$argument") ;;
        *) echo "usage: $0 [--bad-input] [--original-lvds] [+plusarg ...]"; exit 2 ;;
    esac
done
if [ "$bad_input" = 1 ]; then
    plusargs+=(+fourstate_unreset_heartbeat)
fi

# Check the tools
for tool in iverilog vvp timeout stdbuf awk sed; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
echo "tools: $(iverilog -V 2>&1 | head -n 1)"

# Name the image and the run folder after the options
image=fourstate
run="$BUILD/run"
if [ "$original_lvds" = 1 ]; then
    image=fourstate_original_lvds
    run="$BUILD/run_original_lvds"
fi
[ "$bad_input" = 1 ] && run="${run}_bad_input"
mkdir -p "$BUILD" || fail "cannot create $BUILD"
rm -rf "$run"
mkdir -p "$run"

# Replace the associative store of the SDRAM model
# Icarus has no associative arrays. The store is made a flat array of
# 4 x 8192 x 512 words, and a word counts as present once a byte is written.
sed -e 's/bit \[35:0\] store \[int unsigned\];/bit [35:0] store [0:(1 << 24) - 1];/' \
    -e "s/store\.exists(index)/(store[index][35:32] != 4'h0)/g" \
    -e "s/store\.delete();/for (int unsigned i = 0; i < (1 << 24); i++) store[i] = 36'h0;/" \
    "$ROOT/tb/models/sdram_model.v" > "$BUILD/sdram_model.v"
if grep -q 'store\.exists\|store\.delete\|\[int unsigned\]' "$BUILD/sdram_model.v" ||
   ! grep -q 'store \[0:(1 << 24) - 1\]' "$BUILD/sdram_model.v"; then
    fail "tb/models/sdram_model.v no longer matches the store replacement"
fi

# Spell the carriage return as a number in the script and image readers
# Icarus reads the string "\r" as the letter r, so the host model would split
# every script line at an r and lose the read command.
for model in host_fifo lvds_sensor; do
    sed -e "s/\"\\\\r\"/8'd13/g" "$ROOT/tb/models/$model.v" > "$BUILD/$model.v"
    ! grep -q '"\\r"' "$BUILD/$model.v" || fail "tb/models/$model.v no longer matches the carriage-return replacement"
done

# Put register addresses into the host script
awk -F, 'NR == FNR { if (FNR > 1) { name = $3; sub(/\[.*/, "", name); address[name] = $1 }; next }
         ($1 == "w" || $1 == "r" || $1 == "poll") && ($2 in address) { $2 = address[$2] }
         { print }' FS=, "$ROOT/rtl/host/regmap.csv" FS=' ' "$HERE/short_run.txt" > "$BUILD/short_run.script"
unresolved=$(awk '($1 == "w" || $1 == "r" || $1 == "poll") && $2 !~ /^0x/ { print $2 }' "$BUILD/short_run.script")
[ -z "$unresolved" ] || fail "registers missing from the register map: $unresolved"

# Collect the sources
sources=("$HERE/fourstate_top.v" "$HERE/unknown_monitor.v" "$HERE/sdram_board_icarus.v" "$BUILD/sdram_model.v"
         "$BUILD/host_fifo.v" "$BUILD/lvds_sensor.v" "$ROOT/tb/tb_top.v")
for list in rtl/lib/asic.f rtl/rtl.f; do
    while read -r line; do
        line=${line%%#*}
        line=${line%%//*}
        line=$(echo $line)
        [ -n "$line" ] || continue
        if [ "$line" = rtl/lib/asic/lib_lvds_in.v ] && [ "$original_lvds" = 0 ]; then
            sources+=("$HERE/lib_lvds_in_filtered.v")
        else
            sources+=("$ROOT/$line")
        fi
    done < "$ROOT/$list"
done
grep -q lib_lvds_in_filtered <<< "${sources[*]}" || [ "$original_lvds" = 1 ] ||
    fail "rtl/lib/asic.f no longer lists rtl/lib/asic/lib_lvds_in.v"

# Build
echo "build: ${#sources[@]} sources into $BUILD/$image.vvp"
started=$(date +%s)
iverilog -g2012 -o "$BUILD/$image.vvp" -s fourstate_top -I "$ROOT/tb" \
    -DLIB_PLL_LOCK_TIME_NS=$PLL_LOCK_NS \
    "-DTB_WEIGHT_FILE=\"$ROOT/data/classifier/weights_q12_words.hex\"" \
    "${sources[@]}" > "$BUILD/$image.log" 2>&1
status=$?
grep -v '^\s*:' "$BUILD/$image.log" | head -n 20
[ $status = 0 ] || fail "iverilog exited with status $status, see $BUILD/$image.log"
echo "build took $(( $(date +%s) - started )) s"

# Simulate
echo "simulate: wall-clock limit $WALL_LIMIT s, log in $run/sim.log"
started=$(date +%s)
cd "$run"
timeout "$WALL_LIMIT" stdbuf -oL vvp -n "$BUILD/$image.vvp" \
    +case=$CASE +out_dir="$run" +timeout_ns=$RUN_LIMIT_NS +progress_ns=100000 \
    +width=320 +height=96 +line_total=600 +frame_lines=141 +sen_r_phase=1.7 \
    +host_script="$BUILD/short_run.script" +host_log="$run/host.log" \
    +host_records="$run/records.hex" +host_trace="$run/trace.txt" \
    "${plusargs[@]}" 2>&1 | tee "$run/sim.log"
status=${PIPESTATUS[0]}
echo "simulation took $(( $(date +%s) - started )) s"

# Judge the run
[ $status = 124 ] && fail "time-out after $WALL_LIMIT s of wall-clock time"
[ $status = 0 ] || fail "vvp exited with status $status"
unknowns=$(grep -c '^fourstate: ERROR' "$run/sim.log")
if [ "$bad_input" = 1 ]; then
    grep -q '^fourstate: ERROR led\[2\] is x' "$run/sim.log" || fail "the heartbeat left without reset was not flagged on led[2]"
    echo "PASS $CASE: the heartbeat left without reset was flagged"
    exit 0
fi
grep -q "^PASS $CASE" "$run/sim.log" || fail "the testbench did not pass"
[ "$unknowns" = 0 ] || fail "$unknowns errors from the unknown-value monitor"
grep -q '^fourstate: 0 signals held x or z' "$run/sim.log" || fail "no summary from the unknown-value monitor"
echo "PASS $CASE"

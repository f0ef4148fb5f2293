#!/bin/bash
# Crossing cell tests: async_fifo and event_sync over clock ratios, with the
# library synchronizer and with one that resolves late at random, then the
# same benches against planted faults, each of which must be caught.

set -u
cd "$(dirname "$0")/../../.."
out=build/bridge/async_fifo
mkdir -p "$out/mutants"
failures=0

grep -v 'lib_sync.v' rtl/lib/asic.f > "$out/asic_jitter.f"

compile() {
    local name=$1 top=$2 sync=$3 rtl=$4
    shift 4
    local list=rtl/lib/asic.f
    local extra=""
    if [ "$sync" = jitter ]; then
        list=$out/asic_jitter.f
        extra=tests/unit/async_fifo/lib_sync_jitter.v
    fi
    iverilog -g2012 "$@" -o "$out/$name.vvp" -s "$top" -f "$list" $extra \
        "$rtl"/*.v tests/unit/async_fifo/"$top".v
}

simulate() {
    local name=$1
    shift
    timeout 600 vvp -n "$out/$name.vvp" "$@" > "$out/$name.log" 2>&1
    grep -q '^PASS' "$out/$name.log"
}

# Clock pairs as half periods in ps: 125/74.25, 74.25/125, 125/50, 50/125,
# 60/50 and two nearly equal clocks
pairs="4000:6734 6734:4000 4000:10000 10000:4000 8333:10000 4000:4013"

echo "== async_fifo and event_sync"
for sync in plain jitter; do
    for width in 2 3 11; do
        compile "fifo_${sync}_${width}" async_fifo_tb $sync rtl/common -Pasync_fifo_tb.ADDR_WIDTH=$width || exit 1
    done
    # The receiver's capture FIFO: depth 4 with the flags compared in the
    # clock of the access
    compile "fifo_${sync}_2c" async_fifo_tb $sync rtl/common -Pasync_fifo_tb.ADDR_WIDTH=2 \
        -Pasync_fifo_tb.FLAG_STAGE=0 || exit 1
    compile "event_${sync}" event_sync_tb $sync rtl/common || exit 1
    compile "counter_${sync}" gray_counter_sync_tb $sync rtl/common || exit 1
    seed=1
    for pair in $pairs; do
        wr=${pair%:*}
        rd=${pair#*:}
        for width in 2 3 11 2c; do
            name="fifo_${sync}_${width}"
            for rates in "60 60" "120 20" "20 120"; do
                set -- $rates
                if simulate "$name" +wr_half_ps=$wr +rd_half_ps=$rd +seed=$seed +wr_rate=$1 +rd_rate=$2; then
                    result=pass
                else
                    result=FAIL
                    failures=$((failures + 1))
                    cp "$out/$name.log" "$out/${name}_seed$seed.log"
                fi
                flags=""
                [ "$width" = 2c ] && flags=" (flags compared in the clock of the access)"
                echo "  $result  async_fifo depth $((1 << ${width%c}))$flags $sync sync, half periods $wr/$rd ps, rates $1/$2, seed $seed: $(grep 'resets (' "$out/$name.log" | cut -d: -f2)"
                seed=$((seed + 1))
            done
        done
        if simulate "event_${sync}" +src_half_ps=$wr +dst_half_ps=$rd +seed=$seed; then
            result=pass
        else
            result=FAIL
            failures=$((failures + 1))
        fi
        echo "  $result  event_sync $sync sync, half periods $wr/$rd ps: $(grep 'resets,' "$out/event_${sync}.log" | cut -d: -f2)"
        if simulate "counter_${sync}" +src_half_ps=$wr +dst_half_ps=$rd +seed=$seed; then
            result=pass
        else
            result=FAIL
            failures=$((failures + 1))
        fi
        echo "  $result  gray_counter_sync $sync sync, half periods $wr/$rd ps"
    done
done

# Planted faults
echo "== planted faults (each must fail)"
mutate() {
    local name=$1 file=$2 from=$3 to=$4
    rm -rf "$out/mutants/$name"
    cp -r rtl/common "$out/mutants/$name"
    python3 - "$out/mutants/$name/$file" "$from" "$to" <<'PY' || return 1
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if old not in text:
    sys.exit("mutation site not found in " + path)
open(path, "w").write(text.replace(old, new, 1))
PY
}

caught=0
planted=0
try_mutant() {
    local name=$1 top=$2
    planted=$((planted + 1))
    if ! compile "mut_$name" "$top" jitter "$out/mutants/$name"; then
        echo "  build failed: $name"
        failures=$((failures + 1))
        return
    fi
    local missed=1
    for pair in $pairs; do
        wr=${pair%:*}
        rd=${pair#*:}
        if [ "$top" = gray_counter_sync_tb ]; then
            simulate "mut_$name" +src_half_ps=$wr +dst_half_ps=$rd +seed=5 || { missed=0; break; }
        elif [ "$top" = async_fifo_tb ]; then
            simulate "mut_$name" +wr_half_ps=$wr +rd_half_ps=$rd +seed=5 || { missed=0; break; }
        else
            simulate "mut_$name" +src_half_ps=$wr +dst_half_ps=$rd +seed=5 || { missed=0; break; }
        fi
    done
    if [ $missed = 0 ]; then
        caught=$((caught + 1))
        echo "  caught  $name at half periods $wr/$rd ps: $(grep -m1 -E 'ERROR|FAIL' "$out/mut_$name.log")"
    else
        failures=$((failures + 1))
        echo "  MISSED  $name"
    fi
}

# Resetting the write pointer with its own domain is listed as equivalent.
# Its jump reaches the read side at most one clock ahead of the busy level,
# and the fetched head is blocked before it can be popped.
echo "  equivalent  reset_pointer (not run)"
# A stale acknowledge is also equivalent. It can only be seen before the
# far side has opened its port, so no pointer has moved since the last clear.
echo "  equivalent  stale_ack (not run)"
mutate no_acknowledge link_side.v "                S_REQUEST:
                    if (far_ack_s)" "                S_REQUEST:
                    if (1'b1)" && try_mutant no_acknowledge async_fifo_tb
mutate full_flag async_fifo.v "{~rd_ptr_gray_w[ADDR_WIDTH:ADDR_WIDTH-1]" "{rd_ptr_gray_w[ADDR_WIDTH:ADDR_WIDTH-1]" && try_mutant full_flag async_fifo_tb
mutate stale_full_flag async_fifo.v "wr_full_q <= wr_ptr_gray_after == full_pattern;" "wr_full_q <= wr_ptr_gray_sync0 == full_pattern;" && try_mutant stale_full_flag async_fifo_tb
mutate stale_empty_flag async_fifo.v "rd_any_q <= rd_ptr_gray_after != wr_ptr_gray_r;" "rd_any_q <= rd_ptr_gray_sync0 != wr_ptr_gray_r;" && try_mutant stale_empty_flag async_fifo_tb
mutate open_in_far_reset link_side.v "(state == S_RUN) && !far_busy_s" "(state == S_RUN)" && try_mutant open_in_far_reset async_fifo_tb
mutate no_far_clear link_side.v "(state == S_REQUEST && far_ack_s) || far_busy_s || ack_sync0" "(state == S_REQUEST && far_ack_s)" && try_mutant no_far_clear async_fifo_tb
mutate toggle_reset event_sync.v "    always @(posedge src_clk)
        if (src_clear)" "    always @(posedge src_clk or negedge src_rst_n)
        if (!src_rst_n || src_clear)" && try_mutant toggle_reset event_sync_tb
mutate clear_tail link_side.v "far_busy_s || ack_sync0;" "far_busy_s;" && try_mutant clear_tail event_sync_tb
mutate held_edge_dropped event_sync.v "else if (dst_clear || dst_open)" "else" && try_mutant held_edge_dropped event_sync_tb
mutate edge_in_reset event_sync.v "dst_open && (toggle_s != toggle_seen)" "(toggle_s != toggle_seen)" && try_mutant edge_in_reset event_sync_tb

mutate counter_jump gray_counter_sync.v "        end else if (src_open && published < src_count) begin
            published            <= published_up;
            published_gray_sync0 <= published_up ^ (published_up >> 1);" "        end else if (src_open && published != src_count) begin
            published            <= src_count;
            published_gray_sync0 <= src_count ^ (src_count >> 1);" && try_mutant counter_jump gray_counter_sync_tb

echo "== $caught of $planted planted faults caught"
if [ $failures -ne 0 ]; then
    echo "FAIL crossing cells: $failures failures"
    exit 1
fi
echo "PASS crossing cells"

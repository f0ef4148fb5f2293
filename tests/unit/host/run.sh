#!/bin/bash
# Host port, register bus and detection merge unit tests, then the same
# benches against planted faults, each of which must be caught.

set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)
out=build/host/unit
mkdir -p "$out/mutants"
lint_flags="--lint-only -Wall --timing --timescale 1ns/1ps"
sim_flags="--binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD"
host_rtl="rtl/common/domain_link.v rtl/common/link_side.v rtl/host/reg_bus.v rtl/host/reg_target.v rtl/host/regs_usb.v rtl/host/regs_core.v rtl/core/scale_table.v rtl/host/regs_sdram.v rtl/host/regs_sensor.v rtl/host/host_port.v"
loss_rtl="rtl/core/trace_merge.v rtl/common/async_fifo.v rtl/bridge/trace_store.v"
source tests/jobs.sh

# Read the options and the benches asked for
jobs=${HOST_JOBS:-$(nproc)}
selected=()
list_only=0
while [ $# -gt 0 ]; do
    case $1 in
        --jobs) jobs=${2:-}; shift 2 || { echo "FAIL --jobs needs a count"; exit 1; } ;;
        --list) list_only=1; shift ;;
        -*) echo "usage: $0 [--jobs N] [--list] [bench ...]"; exit 1 ;;
        *) selected+=("$1"); shift ;;
    esac
done

for tool in verilator iverilog vvp; do
    command -v $tool > /dev/null || { echo "FAIL $tool is not installed"; exit 1; }
done

result() {
    if [ "$1" = 0 ]; then
        echo "  pass  $2"
    else
        echo "  FAIL  $2"
        failures=$((failures + 1))
    fi
}

# Build a bench, $1 name, $2 library list, then sources
build_verilator() {
    local name=$1 list=$2
    shift 2
    local files
    files=$(sed "s|^|$root/|" "$list")
    (cd "$out" && verilator $sim_flags --top-module "${name%%__*}" -Mdir "obj_$name" $files "$@" \
        > "build_$name.log" 2>&1)
}

run_verilator() {
    local name=$1
    timeout 900 "$out/obj_$name/V${name%%__*}" > "$out/$name.log" 2>&1
    grep -q '^PASS' "$out/$name.log"
}

build_icarus() {
    local name=$1 list=$2
    shift 2
    iverilog -g2012 -o "$out/$name.vvp" -s reg_bus_tb -f "$list" "$@" > "$out/build_$name.log" 2>&1
}

# Run an Icarus image, $1 image, $2 log, then plusargs
run_icarus() {
    local name=$1 log=$2
    shift 2
    timeout 900 vvp -n "$out/$name.vvp" "$@" > "$log" 2>&1
    grep -q '^PASS' "$log"
}

# Lint every unit with both library lists
bench_lint() {
    local top
    for top in host_port reg_bus regs_usb regs_core regs_sdram regs_sensor det_merge trace_merge trace_store; do
        verilator $lint_flags -f rtl/lib/asic.f $host_rtl rtl/core/det_merge.v $loss_rtl --top-module $top \
            > "$out/lint_${top}_asic.log" 2>&1
        result $? "$top, ASIC library"
        # The ECP5 block RAM models warn on their own code, so only warnings in
        # the detector sources count there.
        verilator $lint_flags -f rtl/lib/ecp5.f -f rtl/lib/ecp5_sim.f $host_rtl rtl/core/det_merge.v $loss_rtl \
            --top-module $top > "$out/lint_${top}_ecp5.log" 2>&1
        ! grep '^%' "$out/lint_${top}_ecp5.log" | grep -v 'ecp5/sim/ecp5_models.v' | grep -v '^%Error: Exiting' | grep -q .
        result $? "$top, ECP5 library"
    done
}

# Check det_merge against the merge rule with one library
bench_det_merge() {
    local library=$1 list=rtl/lib/$1.f extra=""
    if [ $library = ecp5 ]; then
        extra=$(sed "s|^|$root/|" rtl/lib/ecp5_sim.f)
    fi
    local name=det_merge_tb__$library
    build_verilator $name $list $extra "$root/rtl/core/det_merge.v" "$root/tests/unit/host/det_merge_tb.sv" &&
        run_verilator $name
    result $? "det_merge, $library library: $(grep -h 'detections kept' "$out/$name.log" | cut -d: -f2)"
}

# Scale table and disparity settings at 70 and 64 levels, and a wrong default rule that must fail
bench_scale_table() {
    local levels status=0
    for levels in 70 64; do
        iverilog -g2012 -P scale_table_tb.ND=$levels -o "$out/scale_table_$levels.vvp" -s scale_table_tb \
            -f "$out/asic.f" rtl/host/regs_core.v rtl/core/scale_table.v tests/unit/host/scale_table_tb.v \
            > "$out/build_scale_table_$levels.log" 2>&1 &&
            run_icarus scale_table_$levels "$out/scale_table_$levels.log"
        result $? "scale table at $levels levels: $(grep -h 'scale_table_tb: [0-9]* checks\|checks at' "$out/scale_table_$levels.log" | cut -d: -f2-)"
    done
    if run_icarus scale_table_70 "$out/scale_table_round.log" +round_to_24; then
        result 1 "scale table bench passed the rule that rounds d = 61 to 63 up to scale 24"
    else
        result 0 "scale table bench fails the rule that rounds d = 61 to 63 up to scale 24"
    fi
}

# Reset every domain of reg_bus at one clock set, $1 seed
# Seeds 1 to 6 take the clock sets in pairs, the plain synchronizer first.
reg_bus_clocks=("8.333 10.0 4.0 6.734 6.741" "8.4 8.3 4.0 6.9 6.6" "8.333 20.0 4.0 13.4 6.741")
bench_reg_bus() {
    local seed=$1 sync=plain
    [ $((seed % 2)) = 0 ] && sync=jitter
    local clocks=${reg_bus_clocks[$(((seed - 1) / 2))]}
    set -- $clocks
    local log="$out/reg_bus_${sync}_seed$seed.log"
    run_icarus reg_bus_$sync "$log" +seed=$seed +usb_half=$1 +core_half=$2 +sdram_half=$3 +left_half=$4 +right_half=$5
    result $? "reg_bus, $sync synchronizer, half periods $clocks ns, seed $seed: $(grep -h 'responses with' "$log" | cut -d: -f2-)"
}

bench_host_port() {
    build_verilator host_port_tb__plain rtl/lib/asic.f "$root/rtl/host/host_port.v" \
        "$root/tests/unit/host/host_port_tb.sv" && run_verilator host_port_tb__plain
    result $? "host_port: $(grep -h 'responses,' "$out/host_port_tb__plain.log" | cut -d: -f2)"
}

bench_regs_usb() {
    build_verilator regs_usb_tb__plain rtl/lib/asic.f "$root/rtl/host/regs_usb.v" \
        "$root/tests/unit/host/regs_usb_tb.sv" && run_verilator regs_usb_tb__plain
    result $? "regs_usb: $(grep -h 'writes read back' "$out/regs_usb_tb__plain.log" | cut -d: -f2)"
}

# Check the USB reset, the command time-out and the delivered packets
bench_host_reset() {
    build_verilator host_reset_tb__plain rtl/lib/asic.f "$root/rtl/host/host_port.v" "$root/rtl/host/regs_usb.v" \
        "$root/rtl/sensor/sensor_control.v" "$root/tests/unit/host/host_reset_tb.sv" && run_verilator host_reset_tb__plain
    result $? "host_port and regs_usb: $(grep -h 'received whole' "$out/host_reset_tb__plain.log" | cut -d: -f2)"
}

# Check the merge and trace merge loss accounts through core resets
bench_merge_loss() {
    build_verilator merge_loss_tb__plain rtl/lib/asic.f "$root/rtl/core/det_merge.v" "$root/rtl/core/trace_merge.v" \
        "$root/tests/unit/host/merge_loss_tb.sv" && run_verilator merge_loss_tb__plain
    result $? "det_merge and trace_merge: $(grep -h '^PASS\|^FAIL' "$out/merge_loss_tb__plain.log" | cut -d: -f2)"
}

# Check the trace store loss accounts through core, SDRAM and USB resets
bench_trace_loss() {
    build_verilator trace_loss_tb__plain rtl/lib/asic.f "$root/rtl/common/async_fifo.v" "$root/rtl/common/domain_link.v" \
        "$root/rtl/common/link_side.v" "$root/rtl/bridge/trace_store.v" "$root/tests/unit/host/trace_loss_tb.sv" &&
        run_verilator trace_loss_tb__plain
    result $? "trace_store: $(grep -h 'entries read' "$out/trace_loss_tb__plain.log" | cut -d: -f2)"
}

# Run one planted fault against the bench named for it
bench_fault() {
    local index=$1
    local file=${fault_file[$index]} expression=${fault_expression[$index]} bench=${fault_bench[$index]}
    local text=${fault_text[$index]} known=${fault_known[$index]}
    local folder="$out/mutants/m$index"
    mkdir -p "$folder"
    cp "$file" "$folder/$(basename "$file")"
    sed -i "$expression" "$folder/$(basename "$file")"
    if cmp -s "$file" "$folder/$(basename "$file")"; then
        result 1 "fault $index does not apply: $text"
        return
    fi
    local sources="" source
    for source in $host_rtl rtl/core/det_merge.v $loss_rtl; do
        if [ "$source" = "$file" ]; then
            sources="$sources $root/$folder/$(basename "$file")"
        else
            sources="$sources $root/$source"
        fi
    done
    local caught=1
    local listed
    listed=$(echo $sources | tr ' ' '\n')
    case $bench in
        host_reset)
            local name=host_reset_tb__m$index
            build_verilator $name rtl/lib/asic.f $(echo "$listed" | grep -e host_port -e regs_usb) \
                "$root/rtl/sensor/sensor_control.v" "$root/tests/unit/host/host_reset_tb.sv" &&
                run_verilator $name && caught=0 ;;
        merge_loss)
            local name=merge_loss_tb__m$index
            build_verilator $name rtl/lib/asic.f $(echo "$listed" | grep -e det_merge -e trace_merge) \
                "$root/tests/unit/host/merge_loss_tb.sv" && run_verilator $name && caught=0 ;;
        trace_loss)
            local name=trace_loss_tb__m$index
            build_verilator $name rtl/lib/asic.f $(echo "$listed" | grep -e async_fifo -e domain_link -e link_side -e trace_store) \
                "$root/tests/unit/host/trace_loss_tb.sv" && run_verilator $name && caught=0 ;;
        det_merge)
            local name=det_merge_tb__m$index
            build_verilator $name rtl/lib/asic.f $(echo $sources | tr ' ' '\n' | grep det_merge) \
                "$root/tests/unit/host/det_merge_tb.sv" && run_verilator $name && caught=0 ;;
        host_port)
            local name=host_port_tb__m$index
            build_verilator $name rtl/lib/asic.f $(echo $sources | tr ' ' '\n' | grep host_port) \
                "$root/tests/unit/host/host_port_tb.sv" && run_verilator $name && caught=0 ;;
        reg_bus)
            local name=reg_bus_m$index
            iverilog -g2012 -o "$out/$name.vvp" -s reg_bus_tb -f "$out/asic_jitter.f" \
                tests/unit/async_fifo/lib_sync_jitter.v $(echo $sources | tr ' ' '\n' | grep -v det_merge) \
                tests/unit/host/reg_bus_tb.v > "$out/build_$name.log" 2>&1 &&
                run_icarus $name "$out/$name.log" +seed=7 && caught=0 ;;
    esac
    if [ $caught = 1 ]; then
        echo "  pass  fault $index caught: $text"
    elif [ "$known" = equivalent ]; then
        echo "  note  fault $index not caught, known to be equivalent: $text"
    else
        echo "  FAIL  fault $index not caught: $text"
        failures=$((failures + 1))
    fi
}

# Bench names and the function that runs each
benches=(lint det_merge_asic det_merge_ecp5 reg_bus_seed1 reg_bus_seed2 reg_bus_seed3 reg_bus_seed4
         reg_bus_seed5 reg_bus_seed6 host_port regs_usb host_reset merge_loss trace_loss scale_table)
run_bench() {
    case $1 in
        det_merge_*) bench_det_merge "${1#det_merge_}" ;;
        reg_bus_seed*) bench_reg_bus "${1#reg_bus_seed}" ;;
        fault_*) bench_fault "${1#fault_}" ;;
        *)
            if declare -F "bench_$1" > /dev/null; then
                "bench_$1"
            else
                result 1 "no host bench is named $1"
            fi ;;
    esac
}

# Planted faults: file, sed expression, bench, what it breaks
declare -A fault_file fault_expression fault_bench fault_text fault_known
mutant() {
    fault_file[$1]=$2
    fault_expression[$1]=$3
    fault_bench[$1]=$4
    fault_text[$1]=$5
    fault_known[$1]=${6:-}
    benches+=("fault_$1")
}

mutant 1 rtl/core/det_merge.v 's/{~entry_score\[31\], entry_score\[30:0\], ~entry_scale, ~entry_y, ~entry_x}/{~entry_score[31], entry_score[30:0], ~entry_scale, ~entry_x, ~entry_y}/' \
    det_merge "x breaks ties before y"
mutant 2 rtl/core/det_merge.v 's/offset_x < limit_x \&\& -offset_x < limit_x/offset_x <= limit_x \&\& -offset_x <= limit_x/' \
    det_merge "touching windows count as overlapping"
mutant 3 rtl/core/det_merge.v 's/if (stage_valid \&\& stage_alive \&\& overlap)/if (1'"'"'b0)/' \
    det_merge "suppressed detections come back in later passes"
mutant 4 rtl/core/det_merge.v 's/plain_pair ? bank_rois\[merge_bank\] : 8'"'"'d0/bank_rois[merge_bank]/' \
    det_merge "aborted pairs report their ROI count"
mutant 5 rtl/core/det_merge.v 's/if (bank_state\[collect_bank\] == BANK_COMMIT)$/if (1'"'"'b0)/' \
    det_merge "a missing commit holds the record until the time limit"
mutant 6 rtl/host/reg_target.v 's/    always @(posedge clk)$/    always @(posedge clk or negedge rst_n) if (!rst_n) answer_data <= 32'"'"'d0; else/' \
    reg_bus "answer cleared by a reset of the target"
# The clear of the link covers every state before the target opens in which
# the USB side can raise a request, so fault 7 cannot change a response.
mutant 7 rtl/host/reg_target.v 's/if (open \&\& request_s) begin/if (request_s) begin/' \
    reg_bus "target serves a request before its link is open" equivalent
mutant 8 rtl/host/reg_bus.v 's/if (!open\[target\] || timer_end) begin/if (timer_end) begin/' \
    reg_bus "pending access waits for the time-out when its target resets"
mutant 9 rtl/host/reg_bus.v 's/end else if (open\[target\] \&\& !acknowledge\[target\]) begin/end else if (open[target]) begin/' \
    reg_bus "new request before the last acknowledge dropped"
mutant 14 rtl/host/reg_target.v 's/if (!request_s) begin/if (1'"'"'b1) begin/' \
    reg_bus "acknowledge dropped before the request falls"
mutant 25 rtl/host/regs_sdram.v 's/4'"'"'h2:    drops_value <= {16'"'"'d0, drop_no_buffer_q};/4'"'"'h2:    drops_value <= {16'"'"'d0, drop_core_busy_q};/' \
    reg_bus "DROP_NO_BUFFER reads the core-busy count"
mutant 26 rtl/host/regs_sdram.v 's/error   <= access_q \&\& !mapped;/error   <= access_q \&\& (!mapped || write \&\& in_status);/' \
    reg_bus "a write to BRIDGE_STATUS is answered as unmapped"
mutant 27 rtl/host/regs_sensor.v 's/8'"'"'h02:   read_value = {21'"'"'d0, line_pixels};/8'"'"'h02:   read_value = {21'"'"'d0, frame_lines};/' \
    reg_bus "SENSOR_LEFT_PIXELS reads the line count"
mutant 10 rtl/host/host_port.v 's/usb_rd_n  <= !room;/usb_rd_n  <= 1'"'"'b1;/; s/BUS_READ_OE;$/BUS_READ;/; s/usb_oe_n  <= 1'"'"'b0;/usb_oe_n <= 1'"'"'b0; usb_rd_n <= 1'"'"'b0;/' \
    host_port "RD# together with OE#"
mutant 11 rtl/host/host_port.v 's/wire        room = fifo_count <= 4'"'"'d5;/wire        room = fifo_count <= 4'"'"'d7;/' \
    host_port "command FIFO room counted without the bytes in flight"
mutant 12 rtl/host/host_port.v 's/assign record_pop    = packet_free \&\& !response_pending \&\& record_valid;/assign record_pop    = packet_free \&\& record_valid;/' \
    host_port "records ahead of responses"
mutant 13 rtl/host/host_port.v 's/assign packet_taken = bus_state == BUS_WRITE \&\& !usb_wr_n \&\& !usb_txe_n;/assign packet_taken = bus_state == BUS_WRITE \&\& !usb_wr_n;/' \
    host_port "next byte chosen without TXE#"
mutant 15 rtl/host/host_port.v 's/                    end else if (command_expired)$/                    end else if (1'"'"'b0)/' \
    host_reset "a timed-out command is kept"
mutant 16 rtl/host/regs_usb.v '0,/negedge board_rst_n)/s//negedge rst_n)/; 0,/(!board_rst_n)/s//(!rst_n)/' \
    host_reset "sensor controls cleared by a USB reset"
mutant 17 rtl/host/host_port.v 's/record_delivered <= packet_taken \&\& last_byte \&\& packet_record;/record_delivered <= record_pop;/' \
    host_reset "a record counts as delivered when it is popped"
mutant 18 rtl/host/regs_usb.v '/Delivered packets/,/end else begin/s/board_rst_n/rst_n/g' \
    host_reset "delivered packets cleared by a USB reset"
mutant 19 rtl/core/det_merge.v '/Loss accounts, kept through a core reset/,/end else begin/s/board_rst_n/rst_n/g' \
    merge_loss "merge accounts cleared by a core reset"
mutant 20 rtl/core/trace_merge.v 's/{{($clog2(SOURCES+1)){1'"'"'b0}}, trace_valid}/{{($clog2(SOURCES+1)){1'"'"'b0}}, found}/' \
    merge_loss "an event leaves the held account before it reaches the output"
mutant 21 rtl/core/trace_merge.v 's/{{(17-$clog2(SOURCES+1)){1'"'"'b0}}, dropped}/{16'"'"'d0, dropped != 0}/' \
    merge_loss "one drop counted for several in the same clock"
mutant 22 rtl/bridge/trace_store.v 's/wire        usb_written   = usb_push \&\& usb_fifo_ready;/wire        usb_written   = usb_push;/' \
    trace_loss "an entry dropped by the closed read-back FIFO counts as read back"
mutant 23 rtl/bridge/trace_store.v '/Count entries through the SDRAM side/,/end else begin/s/board_rst_n/rst_n/g' \
    trace_loss "trace store accounts cleared by an SDRAM reset"
mutant 24 rtl/bridge/trace_store.v 's/negedge board_core_rst_n)/negedge rst_core_n)/; s/if (!board_core_rst_n)/if (!rst_core_n)/' \
    trace_loss "core event account cleared by a core reset"

# Pick the benches asked for
# A name picks the bench of that name, or every bench that starts with the
# name and an underscore (reg_bus, det_merge, fault).
benches+=(settings)
if [ $list_only = 1 ]; then
    printf '%s\n' "${benches[@]}"
    exit 0
fi
chosen=("${benches[@]}")
if [ ${#selected[@]} -gt 0 ]; then
    chosen=()
    for word in "${selected[@]}"; do
        matched=0
        for bench in "${benches[@]}"; do
            if [ "$bench" = "$word" ] || [ "${bench#"${word}"_}" != "$bench" ]; then
                [[ " ${chosen[*]} " = *" $bench "* ]] || chosen+=("$bench")
                matched=1
            fi
        done
        [ $matched = 1 ] || { echo "FAIL no host bench is named $word"; exit 1; }
    done
fi
jobs_open "$jobs" || exit 1
failures=0

# Build the reg_bus images that several benches share
grep -v 'lib_sync.v' rtl/lib/asic.f | sed "s|^|$root/|" > "$out/asic_jitter.f"
sed "s|^|$root/|" rtl/lib/asic.f > "$out/asic.f"
if [[ " ${chosen[*]} " = *" reg_bus_seed"* ]]; then
    build_icarus reg_bus_plain "$out/asic.f" $host_rtl tests/unit/host/reg_bus_tb.v || result 1 "reg_bus build"
    build_icarus reg_bus_jitter "$out/asic_jitter.f" tests/unit/async_fifo/lib_sync_jitter.v $host_rtl \
        tests/unit/host/reg_bus_tb.v || result 1 "reg_bus build with the jitter synchronizer"
fi

# Start the settings lock suite on the same pool
settings_pid=""
rm -f "$out/settings.txt"
if [[ " ${chosen[*]} " = *" settings "* ]]; then
    bash tests/unit/host/settings.sh > "$out/settings.txt" 2>&1 &
    settings_pid=$!
fi

# Run the benches
chosen_jobs=()
for bench in "${chosen[@]}"; do
    [ "$bench" = settings ] || chosen_jobs+=("$bench")
done
echo "== ${#chosen_jobs[@]} benches, $jobs_slots: ${chosen_jobs[*]}"
if [ ${#chosen_jobs[@]} -gt 0 ]; then
    jobs_run "$out/jobs" run_bench "${chosen_jobs[@]}"
    failures=$((failures + jobs_failures))
fi

if [ -n "$settings_pid" ]; then
    wait "$settings_pid"
    status=$?
    cat "$out/settings.txt"
    result $status "settings lock bench and its planted faults"
fi

# The late form of the settings lock against its plain form
sh tests/unit/host/equiv.sh > "$out/equiv.txt" 2>&1
result $? "regs_sdram equals its plain form (tests/unit/host/equiv.sh)"

# Compare the hold flag on the count's present value, a clock late, which
# the proof must reject
sed 's/core_hold  <= core_quiet_next != HOLD_CLOCKS\[8:0\];/core_hold  <= core_quiet != HOLD_CLOCKS[8:0];/' \
    rtl/host/regs_sdram.v > "$out/regs_sdram_hold_late.v"
if cmp -s rtl/host/regs_sdram.v "$out/regs_sdram_hold_late.v"; then
    result 1 "planted fault hold_late does not apply"
elif OUT="$out/equiv_fault" REGS_SDRAM="$out/regs_sdram_hold_late.v" sh tests/unit/host/equiv.sh > "$out/equiv_fault.txt" 2>&1; then
    result 1 "equivalence proof passed the hold flag a clock late"
else
    result 0 "equivalence proof rejects the hold flag a clock late"
fi

# The settings write enables in the synthesized netlist
python3 tests/unit/host/enable_cone.py --out "$out/enable_cone" > "$out/enable_cone.txt" 2>&1
status=$?
grep -h -E "^ +ok|^FAIL" "$out/enable_cone.txt"
result $status "settings write enables apart from the refusal and the hold counter (tests/unit/host/enable_cone.py)"

echo
if [ $failures = 0 ]; then
    echo "PASS host unit tests"
else
    echo "FAIL host unit tests: $failures failures"
    exit 1
fi

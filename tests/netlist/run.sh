#!/usr/bin/env bash
# Smoke test of the synthesized netlist under Verilator
set -u

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=${NETLIST_SOURCE:-$(cd "$HERE/../.." && pwd)}
OUT=${NETLIST_BUILD:-$ROOT/build/netlist}
JOBS=${NETLIST_JOBS:-4}
CASES=${*:-reset_access}
REFERENCE=${NETLIST_REFERENCE:-}
INITIAL=${NETLIST_INITIAL:-random}
# The netlist simulates 7 to 61 us per second, so a case of 15 ms needs more than the RTL limit
WALL_LIMIT=${NETLIST_WALL_LIMIT:-7200}
PLL_LOCK_NS=500000

fail() {
    echo "FAIL netlist: $*"
    exit 1
}

# Check the tools and the netlist
for tool in yosys-config verilator python3 awk; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$OUT/detector_netlist.v" ] || fail "no netlist in $OUT, run tests/netlist/synth.sh first"
grep -q '^module detector_netlist(' "$OUT/detector_netlist.v" || fail "the netlist module is not named detector_netlist"
cd "$ROOT"

# Take the logic cells from yosys, the I/O and PLL cells from the project, and the RAM and multiplier here
# The yosys DP16KD is a black box, and the project's DP16KD and TRELLIS_DPR16X4 leave
# their contents for the RTL wrappers to load, so each is dropped.
CELLS=$(yosys-config --datdir)/ecp5
awk '/^\(\* blackbox \*\)/ { held = $0; next }
     /^module DP16KD/ { skip = 1; held = ""; next }
     skip && /^endmodule/ { skip = 0; next }
     skip { next }
     held != "" { print held; held = "" }
     { print }' "$CELLS/cells_sim.v" > "$OUT/cells_sim.v"
awk '/^module (TRELLIS_DPR16X4|DP16KD)/ { skip = 1; next }
     skip && /^endmodule/ { skip = 0; next }
     !skip { print }' rtl/lib/ecp5/sim/ecp5_models.v > "$OUT/ecp5_models.v"
awk '/^module \\\$_TBUF_ /, /^endmodule/' "$(yosys-config --datdir)/simcells.v" > "$OUT/simcells_tbuf.v"
grep -q '^module' "$OUT/simcells_tbuf.v" || fail "no \$_TBUF_ model in the yosys cell library"
grep -q '^module DP16KD' "$OUT/cells_sim.v" && fail "the DP16KD black box is still in the cell library"
grep -q '^module \(TRELLIS_DPR16X4\|DP16KD\)' "$OUT/ecp5_models.v" && fail "a RAM cell is still in the project models"

# Count the block RAMs whose contents the netlist carries
rams=$(grep -c '^  DP16KD ' "$OUT/detector_netlist.v")
loaded=$(grep -o "\.INITVAL_[0-9A-F]*(320'[bh]0*[1-9a-f]" "$OUT/detector_netlist.v" | wc -l)
echo "netlist: $rams block RAMs, $loaded INITVAL words not zero"
[ "$loaded" -gt 0 ] || fail "no block RAM of the netlist has contents, check flow/ram_init.py"

# Find the data bus enable of the controller in the flat netlist
dq_oe=$(grep -o '^  wire \(\\u_bridge\.\)\?sdram_dq_oe\b' "$OUT/detector_netlist.v" | head -n 1 | sed 's/^  wire //')
[ -n "$dq_oe" ] || fail "the netlist has no net named after sdram_dq_oe"
echo "netlist: data bus enable is $dq_oe"
echo "wire sdram_dq_oe = u_netlist.$dq_oe ;" > "$OUT/netlist_dq_oe.vh"

# Lint the testbench against the ports and nets of the netlist, without its cells
# The headers in tests/netlist/tb come first and replace the hooks that name RTL instances.
# The full build parses the netlist for about ten minutes before it reports an error in the testbench.
INCLUDES=(-I"$HERE/tb" -I"$ROOT/tb" -I"$CELLS" -I"$OUT")
WARNINGS=(-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD)
{
    awk '/^module detector_netlist\(/ { header = 1 } header { print } header && /\);/ { exit }' "$OUT/detector_netlist.v"
    grep '^  \(input\|output\|inout\|wire\) ' "$OUT/detector_netlist.v"
    echo "endmodule"
} > "$OUT/netlist_nets.v"
verilator --lint-only --timing --top-module tb_top "${WARNINGS[@]}" --timescale 1ns/1ps +define+TB_HOOKS \
    "${INCLUDES[@]}" tb/models/*.v tb/tb_top.v "$HERE/detector_top_netlist.v" "$OUT/netlist_nets.v" \
    > "$OUT/lint.log" 2>&1 || {
    grep '%Error' "$OUT/lint.log" | head -n 5
    fail "the testbench does not build around the nets of the netlist, see $OUT/lint.log"
}
echo "lint: the testbench builds around the nets of the netlist"

# Build the testbench around the netlist, unless no input changed
binary="$OUT/obj/tb_top"
newer=$(find tb "$HERE"/*.v "$HERE"/tb rtl/lib/ecp5/sim rtl/lib/sim "$OUT/detector_netlist.v" -newer "$binary" -type f 2>/dev/null | head -n 1)
if [ -x "$binary" ] && [ -z "$newer" ]; then
    echo "build: $binary is up to date"
else
    echo "build: Verilator with $JOBS jobs into $OUT/obj"
    started=$(date +%s)
    verilator --binary --timing -O3 --top-module tb_top -Mdir "$OUT/obj" -o tb_top -j "$JOBS" \
        "${WARNINGS[@]}" \
        --timescale 1ns/1ps --x-initial unique --output-split 20000 --output-split-cfuncs 2000 \
        -CFLAGS -O1 \
        "+define+LIB_PLL_LOCK_TIME_NS=$PLL_LOCK_NS" +define+TB_HOOKS \
        "${INCLUDES[@]}" \
        tb/models/*.v tb/tb_top.v "$HERE/detector_top_netlist.v" "$OUT/detector_netlist.v" \
        "$OUT/cells_sim.v" "$OUT/ecp5_models.v" "$OUT/simcells_tbuf.v" "$HERE/mult18x18d.v" "$HERE/dp16kd.v" \
        rtl/lib/sim/lib_pll_vco.v > "$OUT/build.log" 2>&1
    status=$?
    grep '%Error' "$OUT/build.log" | head -n 10
    [ $status = 0 ] && [ -x "$binary" ] || fail "Verilator build failed, see $OUT/build.log"
    echo "build took $(( $(date +%s) - started )) s"
fi

# Build the RTL reference and render the scenes once, ahead of the cases
options=(--binary "$binary" --build "$OUT" --source "$ROOT" --jobs "$JOBS" --initial "$INITIAL"
         ${REFERENCE:+--reference "$REFERENCE"})
python3 "$HERE/run_case.py" $CASES --setup "${options[@]}" || fail "the RTL reference or a scene could not be prepared"

# Run the cases, up to NETLIST_PARALLEL at a time, with each line led by its case
# Each simulation takes one core, and the RTL reference runs after it in the same process.
PARALLEL=${NETLIST_PARALLEL:-1}
failures=0
running=0
for CASE in $CASES; do
    if [ $running -ge "$PARALLEL" ]; then
        wait -n || failures=$((failures + 1))
        running=$((running - 1))
    fi
    (
        set -o pipefail
        python3 "$HERE/run_case.py" "$CASE" --wall-limit "$WALL_LIMIT" "${options[@]}" 2>&1 | sed -u "s/^/$CASE: /"
    ) &
    running=$((running + 1))
done
while [ $running -gt 0 ]; do
    wait -n || failures=$((failures + 1))
    running=$((running - 1))
done
[ $failures = 0 ] || { echo "FAIL netlist: $failures of $(echo $CASES | wc -w) cases"; exit 1; }
echo "PASS netlist: $(echo $CASES | wc -w) cases"

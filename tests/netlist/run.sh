#!/usr/bin/env bash
# Smoke test of the synthesized netlist under Verilator
set -u

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=${NETLIST_SOURCE:-$(cd "$HERE/../.." && pwd)}
OUT=${NETLIST_BUILD:-$ROOT/build/netlist}
JOBS=${NETLIST_JOBS:-4}
CASE=${1:-reset_access}
REFERENCE=${NETLIST_REFERENCE:-}
PLL_LOCK_NS=500000

fail() {
    echo "FAIL $CASE [netlist]: $*"
    exit 1
}

# Check the tools and the netlist
for tool in yosys-config verilator python3 awk; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$OUT/detector_netlist.v" ] || fail "no netlist in $OUT, run tests/netlist/synth.sh first"
grep -q '^module detector_netlist(' "$OUT/detector_netlist.v" || fail "the netlist module is not named detector_netlist"
cd "$ROOT"

# Take the logic cells from yosys and the RAM, I/O, PLL and multiplier cells from the project
# The yosys DP16KD is a black box, and the project's TRELLIS_DPR16X4 leaves its
# contents for the RTL wrapper to load, so each is dropped from the other file.
CELLS=$(yosys-config --datdir)/ecp5
awk '/^\(\* blackbox \*\)/ { held = $0; next }
     /^module DP16KD/ { skip = 1; held = ""; next }
     skip && /^endmodule/ { skip = 0; next }
     skip { next }
     held != "" { print held; held = "" }
     { print }' "$CELLS/cells_sim.v" > "$OUT/cells_sim.v"
awk '/^module TRELLIS_DPR16X4/ { skip = 1; next }
     skip && /^endmodule/ { skip = 0; next }
     !skip { print }' rtl/lib/ecp5/sim/ecp5_models.v > "$OUT/ecp5_models.v"

# Give the project DP16KD the INITVAL parameters of the netlist
# The model does not load them, so every RAM starts unknown. The case must not
# read a RAM before writing it, which holds for the register and reset cases.
awk '{ print }
     /^module DP16KD/ { in_ram = 1 }
     in_ram && /parameter GSR/ {
         for (row = 0; row < 64; row++)
             printf "    parameter [319:0] INITVAL_%02X = 320%sh0;\n", row, "\047"
         in_ram = 0
     }' "$OUT/ecp5_models.v" > "$OUT/ecp5_models_initval.v"
grep -q 'INITVAL_3F' "$OUT/ecp5_models_initval.v" || fail "could not add INITVAL parameters to the DP16KD model"
awk '/^module \\\$_TBUF_ /, /^endmodule/' "$(yosys-config --datdir)/simcells.v" > "$OUT/simcells_tbuf.v"
grep -q '^module' "$OUT/simcells_tbuf.v" || fail "no \$_TBUF_ model in the yosys cell library"
grep -q '^module DP16KD' "$OUT/cells_sim.v" && fail "the DP16KD black box is still in the cell library"
grep -q '^module TRELLIS_DPR16X4' "$OUT/ecp5_models.v" && fail "TRELLIS_DPR16X4 is still in the project models"

# Find the data bus enable of the controller in the flat netlist
dq_oe=$(grep -o '^  wire \(\\u_bridge\.\)\?sdram_dq_oe\b' "$OUT/detector_netlist.v" | head -n 1 | sed 's/^  wire //')
[ -n "$dq_oe" ] || fail "the netlist has no net named after sdram_dq_oe"
echo "netlist: data bus enable is $dq_oe"
echo "wire sdram_dq_oe = u_netlist.$dq_oe ;" > "$OUT/netlist_dq_oe.vh"

# Build the testbench around the netlist, unless no input changed
binary="$OUT/obj/tb_top"
newer=$(find tb "$HERE"/*.v rtl/lib/ecp5/sim rtl/lib/sim "$OUT/detector_netlist.v" -newer "$binary" -type f 2>/dev/null | head -n 1)
if [ -x "$binary" ] && [ -z "$newer" ]; then
    echo "build: $binary is up to date"
else
    echo "build: Verilator with $JOBS jobs into $OUT/obj"
    started=$(date +%s)
    verilator --binary --timing -O3 --top-module tb_top -Mdir "$OUT/obj" -o tb_top -j "$JOBS" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
        --timescale 1ns/1ps --x-initial unique --output-split 20000 --output-split-cfuncs 2000 \
        -CFLAGS -O1 \
        "+define+LIB_PLL_LOCK_TIME_NS=$PLL_LOCK_NS" \
        -I"$ROOT/tb" -I"$CELLS" -I"$OUT" \
        tb/models/*.v tb/tb_top.v "$HERE/detector_top_netlist.v" "$OUT/detector_netlist.v" \
        "$OUT/cells_sim.v" "$OUT/ecp5_models_initval.v" "$OUT/simcells_tbuf.v" "$HERE/mult18x18d.v" \
        rtl/lib/sim/lib_pll_vco.v > "$OUT/build.log" 2>&1
    status=$?
    grep '%Error' "$OUT/build.log" | head -n 10
    [ $status = 0 ] && [ -x "$binary" ] || fail "Verilator build failed, see $OUT/build.log"
    echo "build took $(( $(date +%s) - started )) s"
fi

# Run the case with the runner's plusargs
python3 "$HERE/run_case.py" "$CASE" --binary "$binary" --build "$OUT" --source "$ROOT" --jobs "$JOBS" \
    ${REFERENCE:+--reference "$REFERENCE"}

#!/bin/sh
# Equivalence of rtl/sdram/sdram_ctrl.v with its plain form
#
# The activate decision takes each burst's bank flag on its own. This
# proves, with yosys's equivalence checker, that every register of the
# controller takes the same next value as in the plain form kept in
# tests/unit/sdram_ctrl/sdram_ctrl_plain.v, for every state and input. Both
# forms have the same registers, so they are matched by name. The pin cells
# are instance arrays, which hierarchy expands before they are flattened.
set -eu
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/bridge/sdram_equiv}
mkdir -p "$OUT"
cd "$ROOT"
# SDRAM_CTRL names another file to check, such as a planted fault
SDRAM_CTRL=${SDRAM_CTRL:-rtl/sdram/sdram_ctrl.v}

echo "== sdram_ctrl against its plain form: $SDRAM_CTRL"
if ! yosys -q -l "$OUT/equiv.log" -p "
    read_verilog rtl/lib/asic/lib_ddr_out.v rtl/lib/asic/lib_ddr_in.v $SDRAM_CTRL tests/unit/sdram_ctrl/sdram_ctrl_plain.v
    hierarchy; proc; flatten; opt_clean
    async2sync
    equiv_make sdram_ctrl_plain sdram_ctrl equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct -seq 2
    equiv_status -assert" > /dev/null 2>&1; then
    grep -E "Unproven|ERROR" "$OUT/equiv.log" | head -3
    echo "FAIL $SDRAM_CTRL is not proven equal to its plain form, see $OUT/equiv.log"
    exit 1
fi
grep -E "Found [0-9]+ \\\$equiv cells|Of those cells [0-9]+ are proven" "$OUT/equiv.log" | tail -2
echo "PASS $SDRAM_CTRL equals its plain form"

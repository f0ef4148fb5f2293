#!/bin/sh
# Equivalence of rtl/host/regs_sdram.v with its plain form
#
# The settings lock takes the entry flags of the bridge's input slices last.
# This proves, with yosys's equivalence checker, that every register of the
# file takes the same next value as in the plain form kept in
# tests/unit/host/regs_sdram_plain.v, for every state and input. Both forms
# have the same registers, so they are matched by name and the proof is of
# the next-state functions, which holds for any clocking.
set -eu
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/host/equiv}
mkdir -p "$OUT"
cd "$ROOT"
# REGS_SDRAM names another file to check, such as a planted fault
REGS_SDRAM=${REGS_SDRAM:-rtl/host/regs_sdram.v}

if ! yosys -q -l "$OUT/equiv.log" -p "
    read_verilog rtl/lib/asic/lib_sync.v $REGS_SDRAM tests/unit/host/regs_sdram_plain.v
    proc; flatten; opt_clean
    async2sync
    equiv_make regs_sdram_plain regs_sdram equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct -seq 2
    equiv_status -assert" > /dev/null 2>&1; then
    echo "FAIL $REGS_SDRAM is not proven equal to its plain form, see $OUT/equiv.log"
    exit 1
fi
grep -E "Of those cells [0-9]+ are proven" "$OUT/equiv.log" | tail -1
echo "PASS $REGS_SDRAM equals its plain form"

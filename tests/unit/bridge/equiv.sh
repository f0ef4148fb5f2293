#!/bin/sh
# Equivalence of rtl/bridge/frame_pair.v with its plain form
#
# The pairing state machine is written with its start-of-frame inputs in a
# late select. This proves, with yosys's equivalence checker, that every
# register of it takes the same next value as in the plain form kept in
# tests/unit/bridge/frame_pair_plain.v, for every state and input. Both
# forms have the same registers, so the registers are matched by name and
# the proof is of the next-state functions, which holds for any clocking.
set -eu
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/bridge/equiv}
mkdir -p "$OUT"
cd "$ROOT"
# FRAME_PAIR names another file to check, such as a planted fault
FRAME_PAIR=${FRAME_PAIR:-rtl/bridge/frame_pair.v}

LIBRARY="rtl/lib/asic/lib_sync.v rtl/lib/asic/lib_reset_sync.v"
COMMON="rtl/common/domain_link.v rtl/common/link_side.v rtl/common/event_sync.v"

if ! yosys -q -l "$OUT/equiv.log" -p "
    read_verilog $LIBRARY $COMMON $FRAME_PAIR tests/unit/bridge/frame_pair_plain.v
    proc; flatten; opt_clean
    async2sync
    equiv_make frame_pair_plain frame_pair equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct -seq 2
    equiv_status -assert" > /dev/null 2>&1; then
    echo "FAIL $FRAME_PAIR is not proven equal to its plain form, see $OUT/equiv.log"
    exit 1
fi
grep -E "Found [0-9]+ \\\$equiv cells|Of those cells [0-9]+ are proven" "$OUT/equiv.log" | tail -2
echo "PASS $FRAME_PAIR equals its plain form"

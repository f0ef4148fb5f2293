#!/bin/sh
# Build and run the window classifier unit testbench with Verilator
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/window_clf/sim}
LIBRARY=${LIBRARY:-asic}
mkdir -p "$OUT"
cd "$OUT"

echo "== weights"
python3 "$ROOT/tools/weights_to_init.py" --random 7 weights_test.hex weights_test_init.hex

echo "== build ($LIBRARY library)"
FILES=$(sed "s|^|$ROOT/|" "$ROOT/rtl/lib/$LIBRARY.f")
if [ "$LIBRARY" = ecp5 ]; then
    FILES="$FILES $(sed "s|^|$ROOT/|" "$ROOT/rtl/lib/ecp5_sim.f")"
fi
verilator --binary --timing -O2 --unroll-count 4 --unroll-stmts 64 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_window_clf -Mdir obj_$LIBRARY \
    -DWEIGHT_FILE="\"$OUT/weights_test.hex\"" -DWEIGHT_INIT="\"$OUT/weights_test_init.hex\"" \
    $FILES "$ROOT"/rtl/core/clf_*.v "$ROOT/rtl/core/window_clf.v" \
    "$ROOT/tests/unit/window_clf/tb_window_clf.sv" > build.log 2>&1 || { tail -30 build.log; exit 1; }

echo "== run"
./obj_$LIBRARY/Vtb_window_clf | tee run_$LIBRARY.log
grep -q "^ALL PASS" run_$LIBRARY.log

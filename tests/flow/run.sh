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

# Expect a failure on a line it cannot read
sed 's/(IOPATH A F/(IOPATHX A F/' "$CASES/hold_pair.sdf" > "$OUT/hold_bad.sdf"
if python3 "$ROOT/flow/hold_check.py" "$OUT/hold_bad.sdf" > "$OUT/hold_bad.txt" 2>&1; then
    echo "FAIL hold_check read a broken SDF"; failed=1
else
    echo "PASS hold_check stops on an unreadable line"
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

exit $failed

#!/bin/sh
# Run the unit testbench on planted faults and require each to fail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/window_clf/mutants}
mkdir -p "$OUT"
status=0

run_mutant() {
    name=$1
    pattern=$2
    file=${3:-clf_engine.v}
    if [ -n "$ONLY" ] && [ "$ONLY" != "$name" ]; then
        return
    fi
    mkdir -p "$OUT/$name/rtl/core" "$OUT/$name/rtl/lib" "$OUT/$name/tests/unit" "$OUT/$name/tools"
    cp "$ROOT/tools/weights_to_init.py" "$OUT/$name/tools/"
    cp "$ROOT"/rtl/core/clf_*.v "$ROOT"/rtl/core/window_clf.v "$OUT/$name/rtl/core/"
    cp -r "$ROOT"/rtl/lib/* "$OUT/$name/rtl/lib/"
    cp -r "$ROOT"/tests/unit/window_clf "$OUT/$name/tests/unit/"
    sed -i "$pattern" "$OUT/$name/rtl/core/$file"
    if cmp -s "$ROOT/rtl/core/$file" "$OUT/$name/rtl/core/$file"; then
        echo "mutant $name: pattern did not apply"
        status=1
        return
    fi
    echo "== mutant $name"
    if OUT="$OUT/$name/sim" "$OUT/$name/tests/unit/window_clf/run.sh" > "$OUT/$name.log" 2>&1; then
        echo "mutant $name: not caught"
        status=1
    else
        failing=$(grep -c '^FAIL' "$OUT/$name.log")
        if [ "$failing" -eq 0 ]; then
            echo "mutant $name: the bench stopped without a failing check, see $OUT/$name.log"
            status=1
        else
            echo "mutant $name: caught ($failing failing checks)"
        fi
    fi
}

# Drop the bypass of back-to-back pairs
run_mutant no_bypass 's/op_bypass <= issue_pair \&\& op_is_pair \&\& (op_window == pair_window);/op_bypass <= 1'"'"'b0;/'

# Let jobs run between pairs
run_mutant no_pair_gate 's/wire running   = (state == STATE_RUN) \&\& in_pair \&\& /wire running   = (state == STATE_RUN) \&\& /'

# Close one block early
run_mutant early_close "s/wire        closing     = entry_old\[38:32\] == 7'd104;/wire        closing     = entry_old[38:32] == 7'd103;/"

# Fetch without waiting for a free block buffer
run_mutant no_buffer_wait 's/\.buffer_free    (!buffer_busy\[alloc_pointer\]),/.buffer_free    (1'"'"'b1),/'

# Wrong pyramid step at scale 17
run_mutant scale_17_step "s/5'd17:   scale_step = 18'd29193;/5'd17:   scale_step = 18'd29139;/" window_clf.v

exit $status

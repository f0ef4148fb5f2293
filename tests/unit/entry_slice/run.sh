#!/bin/bash
# Entry slice proof, pair testbench and path check, then planted faults
set -u
cd "$(dirname "$0")/../../.."
here=tests/unit/entry_slice
out=build/slice/unit
mkdir -p "$out/mutants"
failures=0

# Each check returns 0 on a pass, 1 on a fail and 2 when the run gave no
# verdict (a crash, a time-out or an undecided proof). The checks of the RTL
# count 2 as a fail, and the mutant loop never counts it as a catch.
prove() {
    local rtl=$1 name=$2 task=$3 edit=${4:-}
    sed -e "s#^rtl/common/entry_slice.v\$#$rtl#" ${edit:+-e "$edit"} $here/entry_slice.sby > "$out/$name.sby"
    grep -q "^$rtl\$" "$out/$name.sby" || { echo "  no RTL line in $here/entry_slice.sby"; return 2; }
    timeout 600 sby -f -d "$out/${name}_$task" "$out/$name.sby" $task > "$out/${name}_$task.log" 2>&1
    local code=$?
    if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$out/${name}_$task.log"; then
        return 0
    fi
    grep -q "DONE (FAIL" "$out/${name}_$task.log" && return 1
    return 2
}

simulate() {
    local rtl=$1 name=$2
    iverilog -g2012 -Wall -Wno-timescale -o "$out/$name.vvp" -s entry_slice_tb "$rtl" $here/entry_slice_tb.v \
        > "$out/$name.log" 2>&1 || return 2
    timeout 300 vvp -n "$out/$name.vvp" +seed=${seed:-1} >> "$out/$name.log" 2>&1
    grep -q '^PASS entry_slice pair' "$out/$name.log" && return 0
    grep -q '^FAIL entry_slice pair' "$out/$name.log" && return 1
    return 2
}

paths() {
    local rtl=$1 name=$2
    yosys -q -p "read_verilog $rtl; chparam -set WIDTH 14 entry_slice; prep -top entry_slice; flatten; techmap;
                 opt_clean; write_json $out/$name.json" > "$out/$name.log" 2>&1 || return 2
    python3 $here/comb_paths.py "$out/$name.json" entry_slice --registered out_valid out_data \
        --from-flops in_pop >> "$out/$name.log" 2>&1
    local code=$?
    [ $code -eq 0 ] && grep -q '^PASS comb_paths' "$out/$name.log" && return 0
    grep -q '^  FAIL  ' "$out/$name.log" && return 1
    return 2
}

for tool in sby yosys yosys-smtbmc yices-smt2 iverilog vvp verilator python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL entry_slice unit: $tool not found"
        exit 1
    fi
done

echo "== lint"
if verilator --lint-only -Wall rtl/common/entry_slice.v --top-module entry_slice > "$out/lint.log" 2>&1; then
    echo "  pass  entry_slice"
else
    echo "  FAIL  entry_slice, see $out/lint.log"
    failures=$((failures + 1))
fi

# Name the properties a run failed on
failed_labels() {
    {
        grep -Eo "failed assertion entry_slice_props\.[a-z_]+" "$1" | sed 's/.*\./failed /'
        grep -Eo "summary:   entry_slice_props\.[a-z_]+ at" "$1" | sed 's/.*props\.\([a-z_]*\) at/unreached \1/'
    } | sort -u | paste -sd, | sed 's/,/, /g'
}

echo "== proof, WIDTH 3"
if prove rtl/common/entry_slice.v slice prove && grep -q "successful proof by k-induction" "$out/slice_prove.log"; then
    echo "  pass  k-induction, depth 8, every assertion"
else
    echo "  FAIL  k-induction: $(failed_labels "$out/slice_prove.log"), see $out/slice_prove.log"
    failures=$((failures + 1))
fi
if prove rtl/common/entry_slice.v slice contract; then
    echo "  pass  bounded check to 12 steps of the contract assertions alone"
else
    echo "  FAIL  contract: $(failed_labels "$out/slice_contract.log"), see $out/slice_contract.log"
    failures=$((failures + 1))
fi
if prove rtl/common/entry_slice.v slice cover; then
    grep -o "reached cover statement entry_slice_props\.[a-z_]* .* step [0-9]*" "$out/slice_cover.log" \
        | sed 's/reached cover statement entry_slice_props\.\([a-z_]*\) .* step \([0-9]*\)/  pass  cover \1 in \2 steps/'
else
    echo "  FAIL  cover: $(failed_labels "$out/slice_cover.log"), see $out/slice_cover.log"
    failures=$((failures + 1))
fi

# Leave the proof undecided by dropping the induction helpers, which must
# fail the check rather than pass it
prove rtl/common/entry_slice.v undecided prove "s/^~contract: read_slang /~contract: read_slang -D CONTRACT_ONLY /"
code=$?
if [ $code -eq 2 ] && grep -q "DONE (UNKNOWN" "$out/undecided_prove.log"; then
    echo "  pass  without the induction helpers the proof is undecided, and the check fails"
else
    echo "  FAIL  proof without the induction helpers gave code $code, see $out/undecided_prove.log"
    failures=$((failures + 1))
fi

echo "== pair testbench"
for seed in 1 2 3; do
    if simulate rtl/common/entry_slice.v pair_seed$seed; then
        echo "  pass  seed $seed: $(grep '^PASS' "$out/pair_seed$seed.log" | cut -d: -f2)"
    else
        echo "  FAIL  seed $seed, see $out/pair_seed$seed.log"
        grep -m5 '^FAIL' "$out/pair_seed$seed.log"
        failures=$((failures + 1))
    fi
done
seed=1
grep '^  ' "$out/pair_seed1.log"

echo "== combinational paths, WIDTH 14"
if paths rtl/common/entry_slice.v paths; then
    grep '^  pass' "$out/paths.log"
else
    cat "$out/paths.log"
    failures=$((failures + 1))
fi

# Planted faults, each with the checks that must catch it
mutate() {
    local name=$1
    shift
    rm -rf "$out/mutants/$name"
    mkdir -p "$out/mutants/$name"
    python3 - rtl/common/entry_slice.v "$out/mutants/$name/entry_slice.v" "$@" <<'PY'
import sys
source, target = sys.argv[1:3]
text = open(source).read()
pairs = sys.argv[3:]
for old, new in zip(pairs[0::2], pairs[1::2]):
    if old not in text:
        sys.exit("mutation site not found: " + old.strip())
    text = text.replace(old, new)
open(target, "w").write(text)
PY
}

declare -A expect
mutate drop_skid "            skid_valid <= 1'b1;" "            skid_valid <= 1'b0;" \
    && expect[drop_skid]="prove contract bench"
mutate skid_kept "            out_valid  <= skid_valid || take;
            skid_valid <= 1'b0;" "            out_valid  <= skid_valid || take;
            skid_valid <= skid_valid;" \
    && expect[skid_kept]="prove contract bench"
mutate swap_order "            skid_data <= in_data;" "            skid_data <= out_data;
            out_data  <= in_data;" \
    && expect[swap_order]="prove contract bench"
mutate reset_valid "            out_valid  <= 1'b0;" "            out_valid  <= 1'b1;" \
    && expect[reset_valid]="prove contract bench"
mutate reset_skid "            skid_valid <= 1'b0;
        end else if (advance)" "            skid_valid <= 1'b1;
        end else if (advance)" \
    && expect[reset_skid]="prove contract bench"
mutate pop_while_empty "            out_valid  <= skid_valid || take;" \
    "            out_valid  <= (skid_valid || take) && (out_valid || !out_pop);" \
    && expect[pop_while_empty]="prove contract bench"
mutate take_when_closed "    wire take    = in_valid && !skid_valid;" "    wire take    = in_valid;" \
    && expect[take_when_closed]="prove contract bench"
mutate half_rate "    assign in_pop = !skid_valid;" "    assign in_pop = !skid_valid && !out_valid;" \
    "    wire take    = in_valid && !skid_valid;" "    wire take    = in_valid && !skid_valid && !out_valid;" \
    && expect[half_rate]="prove contract cover bench"
mutate pop_through "    assign in_pop = !skid_valid;" "    assign in_pop = !skid_valid || out_pop;" \
    && expect[pop_through]="prove contract bench paths"
mutate pop_path_only "    assign in_pop = !skid_valid;" "    assign in_pop = !skid_valid || (out_pop && !out_valid);" \
    && expect[pop_path_only]="paths"
mutate data_bypass "    output reg  [WIDTH-1:0] out_data," "    output wire [WIDTH-1:0] out_data," \
    "    reg  [WIDTH-1:0] skid_data;" "    reg  [WIDTH-1:0] skid_data;
    reg  [WIDTH-1:0] out_word;

    assign out_data = out_valid ? out_word : in_data;" \
    "out_data <= " "out_word <= " \
    && expect[data_bypass]="paths"
names="drop_skid skid_kept swap_order reset_valid reset_skid pop_while_empty take_when_closed half_rate
       pop_through pop_path_only data_bypass"

echo "== planted faults"
declare -A caught_by
missed=0
for name in $names; do
    rtl=$out/mutants/$name/entry_slice.v
    if [ -z "${expect[$name]:-}" ]; then
        echo "  FAIL  $name: mutation not applied"
        missed=$((missed + 1))
        continue
    fi
    caught=""
    broken=""
    for check in prove contract cover bench paths; do
        case $check in
            prove | contract | cover) prove "$rtl" "mut_$name" $check ;;
            bench) simulate "$rtl" "mut_${name}_pair" ;;
            paths) paths "$rtl" "mut_${name}_paths" ;;
        esac
        case $? in
            1) caught="$caught $check"; caught_by[$check]=$(( ${caught_by[$check]:-0} + 1 )) ;;
            2) broken="$broken $check" ;;
        esac
    done
    lost=""
    for check in ${expect[$name]}; do
        [[ " $caught " == *" $check "* ]] || lost="$lost $check"
    done
    if [ -n "$broken" ]; then
        echo "  FAIL    $name: no verdict from$broken"
        missed=$((missed + 1))
    elif [ -n "$lost" ]; then
        echo "  MISSED  $name: passed$lost"
        missed=$((missed + 1))
    else
        echo "  caught  $name by$caught"
    fi
    for check in prove contract cover; do
        [[ " $caught " == *" $check "* ]] && echo "          $check: $(failed_labels "$out/mut_${name}_$check.log")"
    done
    [[ " $caught " == *" bench "* ]] && echo "          bench: $(grep -m1 '^FAIL' "$out/mut_${name}_pair.log")"
    [[ " $caught " == *" paths "* ]] && echo "          paths: $(grep -m1 '^  FAIL' "$out/mut_${name}_paths.log" | sed 's/^ *FAIL *//')"
done
for check in prove contract cover bench paths; do
    echo "  $check caught ${caught_by[$check]:-0} planted faults"
    [ "${caught_by[$check]:-0}" -gt 0 ] || missed=$((missed + 1))
done
failures=$((failures + missed))

if [ $failures -ne 0 ]; then
    echo "FAIL entry_slice unit: $failures failures"
    exit 1
fi
echo "PASS entry_slice unit"

#!/bin/bash
# Murphi model run
#
# usage: run_model.sh MODEL.m BUILD_DIR [MUTANT EXPECTED_TEXT]
# Without MUTANT the model must finish with no error. With MUTANT the planted
# fault must be reported, and the error text must contain EXPECTED_TEXT.

set -u

model=$1
build_dir=$2
mutant=${3:-0}
expected=${4:-}
name=${model##*/}
name=${name%.m}
time_limit=${MURPHI_TIME_LIMIT:-300}
threads=4

# Mutants run on one thread so that the first error found is always the same
if [ "$mutant" != 0 ]; then
  name=${name}_mutant$mutant
  threads=1
fi

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $name: $tool not found (apt-get install rumur)"
    exit 1
  fi
done

mkdir -p "$build_dir"
source_file=$build_dir/$name.src.m
log=$build_dir/$name.log

# Select the planted fault
if ! grep -q '^  MUTANT : 0;$' "$model"; then
  echo "FAIL $name: no MUTANT constant in $model"
  exit 1
fi
sed "s/^  MUTANT : 0;\$/  MUTANT : $mutant;/" "$model" > "$source_file"

# Generate and compile the verifier
echo "$name: generating verifier"
if ! rumur --threads $threads --deadlock-detection stuck \
     --output "$build_dir/$name.c" "$source_file" > "$build_dir/$name.rumur.log" 2>&1; then
  cat "$build_dir/$name.rumur.log"
  echo "FAIL $name: rumur failed"
  exit 1
fi
if [ -s "$build_dir/$name.rumur.log" ]; then
  cat "$build_dir/$name.rumur.log"
  echo "FAIL $name: rumur warnings"
  exit 1
fi
echo "$name: compiling"
if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
     > "$build_dir/$name.cc.log" 2>&1; then
  tail -20 "$build_dir/$name.cc.log"
  echo "FAIL $name: compile failed"
  exit 1
fi

# Run under the time limit, keeping the log free of progress lines
echo "$name: checking (limit ${time_limit} s)"
start=$(date +%s)
timeout $time_limit "$build_dir/$name" 2>&1 | grep --line-buffered -v 'states explored in' > "$log"
status=${PIPESTATUS[0]}
elapsed=$(( $(date +%s) - start ))

summary=$(grep -E '^[[:space:]]*[1-9][0-9]* states, [0-9]+ rules fired in [0-9]+s\.$' "$log" | tail -1 | sed 's/^[[:space:]]*//')

if [ $status = 124 ]; then
  echo "FAIL $name: time limit of $time_limit s reached"
  exit 1
fi

if [ "$mutant" = 0 ]; then
  if [ $status = 0 ] && grep -q '^[[:space:]]*No error found\.$' "$log" && [ -n "$summary" ]; then
    echo "PASS $name: $summary (${elapsed} s wall)"
    exit 0
  fi
  grep -E 'error|failed|not hit|liveness|deadlock' "$log" | head -20
  echo "FAIL $name: exit status $status, see $log"
  exit 1
fi

# A mutant passes this check only when the verifier reports the expected error
if [ $status != 0 ] && grep -q 'error(s) found\.$' "$log"; then
  if grep -q -F -- "$expected" "$log"; then
    echo "CAUGHT $name: \"$expected\" (${elapsed} s wall)"
    exit 0
  fi
  grep -E 'error|failed|liveness|deadlock' "$log" | head -10
  echo "FAIL $name: an error was found, but not \"$expected\""
  exit 1
fi
echo "FAIL $name: planted fault not caught (exit status $status)"
exit 1

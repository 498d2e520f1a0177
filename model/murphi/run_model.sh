#!/bin/sh
# Murphi model check

set -eu

expect=$1
source=$2
out=$3
plant=${4:-}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

if ! command -v rumur > /dev/null; then
  echo "rumur is not installed (apt-get install rumur)"
  exit 1
fi

mkdir -p "$out"
name=$(basename "$source" .m)
model=$source

# Plant the bug in a scratch copy
if [ -n "$plant" ]; then
  name=$(basename "$plant" .sed)
  model=$out/$name.m
  sed -f "$plant" "$source" > "$model"
  if cmp -s "$source" "$model"; then
    echo "$name: FAILED, $plant did not apply to $source"
    exit 1
  fi
  echo "$name: $(sed -n '1s/^# //p' "$plant")"
fi

# Generate and compile the verifier
echo "$name: generating the verifier"
rumur --quiet --threads "$threads" --output "$out/$name.c" "$model"
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# Run it under the time limit
echo "$name: checking, at most $limit s"
start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
states=$(grep -E "states, .* rules fired" "$out/$name.log" | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$//')
grep -E '^[[:space:]]*cover ' "$out/$name.log" | sed "s/^[[:space:]]*/$name: /" || true
echo "$name: ${states:-no state count}, $elapsed s wall"

if [ "$status" -eq 124 ]; then
  echo "$name: FAILED, time-out after $limit s"
  exit 1
fi

# Report the first failed property
failure=$(sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;p;q;}' "$out/$name.log")
if [ -z "$failure" ]; then
  failure=$(grep -m1 'not hit' "$out/$name.log" | sed 's/^[[:space:]]*//' || true)
fi
if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "$name: FAILED, $failure (trace in $out/$name.log)"
    exit 1
  fi
  echo "$name: passed"
else
  if [ "$status" -ne 1 ] || ! grep -q "error trace" "$out/$name.log"; then
    echo "$name: FAILED, the planted bug gave no counterexample"
    exit 1
  fi
  echo "$name: counterexample found as expected, $failure"
fi

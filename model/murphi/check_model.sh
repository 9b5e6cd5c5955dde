#!/bin/sh
set -u

# expected verdict (pass or fail), model source, run name, constants to change
expect=$1
source=$2
name=$3
shift 3
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

if ! command -v rumur > /dev/null 2>&1; then
  echo "$name: FAIL, rumur is not installed" >&2
  exit 1
fi

# MODEL WITH CHANGED CONSTANTS
mkdir -p "$build"
model=$build/$name.m
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$model"; then
    echo "$name: FAIL, no constant $constant in $source" >&2
    exit 1
  fi
  sed -i "s/^  $constant : [^;]*;/  $constant : $value;/" "$model"
done

# VERIFIER
rumur --quiet --colour off --threads "$threads" --value-type int16_t --deadlock-detection off \
  --output "$build/$name.c" "$model" || exit 1
cc -std=c11 -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" || exit 1

# RUN AND JUDGE
# Liveness replaces rumur's deadlock check, because the bounded sender leaves
# every run in a state without further moves.
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 < /dev/null
status=$?
summary=$(grep -E "states, .* rules fired" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no answer within $limit s" >&2
  exit 1
fi
if grep -q "No error found" "$build/$name.log" && [ "$status" -eq 0 ]; then
  verdict=pass
elif grep -q "error(s) found" "$build/$name.log" \
     && { [ "$status" -ne 0 ] || grep -q "^[[:space:]]*cover .* not hit" "$build/$name.log"; }; then
  # The verifier counts a cover that was never reached as an error but exits 0.
  verdict=fail
  reason=$(grep -E -A2 "error trace for the error" "$build/$name.log" | tail -1 | sed "s/^[[:space:]]*//")
  if [ -z "$reason" ]; then
    reason=$(grep -m1 "liveness property" "$build/$name.log" | sed "s/^[[:space:]]*//")
  fi
  if [ -z "$reason" ]; then
    reason=$(grep -m1 "cover .* not hit" "$build/$name.log" | sed "s/^[[:space:]]*//")
  fi
else
  echo "$name: FAIL, unreadable result (exit $status), see $build/$name.log" >&2
  exit 1
fi

if [ "$verdict" = "$expect" ]; then
  echo "$name: as expected ($verdict) $summary ${reason:-}"
  exit 0
fi
echo "$name: FAIL, expected $expect but the model gave $verdict ${reason:-}" >&2
exit 1

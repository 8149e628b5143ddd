#!/bin/sh
# Protocol model check

set -u
model=$1
bug=${2:-0}
expect=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/.." && pwd)/build/model
limit=${LIMIT:-300}
threads=${THREADS:-4}

# The pipeline model has one clock rule that is always enabled, so a deadlock
# there is a state whose every input leads back to itself.
case $model in
messages) deadlock=stuck ;;
pipeline) deadlock=stuttering ;;
*) echo "$model: no such model"; exit 1 ;;
esac

name=$model
if [ "$bug" != 0 ]; then
  name=$model-bug$bug
fi
log=$build/$name.log
mkdir -p "$build" || exit 1

# set the fault switch
sed "s/^  BUG: 0;/  BUG: $bug;/" "$here/$model.m" > "$build/$name.m" || exit 1
if ! grep -q "^  BUG: $bug;" "$build/$name.m"; then
  echo "$name: FAIL, $model.m has no BUG switch"
  exit 1
fi

# generate and compile the verifier
echo "$name: generating the verifier"
rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
  --output "$build/$name.c" "$build/$name.m" || exit 1
echo "$name: compiling"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# run it
echo "$name: checking, limit $limit s, log in $log"
start=$(date +%s)
timeout "$limit" stdbuf -oL "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi
grep 'cover "' "$log"

# judge the result
if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: pass, ${states:-?} states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL (exit $status)"
  grep -A 2 "error trace for the error" "$log"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
  steps=$(grep -c '^Rule .* fired\.$' "$log")
  echo "$name: fault found as expected ($expect), trace of $steps steps, ${states:-?} states in $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\" (exit $status)"
exit 1

#!/usr/bin/env bash
# Build and check the Murphi models with rumur; any error or overrun fails
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/murphi
threads=4
limit=300
failed=0

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found"
    exit 1
  fi
done
mkdir -p "$build"

for model in fetch_pipeline scrub_rate mbist_handshake; do
  log=$build/$model.log

  # The verifier takes its settings at generation time.
  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
      --output "$build/$model.c" "$root/murphi/$model.m" > "$build/$model.rumur.log" 2>&1; then
    cat "$build/$model.rumur.log"
    echo "model: $model FAIL (rumur)"
    failed=1
    continue
  fi
  if ! gcc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
    echo "model: $model FAIL (gcc)"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$model" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "model: $model FAIL (not finished in $limit s)"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    sed -n '/error trace for the error/,+2p' "$log"
    grep -m 1 'liveness property' "$log"
    echo "model: $model FAIL ($states, $seconds s, trace in $log)"
    failed=1
  else
    echo "model: $model PASS ($states, $seconds s)"
  fi
done

exit "$failed"

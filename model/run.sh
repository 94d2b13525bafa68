#!/usr/bin/env bash
# Overlay model checks
set -u

SOURCE=$(cd "$(dirname "$0")" && pwd)
BUILD=${LHT_MODEL_BUILD:-/var/cache/lht-build/model}
THREADS=${LHT_MODEL_THREADS:-8}
LIMIT=300
mkdir -p "$BUILD"

# install the checker if missing
if ! command -v rumur >/dev/null; then
  echo "installing rumur"
  { apt-get update && apt-get install -y rumur; } >/dev/null || exit 1
fi

failures=0
for model in lht_ports lht_pipe; do
  echo "== $model: generating and compiling"
  rumur --quiet --threads "$THREADS" --output "$BUILD/$model.c" "$SOURCE/$model.m" || { echo "FAIL $model (rumur)"; failures=$((failures + 1)); continue; }
  gcc -std=c11 -O2 -mcx16 -o "$BUILD/$model" "$BUILD/$model.c" -lpthread || { echo "FAIL $model (gcc)"; failures=$((failures + 1)); continue; }

  echo "== $model: checking, log in $BUILD/$model.log"
  start=$(date +%s)
  timeout "$LIMIT" "$BUILD/$model" > "$BUILD/$model.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -m1 -o '[0-9]* states, [0-9]* rules fired' "$BUILD/$model.log")

  # report the verdict
  if [ "$status" -eq 124 ]; then
    echo "FAIL $model (ran past $LIMIT s)"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || grep -q 'error(s) found' "$BUILD/$model.log"; then
    grep -m1 -A2 'error trace for the error' "$BUILD/$model.log" | tail -1
    echo "FAIL $model ($states, $seconds s)"
    failures=$((failures + 1))
  else
    echo "PASS $model ($states, $seconds s)"
  fi
done

exit $(( failures > 0 ))

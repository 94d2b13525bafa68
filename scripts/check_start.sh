#!/bin/bash
# Start layout check: the file must have the hash that the record gives
set -o pipefail
record=$1
layout=$2
expected=$(awk 'NF && $1 !~ /^#/ { print $1; exit }' "$record")
if [ -z "$expected" ]; then
  echo "start: FAIL, $record gives no hash"
  exit 1
fi
actual=$(sha256sum "$layout" | cut -d' ' -f1) || { echo "start: FAIL, $layout cannot be read"; exit 1; }
if [ "$actual" != "$expected" ]; then
  echo "start: FAIL, $layout has sha256 $actual, not $expected"
  exit 1
fi
echo "start: $layout is the recorded start layout ($expected)"

#!/bin/bash
# Run that must fail on one check

set -u
check=$1
log=$2
shift 2

# Run and keep the log
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

# Require the named failure
if [ "$status" -eq 0 ]; then
  echo "negative run FAILED: it passed, but check $check should have failed (see $log)"
  exit 1
fi
line=$(grep -m 1 -E "^FAIL .*\[$check\]" "$log")
if [ -z "$line" ]; then
  echo "negative run FAILED: it failed, but not on check $check (see $log)"
  grep -m 3 -E '^FAIL|error' "$log"
  exit 1
fi
echo "negative run failed on check $check as it must: $line"

#!/usr/bin/env bash
# Pass a failed own check only where signoff/pending lists it
set -euo pipefail

key=$1
status=${2:-1}

# Fail a check that could not run, listed or not
if [ "$status" -ne 1 ]; then
  echo "check $key could not run (status $status)"
  exit 1
fi

row=$(grep -E "^${key}[[:space:]]" signoff/pending || true)
if [ -z "$row" ]; then
  echo "check $key failed and signoff/pending does not list it"
  exit 1
fi
echo "check $key failed; listed miss: $row"

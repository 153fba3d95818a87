#!/usr/bin/env bash
# Pass a failed own check only where signoff/pending lists it
set -euo pipefail

key=$1
row=$(grep -E "^${key}[[:space:]]" signoff/pending || true)
if [ -z "$row" ]; then
  echo "check $key failed and signoff/pending does not list it"
  exit 1
fi
echo "check $key failed; listed miss: $row"

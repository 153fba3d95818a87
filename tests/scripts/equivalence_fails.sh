#!/usr/bin/env bash
# Equivalence on a netlist with an inverted output
set -euo pipefail

netlist=${1:-build/flow/synth/canastero_dsm.v}
stages=${2:-build/flow/synth/stages}
work=${3:-build/scripts/failing/equivalence}

if [ ! -f "$netlist" ]; then
  echo "equivalence_fails: no netlist at $netlist"
  exit 2
fi
mkdir -p "$work"

# Replace the ser_valid inverter
python3 - "$netlist" "$work/inverted.v" <<'PATCH'
import re
import sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"\bINV(x\d+)_ASAP7_75t_(SL|R|L)(\s+\S+\s*\(\s*\.Y\(ser_valid\))")
text, count = pattern.subn(r"BUFx2_ASAP7_75t_\2\3", text, count=1)
if count != 1:
    sys.exit("equivalence_fails: no inverter drives ser_valid in the netlist")
open(sys.argv[2], "w").write(text)
print("equivalence_fails: the inverter that drives ser_valid is now a buffer")
PATCH

echo "case inverted_output: running"
status=0
tools/equivalence.sh "$work/inverted.v" "$stages" "$work/job" > "$work/inverted_output.log" 2>&1 || status=$?
if [ "$status" -eq 1 ] && grep -q "equivalence: FAIL the netlist differs" "$work/inverted_output.log"; then
  echo "case inverted_output: passed (status 1, the difference was found)"
  exit 0
fi
echo "case inverted_output: failed (status $status, wanted 1; see $work/inverted_output.log)"
exit 1

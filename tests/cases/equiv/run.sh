#!/bin/bash
# Equivalence of the top's last layout netlist, then of a copy with trace_valid inverted at its
# port: the first must pass and the second fail as not equivalent. Needs the flow's results.
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${CHECKS:-build/checks}/cases/equiv
rm -rf $work && mkdir -p $work

make --no-print-directory -s equiv-top CHECKS=$work/good > $work/good.out 2>&1
status=$?
grep '^equiv' $work/good.out | tail -n 1
if [ "$status" -ne 0 ]; then
  echo "FAILED inverted_trace_valid: the netlist as built does not pass, so the case says nothing"
  echo "0 passed, 1 failed"
  exit 1
fi

# Every reader inside keeps the register's value and only the port sees the inverter.
python3 - $work/good/equiv/laterite_trc/netlist.v $work/inverted_trace_valid.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\(trace_valid\)", "(trace_valid_mutated)", text)
text, declared = re.subn(r"^(\s*output trace_valid;)$",
                         r"\1\n wire trace_valid_mutated;\n INVx1_ASAP7_75t_R mutation (.A(trace_valid_mutated), .Y(trace_valid));",
                         text, count=1, flags=re.M)
if count == 0 or declared != 1:
    sys.exit("no trace_valid port to invert")
open(sys.argv[2], "w").write(text)
PYTHON
[ $? -eq 0 ] || { echo "FAILED inverted_trace_valid: no netlist to mutate"; echo "0 passed, 1 failed"; exit 1; }

output=$(make --no-print-directory -s equiv-top CHECKS=$work/bad EQUIV_TOP_NETLIST=$work/inverted_trace_valid.v 2>&1)
status=$?
echo "$output" | grep '^equiv' | tail -n 1
if [ "$status" -ne 0 ] && echo "$output" | grep -q 'exit 1, not equivalent'; then
  echo "ok inverted_trace_valid: exit $status"
  echo "1 passed, 0 failed"
else
  echo "FAILED inverted_trace_valid: exit $status, wanted not equivalent"
  echo "0 passed, 1 failed"
  exit 1
fi

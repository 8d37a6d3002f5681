#!/bin/bash
# Equivalence of the top's netlist with release 1.1: the netlist as built must pass, a copy with one
# DRAIN_MASK flop loading its inverted D must fail as not equivalent, and a checkout without git
# history must fail before any proof.
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${CHECKS:-build/checks}/cases/equiv_release
netlist=${RELEASE_NETLIST:-build/laterite_trc/synth.v}
rm -rf $work && mkdir -p $work
passed=0
failed=0

# netlist as built
make --no-print-directory -s equiv-release CHECKS=$work/good RELEASE_NETLIST=$netlist > $work/good.out 2>&1
status=$?
grep '^equiv-release:' $work/good.out | tail -n 1
if [ "$status" -ne 0 ]; then
  echo "FAILED inverted_drain_mask: the netlist as built does not pass, so the case says nothing"
  echo "0 passed, 2 failed"
  exit 1
fi

# inverted DRAIN_MASK bit
# The flop keeps its name and clock, and only its D input goes through an inverter, so the register
# resets to 0 and loads the complement of every write.
python3 - $netlist $work/inverted_drain_mask.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
flop = re.compile(r"^(\s*)(\S+_ASAP7_75t_\w+\s+\\u_axi_regs\.drain_mask\[1\]\S*\s*\()(.*?)(\);)", re.M | re.S)
match = flop.search(text)
if not match:
    sys.exit("no flop of drain_mask[1] in the netlist")
pins, count = re.subn(r"\.D\(([^()]*)\)", lambda pin: ".D(drain_mask_mutated)", match.group(3))
if count != 1:
    sys.exit("the drain_mask[1] flop has no single D pin")
source = re.search(r"\.D\(([^()]*)\)", match.group(3)).group(1).strip()
indent = match.group(1)
inverter = (f"{indent}wire drain_mask_mutated;\n"
            f"{indent}INVx1_ASAP7_75t_R mutation (.A({source}), .Y(drain_mask_mutated));\n")
text = text[:match.start()] + inverter + indent + match.group(2) + pins + match.group(4) + text[match.end():]
open(sys.argv[2], "w").write(text)
PYTHON
if [ $? -ne 0 ]; then
  echo "FAILED inverted_drain_mask: no netlist to mutate"
  failed=$((failed + 1))
else
  output=$(make --no-print-directory -s equiv-release CHECKS=$work/bad RELEASE_NETLIST=$work/inverted_drain_mask.v 2>&1)
  status=$?
  echo "$output" | grep '^equiv-release:' | tail -n 1
  if [ "$status" -ne 0 ] && echo "$output" | grep -q '^equiv-release: FAIL .*exit 1, not equivalent'; then
    echo "ok inverted_drain_mask: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED inverted_drain_mask: exit $status, wanted not equivalent"
    failed=$((failed + 1))
  fi
fi

# no git history
output=$(GIT_DIR=$work/no_history make --no-print-directory -s equiv-release CHECKS=$work/no_history \
  RELEASE_NETLIST=$netlist 2>&1)
status=$?
echo "$output" | grep '^equiv-release:' | tail -n 1
if [ "$status" -ne 0 ] && echo "$output" | grep -q '^equiv-release: FAIL (commit .* git history)'; then
  echo "ok no_history: exit $status"
  passed=$((passed + 1))
else
  echo "FAILED no_history: exit $status, wanted a failure on the missing history"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# Splice of routed nets into a layout's DEF: the named nets take the routed wiring and nothing else
# changes, and nets that are missing, unwired or joined to other pins must fail.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/eco_splice
base=tests/cases/eco_spare_map/regs.def
work=${CHECKS:-build/checks}/cases/eco_splice
rm -rf $work && mkdir -p $work
passed=0
failed=0

# $1 case, $2 wanted exit, $3 text the output must hold, then the base, routed DEF and net list
expect() {
  local output status
  output=$(python3 flow/eco/splice_def.py --base $4 --routed $5 --nets $6 --out $work/$1.def 2>&1)
  status=$?
  if [ "$status" -eq "$2" ] && grep -q -- "$3" <<< "$output"; then
    echo "ok $1: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $1: exit $status, wanted $2 with '$3'"
    sed 's/^/   | /' <<< "$output"
    failed=$((failed + 1))
  fi
}

expect good 0 'splice: 2 nets' $base $cases/routed.def $cases/nets.txt

# Every other line of the base must come through as it was, rdata5_old too, which is routed but not named.
python3 - $base $cases/routed.def $work/good.def <<'PY'
import sys
sys.path.insert(0, "flow/eco")
from splice_def import net_blocks

base, routed, out = (open(path).read().splitlines(keepends=True) for path in sys.argv[1:4])
named = {"write_n", "drop_n"}
_, _, base_blocks = net_blocks(base)
_, _, routed_blocks = net_blocks(routed)
_, _, out_blocks = net_blocks(out)
wrong = []
for name, (first, last) in base_blocks.items():
    source, (start, end) = (routed, routed_blocks[name]) if name in named else (base, (first, last))
    if out[out_blocks[name][0]:out_blocks[name][1] + 1] != source[start:end + 1]:
        wrong.append(name)
outside = [line for line in base if not line.startswith((" ", "-"))]
if [line for line in out if not line.startswith((" ", "-"))] != outside or set(out_blocks) != set(base_blocks):
    wrong.append("lines outside the nets")
sys.exit(f"splice result differs: {', '.join(wrong)}" if wrong else 0)
PY
if [ $? -eq 0 ]; then
  echo "ok good_content: two nets routed, the rest as the base"
  passed=$((passed + 1))
else
  echo "FAILED good_content"
  failed=$((failed + 1))
fi

# bad inputs
printf 'write_n\nstatus_n\n' > $work/unrouted.txt
expect unrouted 1 'net status_n is missing from the routed DEF' $base $cases/routed.def $work/unrouted.txt
printf 'write_n\nspare_read\n' > $work/unknown.txt
expect unknown 1 'net spare_read is missing from the base' $base $cases/routed.def $work/unknown.txt
sed '/( 21000 18000 )/d' $cases/routed.def > $work/unwired.def
expect unwired 1 'net drop_n has no wiring in the routed DEF' $base $work/unwired.def $cases/nets.txt
sed 's/^- write_n ( u_write Y )$/- write_n ( u_write Y ) ( u_decoy B )/' $cases/routed.def > $work/other_pins.def
expect other_pins 1 'net write_n joins other pins in the routed DEF' $base $work/other_pins.def $cases/nets.txt
sed 's/^- drop_n ( u_drop_inv Y ) + USE SIGNAL ;$/drop_n ( u_drop_inv Y ) + USE SIGNAL ;/' $base > $work/unread.def
expect unread 1 'unread line .* in NETS: drop_n' $work/unread.def $cases/routed.def $cases/nets.txt

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# Proof that the packer mutant which leaves enable_rise at 0 is equivalent in trc_capture:
# the invariant and the original-against-mutant miter hold by induction once the front gives
# no records while capture is off, and the front is proved to do so after a reset of 3 cycles
# or more. Each sanity task must fail or reach its cover, or the proofs say nothing.
set -uo pipefail
cd "$(dirname "$0")/../../.."
here=tests/formal/packer_mutant
work=build/formal/packer_mutant
rm -rf $work && mkdir -p $work/rtl/capture
cp rtl/capture/*.v $work/rtl/capture/
cp $here/*.sv $here/*.v $here/*.sby $work/

# mutant
sed -e 's/^module trc_packer #(/module trc_packer_mutant #(/' \
    -e 's/wire enable_rise = mrg_enabled & ~prev_enabled;/wire enable_rise = mrg_enabled \& 1'"'"'b0;/' \
    rtl/capture/trc_packer.v > $work/trc_packer_mutant.v
if [ "$(diff rtl/capture/trc_packer.v $work/trc_packer_mutant.v | grep -c '^>')" -ne 2 ]; then
  echo "packer_mutant: FAIL (the mutant's line is no longer in rtl/capture/trc_packer.v)"
  exit 1
fi

failed=0
run() {
  local job=$1 task=$2 wanted=$3
  (cd $work && timeout 3600 sby -f $job.sby $task > ${job}_$task.log 2>&1)
  local status=$?
  local verdict
  verdict=$(grep -o 'DONE ([A-Z]*' $work/${job}_$task.log | tail -n 1 | cut -c7-)
  if [ "$verdict" == "$wanted" ]; then
    echo "ok $job $task: $verdict"
  else
    echo "FAILED $job $task: ${verdict:-no verdict} (exit $status), wanted $wanted"
    failed=$((failed + 1))
  fi
}

run packer_inv prove PASS
run packer_inv reach PASS
run packer_inv unconstrained FAIL
run packer_miter prove PASS
run packer_miter reach PASS
run packer_miter unconstrained FAIL
run front_quiet prove PASS
run front_quiet reach PASS
run front_quiet short_reset FAIL

if [ $failed -ne 0 ]; then
  echo "packer_mutant: FAIL ($failed tasks)"
  exit 1
fi
echo "packer_mutant: PASS"

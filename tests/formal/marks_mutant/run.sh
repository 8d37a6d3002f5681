#!/bin/bash
# Proof that two idle marks mutants are equivalent: one never clears wait_time in a disabled
# group, the other keeps counting wait_time once the request is due
set -uo pipefail
cd "$(dirname "$0")/../../.."
here=tests/formal/marks_mutant
work=build/formal/marks_mutant
rtl=rtl/capture/trc_idle_marks.v
rm -rf $work && mkdir -p $work/rtl/capture
cp rtl/capture/*.v $work/rtl/capture/
cp $here/*.sv $here/*.sby $work/

# mutants
# The first gives the disabled branch the enabled branch's wait_time update, in every group. The
# second lets wait_time count on while due is set, in every channel, with due held as before. The
# broken one only counts to 1, so no request ever becomes due.
make_mutant() {
  local name=$1 lines=$2
  shift 2
  sed -e "s/^module trc_idle_marks #(/module $name #(/" "$@" $rtl > $work/$name.v
  if [ "$(diff $rtl $work/$name.v | grep -c '^>')" -ne $lines ]; then
    echo "marks_mutant: FAIL (the line of $name is no longer found in $rtl)"
    exit 1
  fi
}

make_mutant trc_idle_marks_mutant 2 -e \
  "/count\[channel\] <= 17'd0;/{n;s/wait_time\[channel\] <= 6'd0;/wait_time[channel] <= !waiting ? 6'd0 : due[channel] ? wait_time[channel] : wait_time[channel] + 6'd1;/}"
make_mutant trc_idle_marks_due 3 \
  -e "s/end else if (!due\[channel\]) begin/end else begin/" \
  -e "s/due\[channel\] <= wait_time\[channel\] == 6'd63;/due[channel] <= due[channel] | (wait_time[channel] == 6'd63);/"
make_mutant trc_idle_marks_broken 2 -e \
  "s/wait_time\[channel\] <= wait_time\[channel\] + 6'd1;/wait_time[channel] <= 6'd1;/"

# The reset tasks compare the registers below by name, so a new register needs a line
# there first. transition_written is combinational.
registers=$(sed -nE 's/^ *reg *(\[[^]]*\])? *([a-z_]+).*/\2/p' $rtl | sort | tr '\n' ' ')
if [ "$registers" != "count due group_enable interval_off interval_one request threshold transition_written wait_time " ]; then
  echo "marks_mutant: FAIL (the registers of $rtl are not those that reset_miter.sv compares)"
  exit 1
fi

failed=0
run() {
  local task=$1 wanted=$2
  local start=$(date +%s)
  (cd $work && timeout 600 sby -f marks_miter.sby $task > marks_miter_$task.log 2>&1)
  local status=$?
  local verdict
  verdict=$(grep -o 'DONE ([A-Z]*' $work/marks_miter_$task.log | tail -n 1 | cut -c7-)
  if [ "$status" -eq 124 ]; then
    verdict=TIMEOUT
  fi
  if [ "$verdict" == "$wanted" ]; then
    echo "ok marks_miter $task: $verdict in $(( $(date +%s) - start )) s"
  else
    echo "FAILED marks_miter $task: ${verdict:-no verdict} (exit $status), wanted $wanted"
    failed=$((failed + 1))
  fi
}

run prove PASS
run prove_due PASS
run reach PASS
run reach_due PASS
run reset PASS
run reset_mutant PASS
run reset_due PASS
run broken FAIL

if [ $failed -ne 0 ]; then
  echo "marks_mutant: FAIL ($failed tasks)"
  exit 1
fi
echo "marks_mutant: PASS"

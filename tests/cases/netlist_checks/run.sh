#!/bin/bash
# Netlist checks on small DEFs: the good ones must pass, the bad ones fail for the right reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/netlist_checks
work=${CHECKS:-build/checks}/cases/netlist_checks
passed=0
failed=0

# $1 case, $2 make target, $3 variable naming the DEF, $4 wanted exit (0 or 2), $5 text the log must hold
expect() {
  local name=$1 target=$2 variable=$3 wanted=$4 text=$5
  local output status
  output=$(make --no-print-directory -s $target CHECKS=$work/$name $variable=$cases/$name.def \
    CHECK_TOP_LEFS='$(CHECK_CELL_LEFS)' 2>&1)
  status=$?
  echo "$output" | grep -E 'FAIL|PASS|fault' | head -n 4
  if [ "$status" -eq "$wanted" ] && echo "$output" | grep -q -- "$text"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted $wanted with '$text'"
    failed=$((failed + 1))
  fi
}

# scan enable and test mode
expect buffered_scan_enable check-scan-ports-capture CAP_CHECK_DEF 0 "PASS (2 pins)"
expect registered_scan_enable check-scan-ports-capture CAP_CHECK_DEF 2 \
  "u_flop/SE: sequential cell u_scan_en_q (SDFHx1_ASAP7_75t_R)"
expect inverted_scan_enable check-scan-ports-capture CAP_CHECK_DEF 2 "scan_en arrives inverted"
expect missing check-scan-ports-capture CAP_CHECK_DEF 2 "FAIL (cannot read"

# spare flops: SE tied low passes, SE on scan_en fails, and a tied SE of an ordinary flop still fails
expect spare_scan_enable check-scan-ports-capture CAP_CHECK_DEF 0 \
  "1 spare flop SE pins tied low, left out of the scan-enable check"
expect spare_on_scan_enable check-scan-ports-capture CAP_CHECK_DEF 2 \
  "spare_grid_0_0_sdfhx1_0/SE: spare flop SE is on net scan_en_buffered, driven by u_scan_en_buffer"
expect tied_scan_enable check-scan-ports-capture CAP_CHECK_DEF 2 \
  "u_flop/SE: logic cell u_tie (TIELOx1_ASAP7_75t_R) drives net tie_lo"

# AXI clock gate enable
expect registered_gate_enable check-gate-enable TOP_CHECK_DEF 0 "div_phase reaches the enable through 1 register stages"
expect port_gate_enable check-gate-enable TOP_CHECK_DEF 2 "port div_phase reaches the enable without a register"
expect gated_port_enable check-gate-enable TOP_CHECK_DEF 2 "port div_phase reaches the enable without a register"
expect unphased_gate_enable check-gate-enable TOP_CHECK_DEF 2 "div_phase is not in the fan-in"
expect missing check-gate-enable TOP_CHECK_DEF 2 "FAIL (cannot read"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

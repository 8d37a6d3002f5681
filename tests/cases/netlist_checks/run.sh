#!/bin/bash
# Netlist checks on small DEFs: the good ones must pass, the bad ones fail for the right reason. The
# bad SRAM gate cases are copies of sram_gates.def with one fault each.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/netlist_checks
work=${CHECKS:-build/checks}/cases/netlist_checks
passed=0
failed=0

# $1 case, $2 make target, $3 variable naming the DEF, $4 wanted exit (0 or 2), $5 text the log must hold,
# then more of make's arguments; the DEF is the case's own unless DEF names another
expect() {
  local name=$1 target=$2 variable=$3 wanted=$4 text=$5
  shift 5
  local output status
  output=$(make --no-print-directory -s $target CHECKS=$work/$name $variable=${DEF:-$cases/$name.def} \
    CHECK_TOP_LEFS='$(CHECK_CELL_LEFS)' "$@" 2>&1)
  status=$?
  echo "$output" | grep -E 'FAIL|PASS|fault' | head -n 4 | cut -c1-220
  if [ "$status" -eq "$wanted" ] && echo "$output" | grep -q -- "$text"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted $wanted with '$text'"
    failed=$((failed + 1))
  fi
}

# $1 case: a copy of the SRAM gate case spoilt by the sed expressions that follow
spoil() {
  local name=$1
  shift
  mkdir -p $work
  sed "$@" $cases/sram_gates.def > $work/$name.def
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
expect registered_gate_enable check-gate-enable-top TOP_CHECK_DEF 0 "div_phase reaches the enable through 1 register stages"
expect port_gate_enable check-gate-enable-top TOP_CHECK_DEF 2 "port div_phase reaches the enable without a register"
expect gated_port_enable check-gate-enable-top TOP_CHECK_DEF 2 "port div_phase reaches the enable without a register"
expect unphased_gate_enable check-gate-enable-top TOP_CHECK_DEF 2 "div_phase is not in the fan-in"
expect missing check-gate-enable-top TOP_CHECK_DEF 2 "FAIL (cannot read"

# SRAM clock gates: two SRAMs, one behind a feed buffer and one on ce_in through a buffer
sram="CAP_SRAMS=2"
expect sram_gates check-gate-enable-capture CAP_CHECK_DEF 0 "2 of 2 SRAMs behind a clock gate of their own" $sram
expect sram_gates check-scan-ports-capture CAP_CHECK_DEF 0 "2 SRAM clock pins behind clock gates, 0 on the tree alone"
DEF=$cases/sram_gates.def expect sram_count check-gate-enable-capture CAP_CHECK_DEF 2 \
  "2 instances of fakeram_256x64, not 8"

spoil sram_ungated -e 's/ ( u_bank.g_sram_1.u_macro clk ) ;/ ;/' \
  -e 's/( u_bank.g_sram_1.u_gate CLK ) ;/( u_bank.g_sram_1.u_gate CLK ) ( u_bank.g_sram_1.u_macro clk ) ;/'
DEF=$work/sram_ungated.def expect sram_ungated check-gate-enable-capture CAP_CHECK_DEF 2 \
  "u_bank.g_sram_1.u_macro/clk is driven by port clk, not by a clock gate" $sram
DEF=$work/sram_ungated.def expect sram_ungated_scan check-scan-ports-capture CAP_CHECK_DEF 0 \
  "1 SRAM clock pins behind clock gates, 1 on the tree alone"

spoil sram_gate_tied_se -e 's/ ( u_bank.g_sram_1.u_gate SE ) ;/ ;/' -e 's/( u_tie L ) ;/( u_tie L ) ( u_bank.g_sram_1.u_gate SE ) ;/'
DEF=$work/sram_gate_tied_se.def expect sram_gate_tied_se check-gate-enable-capture CAP_CHECK_DEF 2 \
  "SE is driven by other cell u_tie (TIELOx1_ASAP7_75t_R) through 0 inverters, not by scan_en" $sram
DEF=$work/sram_gate_tied_se.def expect sram_gate_tied_se_scan check-scan-ports-capture CAP_CHECK_DEF 2 \
  "u_bank.g_sram_1.u_gate/SE: logic cell u_tie (TIELOx1_ASAP7_75t_R) drives net tie_lo"

spoil sram_gate_other_enable -e 's/ ( u_bank.g_sram_1.u_gate ENA )//' \
  -e 's/( u_bank.g_sram_0.u_gate ENA )/& ( u_bank.g_sram_1.u_gate ENA )/'
DEF=$work/sram_gate_other_enable.def expect sram_gate_other_enable check-gate-enable-capture CAP_CHECK_DEF 2 \
  "ENA and ce_in are not one net through buffers (ce_0 and ce_1)" $sram

spoil sram_gate_port_enable -e 's/ ( u_bank.g_sram_1.u_gate ENA ) ( u_bank.g_sram_1.u_macro ce_in )//' \
  -e 's/( PIN enable ) ;/( PIN enable ) ( u_bank.g_sram_1.u_gate ENA ) ( u_bank.g_sram_1.u_macro ce_in ) ;/'
DEF=$work/sram_gate_port_enable.def expect sram_gate_port_enable check-gate-enable-capture CAP_CHECK_DEF 2 \
  "port enable reaches the enable without a register" $sram

spoil sram_gate_logic_clock -e 's/u_bank.g_sram_0.u_feed BUFx4_ASAP7_75t_R/u_bank.g_sram_0.u_feed AND2x2_ASAP7_75t_R/'
DEF=$work/sram_gate_logic_clock.def expect sram_gate_logic_clock check-gate-enable-capture CAP_CHECK_DEF 2 \
  "u_bank.g_sram_0.u_macro/clk is driven by gate cell u_bank.g_sram_0.u_feed (AND2x2_ASAP7_75t_R)" $sram
DEF=$work/sram_gate_logic_clock.def expect sram_gate_logic_clock_scan check-scan-ports-capture CAP_CHECK_DEF 2 \
  "u_bank.g_sram_0.u_macro/clk: logic cell u_bank.g_sram_0.u_feed (AND2x2_ASAP7_75t_R) in the clock path"

spoil sram_shared_gate -e 's/ ( u_bank.g_sram_1.u_macro clk ) ;/ ;/' \
  -e 's/( u_bank.g_sram_0.u_feed A ) ;/( u_bank.g_sram_0.u_feed A ) ( u_bank.g_sram_1.u_macro clk ) ;/'
DEF=$work/sram_shared_gate.def expect sram_shared_gate check-gate-enable-capture CAP_CHECK_DEF 2 \
  "u_bank.g_sram_1.u_macro shares the clock gate u_bank.g_sram_0.u_gate with u_bank.g_sram_0.u_macro" $sram

# seven AND gates in a row between the registers and gate 0
deep=$work/sram_gate_deep_enable.def
python3 - $cases/sram_gates.def $deep <<'CHAIN'
import sys
text = open(sys.argv[1]).read()
cells = ''.join(f'  - u_bank.deep_{i} AND2x2_ASAP7_75t_R ;\n' for i in range(7))
nets = ''.join(f'  - deep_{i} ( u_bank.deep_{i} Y ) ( u_bank.deep_{i + 1} A ) ( u_bank.deep_{i + 1} B ) ;\n' for i in range(6))
text = text.replace('COMPONENTS 13 ;', 'COMPONENTS 20 ;').replace('END COMPONENTS', cells + 'END COMPONENTS')
text = text.replace('NETS 18 ;', 'NETS 24 ;').replace('END NETS', nets + 'END NETS')
text = text.replace('( u_bank.decode_0 Y ) ( u_bank.g_sram_0.u_gate ENA ) ( u_bank.ce_buffer A )',
                    '( u_bank.deep_6 Y ) ( u_bank.g_sram_0.u_gate ENA ) ( u_bank.ce_buffer A )')
text = text.replace('( u_bank.decode_0 A )', '( u_bank.decode_0 A ) ( u_bank.deep_0 A )')
text = text.replace('( u_bank.decode_0 B )', '( u_bank.decode_0 B ) ( u_bank.deep_0 B )')
open(sys.argv[2], 'w').write(text)
CHAIN
DEF=$deep expect sram_gate_deep_enable check-gate-enable-capture CAP_CHECK_DEF 2 \
  "enable logic 7 cells deep, deeper than 6" $sram

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

# laterite_trc, both modes at once for placement, tree and repair (ps, fF)
# scan_en and test_mode stay free here so that repair sees shift paths too.

set here [file dirname [info script]]
source [file join $here ports.sdc]

# clocks
create_clock -name core_clk -period 709 [get_pins u_sampler/pll_clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# AXI clock
# The gate passes every other core pulse, so axi_clk rises on core edges 1, 5, 9 and so on.
# A flat netlist names the gate's cell u_axi_clock_gate.u_icg, a hierarchical one u_axi_clock_gate/u_icg.
set axi_gate_out [get_pins -quiet u_axi_clock_gate.u_icg/GCLK]
if {[llength $axi_gate_out] == 0} {
  set axi_gate_out [get_pins u_axi_clock_gate/u_icg/GCLK]
}
create_generated_clock -name axi_clk -source [get_pins u_sampler/pll_clk] -master_clock core_clk -edges {1 2 5} $axi_gate_out

# The clock mux passes either the PLL clock or scan_clk, never both, so paths between them are not timed.
set_clock_groups -logically_exclusive -group {core_clk axi_clk} -group {scan_clk}

source [file join $here .. common.sdc]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
source [file join $here chip_edge.sdc]
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set scan_outside [at_mean_arrival scan_clk]

# AXI4-Lite on axi_clk
chip_input_delays $axi_outside $axi_inputs 0 700
chip_output_delays $axi_outside $axi_outputs 0 700

# trace stream on core_clk
chip_input_delays $core_outside $trace_inputs 0 280
chip_output_delays $core_outside $trace_outputs 0 300

# chip controls on core_clk
chip_input_delays $core_outside $chip_inputs 0 280

# scan chains
# Hold at scan_in counts from scan_clk at the port, as in the shift mode. Each chain input goes to a
# latch that is open while the clock is high, which closes half a period after the edge that
# launched the bit, so hold there needs no delay cells. Setup borrows up to that closing edge.
set_input_delay -clock scan_clk -max 2500 $scan_inputs
set_input_delay -clock scan_clk -min 0 $scan_inputs
chip_input_delays $core_outside $scan_inputs 0 280 -add_delay
set_output_delay {*}$scan_outside -max 2000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs
chip_output_delays $core_outside $scan_outputs 0 300 -add_delay

# Chains shift on scan_clk alone. On core_clk the partitions' flops take D and never scan_in, so
# the half-cycle paths from the lockup latches into the partitions' scan_in pins are false there.
# The same paths on scan_clk stay timed.
set_false_path -from [get_clocks core_clk] -to [get_pins {u_capture_*/scan_in[*]}]

# scan enable, switched only between shifts
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

source [file join $here pll_lock.sdc]

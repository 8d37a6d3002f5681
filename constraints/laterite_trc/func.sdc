# laterite_trc, functional mode (ps, fF)

set here [file dirname [info script]]
source [file join $here ports.sdc]

# core clock from the sampler's PLL
create_clock -name core_clk -period 709 [get_pins u_sampler/pll_clk]

# PLL reference
# The reference runs at the core rate and reaches only the sampler, which has no timing arc from it. It is
# declared so that the reference period the PLL needs is stated beside the clock it produces.
create_clock -name pll_ref -period 709 [get_ports pll_ref]

# AXI clock
# The gate passes every other core pulse, so axi_clk rises on core edges 1, 5, 9 and so on.
# A flat netlist names the gate's cell u_axi_clock_gate.u_icg, a hierarchical one u_axi_clock_gate/u_icg.
set axi_gate_out [get_pins -quiet u_axi_clock_gate.u_icg/GCLK]
if {[llength $axi_gate_out] == 0} {
  set axi_gate_out [get_pins u_axi_clock_gate/u_icg/GCLK]
}
create_generated_clock -name axi_clk -source [get_pins u_sampler/pll_clk] -master_clock core_clk -edges {1 2 5} $axi_gate_out

# Functional mode: the clock mux passes pll_clk and the scan flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here .. common.sdc]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
source [file join $here chip_edge.sdc]
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# AXI4-Lite on axi_clk
chip_input_delays $axi_outside $axi_inputs 0 700
chip_output_delays $axi_outside $axi_outputs 0 700

# trace stream on core_clk
chip_input_delays $core_outside $trace_inputs 0 280
chip_output_delays $core_outside $trace_outputs 0 300

# chip controls on core_clk
chip_input_delays $core_outside $chip_inputs 0 280

# scan chains, idle in this mode
chip_input_delays $core_outside $scan_inputs 0 280
chip_output_delays $core_outside $scan_outputs 0 300

# scan hops into the partitions
# In this mode scan_en is 0, so the partitions' flops take D and never scan_in, and the
# half-cycle paths from the lockup latches into the partitions' scan_in pins carry nothing.
# The shift mode times the same paths on scan_clk.
set_false_path -from [get_clocks core_clk] -to [get_pins {u_capture_*/scan_in[*]}]

source [file join $here pll_lock.sdc]

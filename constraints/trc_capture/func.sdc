# trc_capture, functional mode (ps, fF)

set here [file dirname [info script]]
source [file join $here ports.sdc]

# core clock from the top's tree
create_clock -name core_clk -period 709 [get_ports clk]

# Functional mode: the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here .. common.sdc]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# boundary to the S1 station, a short hop
set_input_delay {*}$core_outside -max 250 $boundary_inputs
set_input_delay {*}$core_outside -min 30 $boundary_inputs
set_output_delay {*}$core_outside -max 250 $boundary_outputs
set_output_delay {*}$core_outside -min 0 $boundary_outputs

# scan chains, idle in this mode
set_input_delay {*}$core_outside -max 250 $scan_inputs
set_input_delay {*}$core_outside -min 30 $scan_inputs
set_output_delay {*}$core_outside -max 250 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

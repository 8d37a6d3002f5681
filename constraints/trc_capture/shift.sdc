# trc_capture, scan shift mode (ps, fF)

set here [file dirname [info script]]
source [file join $here ports.sdc]

# shift clock through the top's tree
create_clock -name scan_clk -period 5000 [get_ports clk]

# Shift mode: the scan flops take SI and every clock gate passes.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $here .. common.sdc]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$scan_outside -max 2000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 2000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# boundary ports, at the shift pace
set_input_delay {*}$scan_outside -max 2000 $boundary_inputs
set_input_delay {*}$scan_outside -min 0 $boundary_inputs
set_output_delay {*}$scan_outside -max 2000 $boundary_outputs
set_output_delay {*}$scan_outside -min 0 $boundary_outputs

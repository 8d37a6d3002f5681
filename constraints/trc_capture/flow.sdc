# trc_capture, both modes at once for placement, tree and repair (ps, fF)
# scan_en and test_mode stay free here so that repair sees shift paths too.

set here [file dirname [info script]]
source [file join $here ports.sdc]

# clocks
# Both clocks arrive on clk, one in each mode, so they never meet on a path.
create_clock -name core_clk -period 709 [get_ports clk]
create_clock -name scan_clk -period 5000 -add [get_ports clk]
set_clock_groups -physically_exclusive -group {core_clk} -group {scan_clk}

source [file join $here .. common.sdc]

# drivers and loads
# The clock port has no driving cell, so the block's timing views carry none of it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set scan_outside [at_mean_arrival scan_clk]

# boundary to the S1 station, a short hop
set_input_delay {*}$core_outside -max 250 $boundary_inputs
set_input_delay {*}$core_outside -min 30 $boundary_inputs
set_output_delay {*}$core_outside -max 250 $boundary_outputs
set_output_delay {*}$core_outside -min 0 $boundary_outputs

# The same ports also shift, with their inputs timed from scan_clk down to 0 ps, so repair
# must see that hold check too.
set_input_delay {*}$scan_outside -max 2000 -add_delay $boundary_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $boundary_inputs
set_output_delay {*}$scan_outside -max 2000 -add_delay $boundary_outputs
set_output_delay {*}$scan_outside -min 0 -add_delay $boundary_outputs

# scan chains
set_input_delay {*}$scan_outside -max 2000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_input_delay {*}$core_outside -max 250 -add_delay $scan_inputs
set_input_delay {*}$core_outside -min 30 -add_delay $scan_inputs
set_output_delay {*}$scan_outside -max 2000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs
# The top passes each scan output through a buffer of its own to a port with 300 ps of output
# delay, and the partition's registers run up to 60 ps behind the top's at SS, so the flow asks
# 150 ps more of these paths than the partition's budget.
set_output_delay {*}$core_outside -max 400 -add_delay $scan_outputs
set_output_delay {*}$core_outside -min 0 -add_delay $scan_outputs

# scan enable, switched only between shifts
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

# laterite_trc, scan shift mode (ps, fF)

set here [file dirname [info script]]
source [file join $here ports.sdc]

# shift clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Shift mode: the clock mux passes scan_clk to the whole tree and the scan flops take SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $here .. common.sdc]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# chain inputs
# No PLL deskews scan_clk, so hold at scan_in is taken against the clock at the port, with the
# tree's real insertion delay. The 2500 ps maximum is the 2000 ps budget plus room for up to
# 500 ps of insertion, so setup stays no easier than 2000 ps from the mean arrival.
set_input_delay -clock scan_clk -max 2500 $scan_inputs
set_input_delay -clock scan_clk -min 0 $scan_inputs

# other ports at the tester's pace
set other_inputs [concat $axi_inputs $trace_inputs $chip_inputs]
set_input_delay {*}$scan_outside -max 2000 $other_inputs
set_input_delay {*}$scan_outside -min 0 $other_inputs
set_output_delay {*}$scan_outside -max 2000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

source [file join $here pll_lock.sdc]

# The functional constraints with 500 ps of setup uncertainty, which no layout meets
source [file join [file dirname [info script]] .. .. .. .. constraints laterite_trc func.sdc]
set_clock_uncertainty -setup 500 [all_clocks]

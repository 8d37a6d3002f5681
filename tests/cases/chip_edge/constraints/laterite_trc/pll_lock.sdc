# PLL lock of laterite_trc

# pll_lock comes from the PLL with no clock and feeds only a synchronizer, so its wire is bounded
# to one core period and has no hold check.
set_max_delay -ignore_clock_latency 709 -from [get_pins u_sampler/pll_lock]
set_false_path -hold -from [get_pins u_sampler/pll_lock]

set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(load)" {1e+08 0.1}
set "::so::activity(clkbuf_0_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(u_gate.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_gate.u_icg.GCLK)" {2e+08 0.05}
set "::so::activity(u_bank.g_bank\[0\].u_sram_gate.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_bank.g_bank\[0\].u_sram_gate.u_icg.GCLK)" {2.5e+08 0.0625}
set "::so::activity(u_bank.g_bank\[0\].clkbuf_gated.A)" {2.5e+08 0.0625}
set "::so::activity(u_bank.g_bank\[0\].clkbuf_gated.Y)" {2.5e+08 0.0625}
set "::so::activity(u_bank.g_bank\[0\].u_macro.clk)" {2.5e+08 0.0625}
set "::so::activity(u_count.value\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_count.value\[0\]\$_DFF_P_.QN)" {1e+09 0.5}
set "::so::activity(u_count.value\[1\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_count.value\[1\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_hold.data\$_DFFE_PP_.CLK)" {2e+08 0.05}
set "::so::activity(u_hold.data\$_DFFE_PP_.QN)" {0 1}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {}
}

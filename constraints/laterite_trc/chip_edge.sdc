# Functional port budgets of laterite_trc against the chip's edge (ps)

# The PLL locks the sampler's clock pin to pll_ref, which is the chip's edge, while sign-off counts
# port budgets from the register nearest the mean arrival. The sampler's pin lies a few tens of ps
# from that register, so each side of a budget is set from whichever of the two is stricter: the
# later one for an input's latest arrival and an output's hold, the earlier one for an input's hold
# and an output's setup. Late arrivals set the setup sides and early ones the hold sides.
set chip_edge_pin [get_pins u_sampler/clk]

# late and early offsets of the chip's edge after the reference register, 0 before the tree
proc chip_edge_offsets {reference} {
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    return {0.0 0.0}
  }
  set register [lindex $reference [expr {$at + 1}]]
  worst_slack -max
  set late [expr {[get_property $::chip_edge_pin arrival_max_rise] - [get_property $register arrival_max_rise]}]
  set early [expr {[get_property $::chip_edge_pin arrival_min_rise] - [get_property $register arrival_min_rise]}]
  return [list $late $early]
}

proc chip_input_delays {reference ports min max args} {
  lassign [chip_edge_offsets $reference] late early
  set_input_delay {*}$reference -max [expr {$max + max($late, 0.0)}] {*}$args $ports
  set_input_delay {*}$reference -min [expr {$min + min($early, 0.0)}] {*}$args $ports
}

proc chip_output_delays {reference ports min max args} {
  lassign [chip_edge_offsets $reference] late early
  set_output_delay {*}$reference -max [expr {$max - min($late, 0.0)}] {*}$args $ports
  set_output_delay {*}$reference -min [expr {$min - max($early, 0.0)}] {*}$args $ports
}

# Netlist of a saved layout stage (NETLIST_ODB) for the equivalence check (NETLIST_FILE)

foreach name {NETLIST_ODB NETLIST_FILE} {
  if {![info exists ::env($name)]} {
    puts stderr "equiv_netlist: $name is not set"
    exit 1
  }
}
read_db $::env(NETLIST_ODB)

# Taps and end caps have no logic and no signal pins.
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(NETLIST_FILE)
exit 0

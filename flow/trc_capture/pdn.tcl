# Power grid of trc_capture: rails on M1 and M2, straps on M5 and M6, block pins on M6

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# M1 and M2 follow the cells' rails, whose width and 0.54 um pitch the cells fix. The M5 straps
# come every 5.4 um (20 rows), so each SRAM is crossed three times by each supply; the 1 um offset
# keeps every strap pair either wholly on an SRAM's M4 rails or clear of them. M6 is the
# partition's top layer and carries the pins that the top's grid lands on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply rails are M4, under the M5 straps of the core grid. The halo may not reach the
# rows, which stop 1.08 um above and below each macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $sram_halo_y $sram_halo_y $sram_halo_y $sram_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

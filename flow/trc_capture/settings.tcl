# Layout settings of trc_capture, by stage

set design trc_capture
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)

# floorplan
# The partition stands on the spine with its long side vertical. The core is 740 rows tall, so
# that four SRAMs of 42 um stack in one column with channels under the 12 um limit.
set core_rows 740
set core_utilization 0.62
# The die's width is frozen at release 1.1's, which the top's floorplan and the partition's
# abstract are built on.
set frozen_die_width 118.098
# Pins sit on the die edge and need no ring. A margin of 2.16 um puts the core's corner where
# rows and M4 tracks meet, so the SRAMs' pins land on tracks.
set core_margin 2.16

# SRAMs
# Two columns of four along the west edge, mirrored so that their pins face east. A row pitch of
# 51.84 um puts every macro on a multiple of 2.16 um, where M4 tracks and rows meet, and leaves
# 9.84 um channels. The columns stand 27 um apart, five strap pitches, so that the M5 straps
# cross both alike and none lands on a macro's edge. The 10.28 um gap between them is where the
# west column's pins climb to M6 over the east one.
set sram_master fakeram_256x64
set sram_pitch_y 51.84
set sram_column_gap 10.28
# Rows stop 2.16 um short of a macro's side, which keeps the pin escapes free of cells.
set sram_halo_x 2.16
set sram_halo_y 1.08

# taps
# The kit's latch-up rule allows 25 um between taps.
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# pins
# East edge only, by interface, from the south. The samples start 60 um up, clear of the top's
# sampler, its halo and station S0 beside the near pair of partitions. Nothing may stand below
# 60 um, because the top cannot reach a pin there past the sampler's keep-out, so the scan ports
# go to the north end, each chain's ends side by side.
set pin_layers {M4 M6}
set pin_bands {
  smp    60.0  128.0
  drain  130.0 176.0
  config 178.0 192.0
  scan   193.0 198.0
}
set pin_depth 0.3

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# No chain may end on the first stage of a synchronizer, which the crossing check rejects. The
# partition has none today; the pattern is trc_sync2's first stage.
set scan_sync_first_stage {*u_lock_sync*stage1*}

# placement
# A density just above the floorplan's utilization spreads the cells evenly and leaves the
# channels by the SRAMs for hold buffers.
set place_density 0.68
# Repair aims a little past zero so that the tree and routing have something to spend.
set setup_margin 10

# The specification's share of SLVT cells, which synthesis checks too
set slvt_limit 0.32

# cells kept out of every repair
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7_* *xp33_ASAP7_*}

# spare cells
# A group is a tie cell and this kit, with every input tied low and the outputs open. One group
# stands in each region of the grid over the logic rows east of the SRAM columns, and two more at
# the register median of each control unit. The plan derives the counts and the reach.
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_kit {
  INVx2_ASAP7_75t_L    2
  NAND2xp5_ASAP7_75t_L 2
  NOR2xp67_ASAP7_75t_L 2
  AOI21xp5_ASAP7_75t_L 1
  OAI21xp5_ASAP7_75t_L 1
  AOI22xp5_ASAP7_75t_L 1
  OAI22xp5_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L    1
  SDFHx1_ASAP7_75t_R   1
}
set spare_area {48.06 2.16 115.94 201.69}
set spare_grid {4 10}
set spare_units {
  detect {u_front.u_detect.*}
  marks  {u_front.u_marks.*}
  merge  {u_front.s2_phase_total* u_front.s2_kept* u_front.s3_kept* u_front.s3_total* u_front.s4_* u_front.mrg_*}
  packer {u_packer.*}
  bank   {u_bank_ctrl.*}
}
set spare_unit_groups 3
set spare_unit_spacing 3.0
set spare_unit_reach 10.0

# clock tree
# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5 with 19, so the tree is
# built and timed with M5's values. LVT buffers keep the insertion short without adding to the
# SLVT count. The tree is built to a slew of 50 ps at SS, 10 ps under the sign-off limit, which
# leaves room for the spare flops and wire that a metal-only fix may hang on a leaf.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60
set clock_slew_target 50
# The read-ahead buffer's eight clock gates sit mid-height and clock registers along the whole
# partition, so their trunks run 90 um each way. Left unbuffered they reach 73 ps of slew at SS.
set clock_buffer_distance 50
# Sign-off holds the registers on port paths to 30 ps of the mean clock arrival at every corner.
set port_skew_limit 30
set sram_clock_pin clk
# Each SRAM's own clock gate stands beside its clock pin and drives it directly, in place of the
# tree's strongest buffer there.
set gate_clock_pin CLK
set sram_gate_master ICGx8DC_ASAP7_75t_L
set sram_gate_offset 3.0

# timing repair behind the tree
# Hold is repaired at SS and FF together. Extraction of the routed wires takes about 6 ps off
# what repair on the global routes leaves at FF, and the top's flat timing reads hold inside a
# partition a few picoseconds worse again. With 15 ps, sign-off read 6.9 ps at FF on the SRAMs'
# 50 ps of hold at wd_in, whose clock now comes through a gate, so the margin is 20 ps.
set repair_corners {SS FF}
set hold_margin 20

# global routing
# The sample pins crowd the east edge, and at the foot of their band (x 100 to 130 um, y 60 to
# 80 um) the routes turn north and south on the vertical layers. At a merge width of 8, with the
# platform's quarter held back on every layer, 450 tracks overflowed there, all on M3 and M5 and
# each beside free tracks. Holding back 15% on those two left 27, and detailed routing converged
# in the same six passes. At a width of 5 both settings leave under ten.
set global_route_adjustments {M2-M6 0.25 M3 0.15 M5 0.15}

# fill
# Decap cells carry M1 shapes, so the rows are filled before detailed routing, not after. Every
# threshold flavour has its own fill, because a gap takes the implant of its neighbours.
set filler_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$vt
  }
}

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
# sampler, its halo and station S0 beside the near pair of partitions. The scan ports take the
# stretch below them, each chain's ends side by side; the chains are cut to fit after placement.
set pin_layers {M4 M6}
set pin_bands {
  scan   4.0   58.0
  smp    60.0  128.0
  drain  130.0 176.0
  config 178.0 198.0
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
set scan_sync_first_stage {*u_stage1}

# placement
# A density just above the floorplan's utilization spreads the cells evenly and leaves the
# channels by the SRAMs for hold buffers.
set place_density 0.68
# Repair aims a little past zero so that the tree and routing have something to spend.
set setup_margin 10

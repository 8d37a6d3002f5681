# Layout settings of laterite_trc, by stage

set design laterite_trc
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)

# views of the two blocks
set capture_lef $::env(CAPTURE_DIR)/trc_capture.lef
set capture_lib $::env(CAPTURE_DIR)/trc_capture_SS.lib
set sampler_lef $::env(SAMPLER_DIR)/trc_sampler.lef
set sampler_lib $::env(SAMPLER_DIR)/trc_sampler_SS.lib
set capture_master trc_capture
set sampler_inst u_sampler

# floorplan
# West column R0, east column mirrored so that every partition shows its pin edge to the spine.
set capture_places {
  u_capture_sw west south
  u_capture_se east south
  u_capture_nw west north
  u_capture_ne east north
}
# The sampler's halo sets the spine: 120 um of macro and 6 um each side.
set sampler_halo 6.0
# The sampler stands two rows above the die's south edge. Each probe and pll_ref port lies on the
# edge under its sampler pin, and the router joins the two by a straight 0.3 um wire on the pin's
# layer, which extraction then sees; a port drawn on the pin itself had no wire and no parasitics.
set sampler_edge_gap 0.54
# Plain channels may be 12 um at most (the specification's limit). The north copies stand on
# the 0.192 um period of the M4 and M6 tracks, so that their edge pins land on our tracks.
set channel_max 12.0
set block_grid_y 0.192
# Sites are 0.054 um wide. The sampler's pins sit on M3, M5 and M7 tracks from its own
# origin, and 0.576 um is the common period of those three layers.
set site_grid_x 0.054
set sampler_grid_x 0.576

# station S0
# Its rows run from the sampler's halo (51.54 um) to 60 um, where the near pair's sample pins
# start. The 2,048 scan flops take about 740 um2 of the 1,010 um2 there.
set s0_pattern u_station_s0*
set s0_band_top 60.0

# pins
# Release 1.2 keeps release 1.1's pins; an empty name lets the pin placer decide.
set release_pins releases/laterite_trc_1.1.def
# North edge, by interface from west to east, within the spine's rows. Each band gets a share
# of the edge for its ports plus ten more, so that the small bands are not crowded, and the pin
# placer spreads the band over it. The pins are on M3 because the grid's M5 straps run to the
# die edge, where the pin placer, which runs before the grid, put M5 pins on top of them.
set pin_layers_h M4
set pin_layers_v M3
# The via stacks from the rails to the M5 straps hold M3 too, so no pin may stand within 0.2 um
# of a strap pair.
set pin_strap_clearance 0.2
set pin_bands {axi trace control scan}
set pin_band_gap 1.0
set pin_band_pad 10
set pin_band_depth 6.0
set pin_band_density 50

# taps
# Rows stop 6 um from every block: the sampler's halo, and room at the partitions' pin edges.
# The 12 um channels between the rows of partitions are left without rows, since a row that
# short gets no tap.
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# routing
# M7 is shared with the chip: every third track (index 2 of each group of three, counted from
# the die's west edge) has no track of ours. M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7
set m7_track_offset 0.016
set m7_track_pitch 0.064
set m7_reserved_period 3
set m7_reserved_index 2

# power
# M5 straps, a VDD and VSS pair every 5.4 um
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
# Bumps at an assumed 40 um pitch over the outline, centred on the die, VDD and VSS in a
# checkerboard. Each column has a VDD strap 4 um west of the bump centre and a VSS strap 4 um
# east on M9, and another pair halfway between columns, so that every bump sits over a strap of
# its net. M8 carries VDD and VSS straps alternating every 3 um. M8 and M9 are ours for power
# alone, so the straps take the widest 2 um. With 1.6 um straps, a pair every 40 um on M9 and
# every 20 um on M8, the drop read 9.4% on VDD and 14.6% on VSS.
set bump_pitch 40.0
set bump_strap_offset 4.0
set top_strap_width 2.0
# A second VDD and VSS pair on M9 stands in the free 10 um between the bump straps, VDD 8 um east
# of a bump column and VSS 4 um further, which takes the vertical resistance of the top straps
# down by 44%. At 2 um wide, with 2 um gaps, the grid left the pair out, so it is 1.6 um wide.
set m9_inner_pair_offset 8.0
set m9_inner_pair_step 4.0
set m9_inner_strap_width 1.6
set m8_strap_pitch 6.0
set m8_strap_offset 1.5
# VDDA takes the two columns over the sampler's west and east thirds, in the two lowest rows,
# on its own M9 strap between that column's VDD and VSS straps. The bump between them in the
# lowest row is VSS, the sampler's return: with the nearest VSS bumps 47 um north of it, the
# sampler read 5.7% of drop on VSS.
set vdda_bump_columns {west east}
set vdda_bump_rows 2
set vdda_strap_width 1.6
# Wider, it stood too near the 2 um VDD and VSS straps beside it and the grid left it out.
# Over the sampler its own grid runs VDDA and VSS on M8, 2 um wide and alternating every 3 um.
set sampler_strap_width 2.0

# scan
# Each top chain passes its own segment first, then the partitions in this order.
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_sync_first_stage {*u_sync*meta* *sync*stage1*}
set scan_partition_order {u_capture_sw u_capture_se u_capture_nw u_capture_ne}
set scan_lockup_master DLLx1_ASAP7_75t_R
# The retiming latch and the scan_in port buffer are SLVT, and the latch has four RVT clock
# buffers of its own, which clock it late enough that scan_in's 280 ps functional budget holds
# into it at SS also in the flat timing of both levels, whose reference register lies later than
# this level's.
set scan_retime_master DHLx1_ASAP7_75t_SL
set scan_port_buffer BUFx2_ASAP7_75t_SL
set scan_band 2.16

# cells kept out of every repair
# HB4xp67 is kept out too. Placed flipped (FS) among the port registers under the north pins,
# it left an M1 corner spacing fault at the same spot inside the cell in five places, which no
# padding cured. Hold repair has HB1 to HB3 for the same work.
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7_* *xp33_ASAP7_* HB4xp67_ASAP7_75t_*}

# placement
set place_density 0.55
set port_buffer BUFx2_ASAP7_75t_R
set analog_ports {probe* pll_ref}
set setup_margin 10

# spare cells
# The same kit as the partition's, one group in each region of the grid over the spine's rows and
# two more at the register median of the drain arbiter and of the register block.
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
set spare_area {124.146 51.84 244.404 419.85}
set spare_grid {3 9}
set spare_units {
  arbiter   {u_drain_arbiter.*}
  registers {u_axi_regs.*}
}
set spare_unit_groups 3
set spare_unit_spacing 3.0
set spare_unit_reach 10.0

# clock tree
# As in the partition, the tree runs on M5 with LVT buffers. The sampler's clock pin comes off
# the net for the build and is then fed by a copy of the S0 leaf buffer nearest to it.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60
# The builder aims below the limit so that the top keeps its margin with the spares in place.
set clock_slew_target 48
set retime_pattern scan_retime_*
set retime_clock_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set sampler_clock_pin clk

# timing repair behind the tree
set repair_corners {SS FF}
set hold_margin 10

# threshold swap behind the router
# The flat timing of both levels counts the port budgets from the mean clock arrival of all
# registers, the partitions' included, and gives the paths from trace_ready about 10 ps less than
# this level's view of them. Cells on the paths from these inputs that have less than the margin
# at SS take SLVT, the HB hold buffers excepted. A swap that leaves a hold path through the cell
# under the hold margin at FF goes back.
set vt_swap_inputs {trace_ready sync_in rst_n div_phase}
set vt_swap_setup_margin 20
set vt_swap_keep {HB*}
set vt_swap_rounds 3

# fill
# Each threshold flavour needs fill of its own, or the rows of its cells stay open.
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

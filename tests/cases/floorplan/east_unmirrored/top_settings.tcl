# Top settings for a floorplan of 20 x 30 um partitions round a 10 x 4 um sampler

set sampler_inst u_sampler
set sampler_halo 6.0
set sampler_edge_gap 0.0
set channel_max 12.0
set capture_places {
  u_capture_sw west south
  u_capture_se east south
  u_capture_nw west north
  u_capture_ne east north
}
set signal_layers M2-M7
set clock_layers M4-M7
set m7_track_offset 0.016
set m7_track_pitch 0.064
set m7_reserved_period 3
set m7_reserved_index 2
set scan_chain_count 1

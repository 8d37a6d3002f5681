# Top settings of the abstract cases: the small floorplan of the south_gap cases

set design laterite_trc
set sampler_inst u_sampler
set sampler_halo 6.0
set m7_track_offset 0.016
set m7_track_pitch 0.064
set m7_reserved_period 3
set m7_reserved_index 2

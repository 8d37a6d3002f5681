tb/trc_sampler_feed.sv
tb/trc_ref_model.sv
tb/models/trc_sampler.v
tb/models/fakeram_256x64.v
tb/laterite_trc_tb.sv

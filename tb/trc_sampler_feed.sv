package trc_sampler_feed;

  // phase words for the next clk rise, probe n in entry n
  logic [7:0] word [256];

  logic lock = 1'b0;

  // clk rises seen by the model
  longint unsigned launches = 0;

endpackage

include = ["signoff/laterite_trc.limits.toml", "signoff/laterite_trc.power.toml"]
name = "laterite_trc_eco"
design = "designs/laterite_trc_eco.json"
patience = 4

[vars]
eco = "build/eco_sticky_status"

# synth is the patched RTL's synthesis with the fix's flops named as the spare flops that hold them
[files]
synth = "$eco/laterite_trc/synth_matched.v"
def = "$eco/laterite_trc/final.def"
gds = "$eco/laterite_trc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/laterite_trc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laterite_trc/shift.sdc"]

[[macro]]
name = "trc_capture"
lef = "$eco/trc_capture/trc_capture.lef"
gds = "$eco/trc_capture/final.gds"
lib = { slow = "$eco/trc_capture/trc_capture_SS.lib", typical = "$eco/trc_capture/trc_capture_TT.lib", fast = "$eco/trc_capture/trc_capture_FF.lib" }

[[macro]]
name = "trc_sampler"
lef = "macros/trc_sampler/trc_sampler.lef"
lib = { slow = "macros/trc_sampler/trc_sampler_SS.lib", typical = "macros/trc_sampler/trc_sampler_TT.lib", fast = "macros/trc_sampler/trc_sampler_FF.lib" }
model = ["tb/trc_sampler_feed.sv", "tb/models/trc_sampler.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[timing.analog_port]]
name = ["probe*", "pll_ref"]
reason = "probe nets and the PLL reference run straight to the sampler, which samples them asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_sampler/pll_lock"]
reason = "PLL lock status, the only asynchronous input to logic, through the two-stage u_lock_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_capture_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis, and the chains are stitched into the partitions' scan_in pins, which the RTL ties low"

[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_retime_*"]
reason = "lockup latches in front of each partition on the scan chains, where the clock arrival changes, and a latch open while the clock is high at the head of each chain, which takes scan_in half a period after the port edge so that hold at the port needs no delay cells"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits below the word are not decoded"

[[timing.offset]]
name = ["scan_retime_*"]
reason = "each chain's retiming latch is clocked about 50 ps after the top registers' mean, behind two buffers of its own, so that scan_in's functional budget into it is met with margin in the flat timing of both levels; the latch hands on to the first scan flop only at the next rising edge"

# release 1.2's routed top, of which only the layers M1 to M5 may change (doc/plan.rst, Release 1.3)
[frozen]
start = "build/laterite_trc/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.3 is a metal-only fix of release 1.2 made from spare cells; every changed net of the top lies on M1 to M5, so the reserved M7 tracks, the crossings and the straps above stay release 1.2's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

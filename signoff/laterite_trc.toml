include = ["signoff/laterite_trc.limits.toml", "signoff/laterite_trc.power.toml"]
design = "designs/laterite_trc.json"
patience = 4

[files]
synth = "build/laterite_trc/synth.v"
def = "build/laterite_trc/final.def"
gds = "build/laterite_trc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/laterite_trc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laterite_trc/shift.sdc"]

[[macro]]
name = "trc_capture"
lef = "build/trc_capture/trc_capture.lef"
gds = "build/trc_capture/final.gds"
lib = { slow = "build/trc_capture/trc_capture_SS.lib", typical = "build/trc_capture/trc_capture_TT.lib", fast = "build/trc_capture/trc_capture_FF.lib" }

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
reason = "each chain's retiming latch is clocked about 100 ps after the top registers' mean, behind four buffers of its own, so that scan_in's functional budget, counted from the sampler's clock pin where that is later, is met with margin in the flat timing of both levels; the latch hands on to the first scan flop only at the next rising edge"

# release 1.3's outline and pins, which the chip's floorplan and budgets are built on
[frozen]
start = "releases/laterite_trc_1.3.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a base-layer revision on release 1.3's abstract, whose pins are release 1.1's; releases/laterite_trc_1.3.def holds that layout's die, rows, pins and the places of its macros (the four partitions and the sampler), since sign-off refuses a start without cells"

# Release 1.4's power of the subsystem on the workload at TT, four partitions and the sampler
# included (release 1.3: 249.63 mW)
[[goal]]
figure = "power_mw"
max = 190

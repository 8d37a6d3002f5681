include = "signoff/trc_capture.limits.toml"
name = "trc_capture_eco"
design = "designs/trc_capture_eco.json"
patience = 3

[vars]
eco = "build/eco_sticky_status"

# synth is the patched RTL's synthesis with the fix's flops named as the spare flops that hold them
[files]
synth = "$eco/trc_capture/synth_matched.v"
def = "$eco/trc_capture/final.def"
gds = "$eco/trc_capture/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trc_capture/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trc_capture/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# Port budgets of the partition: a registered short hop to the top's S1 station
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition carries the test-mode port of the plan; nothing inside depends on it, since its clock gates take scan_en and it has no synchronizer or clock mux"

# release 1.2's routed partition, of which only the layers M1 to M6 may change (doc/plan.rst, Release 1.3)
[frozen]
start = "build/trc_capture/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "release 1.3 is a metal-only fix of release 1.2 made from spare cells; the partition's signal layers are M1 to M6, and the changed nets' old wiring reaches M6"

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
max = 24

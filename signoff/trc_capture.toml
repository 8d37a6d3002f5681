include = "signoff/trc_capture.limits.toml"
design = "designs/trc_capture.json"
patience = 3

[files]
synth = "build/trc_capture/synth.v"
def = "build/trc_capture/final.def"
gds = "build/trc_capture/final.gds"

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

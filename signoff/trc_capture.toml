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

# release 1.3's outline and pins, which the chip's floorplan and budgets are built on
[frozen]
start = "releases/trc_capture_1.3.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a base-layer revision on release 1.3's abstract, whose pins are release 1.1's; releases/trc_capture_1.3.def holds that layout's die, rows, pins and the places of its eight SRAMs, since sign-off refuses a start without cells"

# Release 1.4's power on the workload at TT, with the SRAM clock gates (release 1.3: 51.17 mW)
[[goal]]
figure = "power_mw"
max = 36

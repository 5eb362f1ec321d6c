include = "signoff/sagaing_cabac.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[files]
synth = "build/synth/sagaing_cabac.v"
def = "build/route.def"
gds = "build/sagaing_cabac.gds"

# MODES
# One SDC serves both modes, and sdc_mode picks the clocks, case analysis and port budgets.
[[mode]]
name = "func"
sdc = ["constraints/sagaing_cabac.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_cabac.sdc"]
vars = { sdc_mode = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan and the chains are stitched after the first global placement, so the RTL leaves scan_in unread and scan_out tied off"

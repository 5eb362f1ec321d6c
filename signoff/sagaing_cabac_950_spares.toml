# The 950 MHz grade with spare cells: the grade's layout with the spare ECO applied in a folder
# of its own (make spares GRADE=950).
include = ["signoff/sagaing_cabac_950_spares.limits.toml", "signoff/sagaing_cabac.taps.toml"]
design = "design.json"

# The design description clocks the bench at 850 MHz, and power needs the workload at the grade's
# period. The bench takes the first period_ns that it is given, so this one wins over sign-off's.
[power]
workload = "case=workload,traffic=full +period_ns=1.05263"

# FROZEN
# The spare ECO starts from the release's final layout and may only add cells, into the sites of
# fillers and decaps. The check counts no filler or decap, so those that give way need no entry.
[frozen]
start = "build/950/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*_dff"]
reason = "the spare flip-flops count as added to the clock tree, though their clock pins are on the cluster's tie-low net and no clock net reaches them"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[files]
synth = "build/950/synth/sagaing_cabac.v"
def = "build/950/spares/final.def"
gds = "build/950/spares/sagaing_cabac.gds"

# MODES
# One SDC serves both modes, and sdc_mode picks the clocks, case analysis and port budgets.
[[mode]]
name = "func"
sdc = ["constraints/sagaing_cabac.sdc"]
vars = { sdc_mode = "func", grade = "950" }

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_cabac.sdc"]
vars = { sdc_mode = "shift", grade = "950" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan and the chains are stitched after the first global placement, so the RTL leaves scan_in unread and scan_out tied off"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs: each enters three-stage synchronizers of its own domain (and the ring reset also a status synchronizer of the core half), and a test gate held at 0 by scan_mode keeps the raw reset off the logic"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage[2]"]
modes = ["func"]
reason = "the ring domain's synchronized reset is seen by the core half of the ring node only through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_ack", "u_ring.cfg_req", "u_ring.clear_ack", "u_ring.clear_req", "u_ring.core_down", "u_ring.down_seen", "u_ring.error_sticky", "u_ring.snap_ack", "u_ring.snap_req"]
reason = "request and acknowledge levels of the picture size copy, error clear and counter snapshot handshakes, and the reset status and sticky error levels, each through a two-flop sync_bit in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snap_held"]
to = ["u_ring.snap_ring"]
reason = "counters captured in the core half when it takes the snapshot request and held until the next capture, through a core reset too, because their clock gate does not open on reset; the ring half loads them on its synchronized acknowledge, which the core raises after the capture"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_hold"]
to = ["u_ring.cfg_log2_ctb", "u_ring.cfg_pic_height", "u_ring.cfg_pic_width"]
reason = "picture size held in the ring half while the copy request is seen; the core half loads its copy on its synchronized acknowledge"

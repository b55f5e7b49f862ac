# ============================================================================
# rpo_lane.toml : sign-off configuration of the detector lane
# ============================================================================

include = "signoff/rpo_lane.limits.toml"
design  = "designs/rpo_lane.json"

[files]
synth = "build/rpo_lane/1_synth.v"
odb   = "build/rpo_lane/6_final.odb"
gds   = "build/rpo_lane/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rpo_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpo_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every lane port is registered on both sides of the boundary. Of the cycle
# less uncertainty (1,141 ps), 351 ps are inside the lane, 440 ps are the wire
# to the top and 350 ps the top's register, so each side sees 790 ps outside.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.790]
output_ns = [0.0, 0.790]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan and structure
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are swapped in and stitched after synthesis"

[[allow]]
what   = "constant_output"
names  = ["score_sqerr[28]", "score_sqerr[29]", "score_sqerr[30]", "score_sqerr[31]"]
reason = "the squared error is below 2^28, so the top four bits of the 32-bit port are always zero"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane has no reset synchronizer to bypass; test_mode is on the port list so that the lane's ports match the top's test interface"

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
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

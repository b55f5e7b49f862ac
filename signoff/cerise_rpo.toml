# ============================================================================
# cerise_rpo.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/cerise_rpo.limits.toml"
design  = "designs/cerise_rpo.json"
patience = 4

[files]
synth = "build/cerise_rpo/1_synth.v"
odb   = "build/cerise_rpo/6_final.odb"
gds   = "build/cerise_rpo/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cerise_rpo_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cerise_rpo_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories and the hardened lane
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "rpo_lane"
lef  = "build/rpo_lane/rpo_lane.lef"
gds  = "build/rpo_lane/6_final.gds"
lib  = { slow = "build/rpo_lane/rpo_lane_slow.lib", fast = "build/rpo_lane/rpo_lane_fast.lib", typical = "build/rpo_lane/rpo_lane_typical.lib" }

# ============================================================================
# cerise_rpo_eco.tcl : the top's choices for the ECO stage (7_eco.tcl)
# ============================================================================

# Legalized freely, the first round of run 20's ECO (variant C) moved enough
# neighbours of its 1,446 hold buffers to route 8,677 of the top's 17,031
# nets again. With the unchanged cells held in place, 4,848 nets were routed
# again, and the detailed router still began that round with 18,733 markers.
set eco_hold_placed 1

# One such round took 17 minutes of incremental global routing and then a
# detailed route of about the length of the first one (run 20, variant C),
# so the top ran one round. In run 21 that round's router fell to 6
# markers and then stalled in its 49th iteration.

# The router's markers stood at 6 from about the 20th iteration of that
# round, so the top's ECO route stops after 30 iterations and leaves what
# remains to the DRC count.
set eco_route_end_iteration 30

# On the routed top the global router counts the wires of the unchanged nets
# against its resources (M2 11% below the global-routing stage), so its
# incremental route never cleared its overflow and was stopped after
# 2 h 10 min (run 29). Allowed to stop with congestion, it finished in 29 s,
# but the detailed router still held 1,787 markers after 12 iterations
# (run 29, scratch). Until the top has an ECO that routes, it runs no round
# and is finished on its detailed route.
set eco_round_limit 0

# What the detailed route leaves is mended by threshold-voltage swaps
# between masters of the same size and pin shapes, which need no routing.
# On run 32's route, one NOR2xp67 on the worst path taken from LVT to SLVT
# raised setup from -100.5 to -95.6 ps on the flow's extraction (scratch).
set eco_vt_swap 1

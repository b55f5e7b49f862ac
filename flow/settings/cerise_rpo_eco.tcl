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
# so the top runs one round. In run 21 that round's router fell to 6
# markers and then stalled in its 49th iteration, so this does not yet give
# the top a finished ECO: the hold misses need a fix at the tree.
set eco_round_limit 1

# The router's markers stood at 6 from about the 20th iteration of that
# round, so the top's ECO route stops after 30 iterations and leaves what
# remains to the DRC count.
set eco_route_end_iteration 30

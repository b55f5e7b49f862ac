# ============================================================================
# rpo_lane_eco.tcl : the lane's choices for the ECO stage (7_eco.tcl)
# ============================================================================

# Built with the kit's via resistances (run 23), the lane's third round
# stopped in repair_design on RSZ-0074 (global routes reached 1 of the 8 pins
# of a net that the second round had routed again), so the lane runs two
# rounds. The second left setup +4.4 ps and hold at FF where the first had
# left it, +7.8 ps in the flow, so a third would be unlikely to gain.
set eco_round_limit 2

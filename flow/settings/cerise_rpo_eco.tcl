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
# (run 29, scratch). The top lets its incremental global route end with
# congestion and leaves the rest to the detailed router. A scratch round on
# run 34's route (1,041 new cells, 2,136 nets routed again) took 65 s of
# global routing.
set eco_round_limit         3
set eco_grt_allow_congestion 1

# What the detailed route leaves is mended by threshold-voltage swaps
# between masters of the same size and pin shapes, which need no routing.
# On run 32's route, one NOR2xp67 on the worst path taken from LVT to SLVT
# raised setup from -100.5 to -95.6 ps on the flow's extraction (scratch).
set eco_vt_swap 1

# The port budgets of the top's SDC count from the clock arrivals, so the
# SDC is read again once the SPEF is in (see 7_eco.tcl)
set eco_sdc_after_spef 1

# Clock nets: sinks over 150 ps of slew at SS, and register clock pins over
# 55 ps (sign-off's limit is 60 ps at TT, where run 34's worst pin read
# 86.6 ps against 92.5 ps at SS), get a buffer of their own; repeaters
# stand 50 um apart
set eco_clock_slew_ps     150
set eco_clock_pin_slew_ps 55
set eco_clock_segment_um  50

# Each lane's clock pin is delayed until the hold slack of the paths that it
# launches reaches 12 ps at FF, keeping 20 ps of setup on them at SS; in a
# scratch session on run 34's extraction four buffers a lane took those
# paths from -50.4 ps to +5.1 ps or more, with setup of 25.7 ps or more
set eco_block_pad_hold_ps  12
set eco_block_pad_setup_ps 20
set eco_block_pad_max      8

# The top's ECO stage reads its SPEF and SDC as sign-off does, and on run
# 34's route read the same worst hold at FF (-50.4 ps) and setup within
# 0.7 ps. It repairs hold with 5 ps where the stage's default is 15 ps,
# which gave 1,041 new cells in a scratch round on run 34 (1,426 endpoints
# below 15 ps at FF, 567 below 5 ps), and needs another round below 2 ps.
set eco_hold_margin_ps 5
set eco_hold_target_ps 2

# The nets that the router's last markers name are routed again up to
# twice. Freeing the unchanged cells within 3 um of each changed one freed
# 7,271 cells in a scratch round and its incremental global route ran for
# 27 minutes without finishing, so every unchanged cell stays held.
set eco_free_radius_um  0
set eco_marker_reroutes 2

# Buffered signal nets whose sinks exceed 290 ps of slew at SS (Liberty's
# limit is 320 ps) are cut with copies of their drivers in the first round
set eco_split_slew_ps 290

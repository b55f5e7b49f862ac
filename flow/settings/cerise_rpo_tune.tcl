# ============================================================================
# cerise_rpo_tune.tcl : the top's choices for the tuning stage (7_tune.tcl)
# ============================================================================

# One round of the stage's own edits, then up to three repair rounds on the
# extraction. Run 39's three rounds read -147.2, -358.8 and -57.6 ps of
# setup at SS and 24, 58 and 23 pins over slew: each repair round mended
# most of what the last one's estimates had left, and the limit ended the
# stage with misses still falling. With a limit of 5, runs 40 and 41 read
# -31.4 and -26.1 ps after the third round and changed 2 and 4 nets in the
# fourth (-28.3 and -29.3 ps), and run 41's fifth round crashed in
# repair_timing (signal 11 in its buffer removal), so the limit is 4.
set tune_round_limit 4

# Hold buffers that repair_design took as long-wire repeaters become BUFx4
# of the same threshold voltage in the first round (78 on run 39's ECO
# checkpoint, 81 in its final layout, six of them on its worst path; see
# 7_tune.tcl)
set tune_hold_repeater_swap BUFx4

# Slow signal nets. Liberty's slew limit is 320 ps. On run 35's layout,
# sign-off read 19 pins over it at SS and 49 at FF: the sinks of two
# scan-enable nets of 47 and 48 flops (up to 346 ps), six nets from replay
# flops to gates 110 um away (up to 426 ps), and two HB1xp67 repeaters
# driving 85 um of wire (up to 411 ps). Sinks over 280 ps are mended.
set tune_slew_ps      280
set tune_group_sinks  12
set tune_segment_um   35
set tune_buffer       BUFx4_ASAP7_75t_L

# Registers at ports. Sign-off allows 5% of the period (58.8 ps) from the
# mean; on run 35 four registers at the end of the capture gate's branch
# read up to 89.2 ps after it at FF (80.0 ps at SS). Registers over 40 ps at
# SS get a chain of their own, aimed 30 ps before the mean while unrouted:
# this session's registers at ports (58 on run 35, found from timing paths)
# are fewer than sign-off's (163), and their mean at SS read 641.1 ps where
# sign-off's read 610.5 ps. In a dry session on run 35, chains of 8 BUFx4
# from the capture gate's output put the four unrouted at 652.6 ps.
set tune_port_clocks      {clk}
set tune_port_late_ps     40
set tune_port_target_ps   30
set tune_port_stage_ps    25
set tune_port_segment_um  20
set tune_port_max_buffers 14
set tune_port_setup_ps    10

# Repair rounds as in the ECO stage (flow/settings/cerise_rpo_eco.tcl)
set tune_hold_margin_ps  5
set tune_hold_target_ps  2
set tune_setup_target_ps 3
set tune_route_end_iteration 30

# Repeaters of this stage on the nets of the router's last markers are moved
# to their sinks once, and their nets routed again (see 7_tune.tcl)
set tune_marker_rounds 1

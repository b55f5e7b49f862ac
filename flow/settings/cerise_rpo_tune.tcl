# ============================================================================
# cerise_rpo_tune.tcl : the top's choices for the tuning stage (7_tune.tcl)
# ============================================================================

# One round of the stage's own edits, then up to two repair rounds on the
# extraction
set tune_round_limit 3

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

# Nets into the lanes' inputs (see 7_tune.tcl). On run 36's final layout,
# 1,393 lane input pins on 207 broadcast nets read over Liberty's 320 ps at
# SS (up to 1.65 ns), where neither the lanes' views nor sign-off's check
# sets a limit. Nets with a lane pin over 280 ps get repeater chains along
# the spine: a buffer at each column of the lane pins (the lanes stand
# 110.4 um apart, each column a pin of an upper and a lower lane), with a
# repeater between columns so that no stage drives more than 55 um.
set tune_block_inputs      1
set tune_block_slew_ps     280
set tune_block_limit_ps    320
set tune_block_segment_um  55
set tune_block_column_um   20
set tune_block_near_um     25
set tune_block_heights     16

# The rounds' global routing: a plain global_route of the touched nets around
# the other nets' detailed wires (see 7_tune.tcl), with 20 congestion
# iterations (overflow 25 in a scratch session on the block-input chains)
set tune_fresh_route            1
set tune_fresh_route_iterations 20

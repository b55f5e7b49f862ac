# ============================================================================
# cerise_rpo.tcl : flow settings of the top level
# ============================================================================

# ============================================================================
# Stages
# ============================================================================

# Back-end stages in order, the last of which the finish stage takes
set flow_stages {2_floorplan 3_pdn 4_place 5_cts 6_grt 7_route 7_eco 7_tune}

# Hardened blocks, placed and timed from their own builds' views
set flow_blocks {rpo_lane}

# ============================================================================
# Technology
# ============================================================================

# Clock wires are estimated on M6 and M7, which carry the top's trunks
set rc_clock_layers {M6 M7}

# ============================================================================
# Synthesis
# ============================================================================

# The lanes are hardened and come in as black boxes
set design_name      cerise_rpo
set synth_blackboxes {rpo_lane}
set synth_delay_ps   850

# The search copies its shift weight into each column, and merged back into
# one register the copy of column 3 drove all four columns' shifters along
# the spine (setup -203.1 ps at sign-off, run 25). The replay's copies of
# its bus select are kept for the same reason.
set synth_keep_registers {*g_column*.weight *u_replay.word_replay}

# ============================================================================
# Floorplan
# ============================================================================

set sdc_file   constraints/cerise_rpo_func.sdc
set block_lefs {}
array set block_libs {slow {} fast {} typical {}}
foreach block $flow_blocks {
  lappend block_lefs build/$block/$block.lef
  foreach corner {slow fast typical} {
    lappend block_libs($corner) build/$block/${block}_$corner.lib
  }
}

# Two rows of four lanes around the spine, derived in the floorplan
# document. Lane origins sit on the M5 track pitch in x.
set lane_size    {98.496 99.360}
set lane_margin  {6.048 5.940}
set lane_channel 11.952
set lane_spine   11.880
lassign $lane_size lane_width lane_height
lassign $lane_margin margin_x margin_y
set die_width  [format %.3f [expr {2 * $margin_x + 4 * $lane_width + 3 * $lane_channel}]]
set die_height [format %.3f [expr {2 * $margin_y + 2 * $lane_height + $lane_spine}]]
set die_area   [list 0 0 $die_width $die_height]
set core_area  [list 0.432 0.540 [format %.3f [expr {$die_width - 0.432}]] [format %.3f [expr {$die_height - 0.540}]]]
set min_routing_layer M2
set max_routing_layer M7

# Column c holds lane c below the spine and lane c+4, mirrored about x, above
set macro_places {}
for {set column 0} {$column < 4} {incr column} {
  set x [format %.3f [expr {$margin_x + $column * ($lane_width + $lane_channel)}]]
  set upper_y [format %.3f [expr {$margin_y + $lane_height + $lane_spine}]]
  lappend macro_places u_lane$column [list $x $margin_y] R0
  lappend macro_places u_lane[expr {$column + 4}] [list $x $upper_y] MX
}
set macro_halo          0.54
set pin_keepout_masters {}
set pin_keepout_width   0.0

# clk and rst_n straddle the middle of the south edge, and the APB and test
# pins stand on M4 tracks beside the spine
set pin_length  0.192
set south_pitch 0.480
set spine_y     [format %.3f [expr {$die_height / 2.0}]]
set pin_groups [list \
  [list edge south layer M5 pitch $south_pitch anchor [list clk [format %.3f [expr {($die_width - $south_pitch) / 2.0}]]] \
    ports {@flow/pins/cerise_rpo_south.pins}] \
  [list edge west layer M4 span [list [format %.3f [expr {$spine_y - 7.92}]] [format %.3f [expr {$spine_y + 7.92}]]] \
    ports {pclk presetn apb_addr apb_sel apb_enable apb_write apb_wdata apb_rdata apb_ready apb_slverr}] \
  [list edge east layer M4 span [list [format %.3f [expr {$spine_y - 6.82}]] [format %.3f [expr {$spine_y + 6.82}]]] \
    ports {scan_en test_mode scan_in scan_out}]]

set tap_distance 25

set scan_enable_port scan_en

# ============================================================================
# Power grid
# ============================================================================

# Bumps alternate VDD and VSS in a checkerboard. Columns stand a fifth of the
# lane pitch apart from the centre of the first sample-bank strip, so that one
# lies on every bank, which gives each rail 44.2 um in x and 50 um in y.
set bump_first [list [format %.3f [expr {$margin_x + 0.432 + 16.72 / 2.0}]] 12.320]
set bump_pitch [list [format %.4f [expr {($lane_width + $lane_channel) / 5.0}]] 25.0]
set bump_count {19 9}
set bump_pad   16.0

set pdn_pin_layers  {}
set pdn_rail_layers {M1 M2}
set pdn_rail_width  0.018

# M5 serves the top's own rows, and M6 and M7 land on the lanes' M5 straps.
# At a pitch of 7.52 um every pad covers one or two M9 straps of its net.
set pdn_straps {
  {layer M5 width 0.120 spacing 0.072 pitch 10.8 offset 2.436}
  {layer M6 width 0.544 spacing 0.512 pitch 10.8 offset 1.0}
  {layer M7 width 0.544 spacing 0.512 pitch 10.8 offset 1.0}
  {layer M8 width 1.600 spacing 2.400 pitch 8.00 offset 1.0}
  {layer M9 width 1.600 spacing 2.160 pitch 7.52 offset 1.0}
}

# Via pitches keep the deck's cut spacing above M6
set pdn_connects {
  {layers {M1 M2}}
  {layers {M2 M5}}
  {layers {M5 M6}}
  {layers {M6 M7} cut_pitch 0.078}
  {layers {M7 M8}}
  {layers {M8 M9} cut_pitch 0.114}
}

# Sign-off draws each lane's current at the middle of the lane's M5 straps.
# With the top's M6 and M7 at 10.8 um, up to 3.3 um of 0.12 um M5 lay in that
# path (2.91% on VSS in run 17). Over the lanes both layers run at half that
# pitch, with a strap near the lane's centre line, and the M7 reaches M8
# itself because the lane grid cuts the top's. The grid covers the lane pins
# only, because over the whole outline its vias reached the top's M7 that
# straddle the lane edges, in the channels.
set pdn_macro_grids {
  {cells    {rpo_lane} halo {0 0 0 0} over pins
   straps   {{layer M6 width 0.544 spacing 0.512 pitch 5.4 offset 5.149}
             {layer M7 width 0.544 spacing 0.512 pitch 5.4 offset 2.7}}
   connects {{layers {M5 M6}} {layers {M6 M7} cut_pitch 0.078} {layers {M7 M8}}}}
}

# ============================================================================
# Placement
# ============================================================================

# The lanes' scan and test pins reach the top's ports directly, so every
# port gets a buffer
set port_buffers             1
set port_buffer_held_inputs  {test_mode}

set place_density    0.40
set place_padding    0
set place_wns_target -59.0
set slvt_pattern     *_ASAP7_75t_SL

# The lanes' chains 0 to 31 pass through the top in the RTL
set scan_chains {
  {scan_in[32] scan_out[32] clk}
  {scan_in[33] scan_out[33] clk}
  {scan_in[34] scan_out[34] pclk}
}
set scan_row_band          2.16
set scan_sync_first_stages {*sync.stage1*}

# ============================================================================
# Abstract
# ============================================================================

# Constraints that the top's Liberty views for hand-off are timed with
set abstract_sdc_file constraints/cerise_rpo_func.sdc

# ============================================================================
# Clock tree
# ============================================================================

# Clock wires are estimated on M7, which carries the trunks
set cts_wire_layer M7
set sram_masters   {}
set sram_clock_pin clk

# The lanes take their clock straight from the port's tree, and the top's
# own pins hang behind a root buffer of their own, so that the delay cells
# that match the lanes' insertion are shared by every register path. In run
# 26 each clock gate's branch had its own chain of delay cells, and a
# register-to-register path shared only the first 72 ps of its clock (hold
# -53.7 ps at FF after routing).
set clock_core_roots {clk}

# An ICGx1 drove the wire to its tree's root buffer (19 fF after routing in
# a scratch run on run 26's placement) with up to 395 ps of slew at global
# routing, and took 164 ps, so the gates are built as ICGx5.
set clock_gate_tree_cell ICGx5_ASAP7_75t_L

# The core reset synchronizer's last stage drives every clock gate's enable.
# On the register tree, behind the delay cells that match the lanes'
# insertion, it launched 306 ps after the gates' clock and missed their
# setup by 202 ps at sign-off (run 22), so it is clocked from the nearest
# gate's net.
set early_clock_insts {u_core_reset_sync.stage2}

# pclk's port drove the wire to its tree's root buffer at the tree's centre
# (382 ps of slew at SS at global routing, 432 ps at sign-off, run 32), so
# its root gets a buffer beside the port.
set clock_port_buffers {pclk}

# The capture gate's leaves ran along the spine (16 flops over 179 um, 136 ps
# of clock-pin slew at TT against 60, run 32), so leaves are cut into pieces
# of at most 60 um.
set clock_leaf_max_span_um 60

# ============================================================================
# Global routing
# ============================================================================

# The spine is the crowded part of the top, and its detailed routing is
# most of the top's run. Run 19 took 0.20 off M2 and M3, 0.10 off M4 and M5
# and nothing above, so that the global router would detour fewer clock
# trunks over the lanes (run 18); the detailed router then began with 23,580
# markers and still had 446 after 15 iterations and over three hours. Run
# 20 built run 19's design again from synthesis with one setting changed:
# run 16's 0.30, 0.30, 0.20, 0.20, 0.10 and 0.10 began with 18,990 markers
# and these with 14,553, both without global-route overflow, and a padded
# placement (one site each side) began with 18,160. The
# clock balance after global routing makes up for the detours that these
# leave.
set grt_layer_adjustments {
  M2  0.45
  M3  0.40
  M4  0.30
  M5  0.25
  M6  0.10
  M7  0.10
}
set grt_congestion_iterations 50

# The tree is estimated on M7. Routed on M2 to M7 with the signals, it read
# hold -117 ps and setup -187 ps after global routing, against +17 ps and
# -20 ps after the tree.
set clock_routing_layers M6-M7

# Early branches of the routed clk tree are padded up to the 95th
# percentile of the register arrivals, the lanes counted with their own
# insertion. A pad reads about 33 ps at SS. Run 21's third pass still added
# 61 pads, with the earliest sink 99 ps before the target, so five passes
# are allowed.
set clock_balance_clocks    {clk}
set clock_balance_target    p0.95
set clock_balance_buffer    BUFx4_ASAP7_75t_L
set clock_balance_pad_ps    35
set clock_balance_passes    5
set clock_balance_max_cells 400

# Hold is repaired on global-route parasitics again. It had stalled on
# 2,408 endpoints in run 18, but with the weight copies kept the routed
# design of run 26 held 509 (FF), and the ECO that took over the repair
# did not converge on the top (runs 21 and 24).
set grt_hold_repair 1

# Repair at global routing runs in a session of its own, in up to four
# passes, each on the last one's routes. Run 32 repaired once, in the session
# that had routed: setup read +11.3 ps after repair and -103.6 ps once
# routed, 347 pins stayed over the slew limit, and sign-off read 1,141 on
# the extraction, 927 of them within 25% of the limit. A scratch run of two
# passes on run 32's checkpoint ended at setup -25.9 ps, hold -4.1 ps at FF
# and 12 pins over slew, with a margin of 10%; the margin here is 20%.
set grt_repair_passes     4
set grt_electrical_margin 20

# Hold at FF reads better on the extraction than on global routes. On run
# 32, the 891 endpoints within 20 ps at global routing read 18.4 ps more on
# average after routing, and the registers' clock arrivals 19.8 ps less
# (13.6 ps standard deviation); a margin of 20 ps there gave run 33 4,105
# hold buffers in its first pass. The top repairs hold at global routing
# with 5 ps.
set hold_margin_grt_ps 5

# ============================================================================
# Detailed routing
# ============================================================================

# Placed SDFHx2 and SDFHx3 cells left D pins without an access point
set route_barred_cells  {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_*}
# Fixed, because the router's result depends on its thread count
set route_threads       10
set route_end_iteration 64

# ============================================================================
# ECO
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

# ============================================================================
# Tuning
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

# Repair rounds as in the ECO stage
set tune_hold_margin_ps  5
set tune_hold_target_ps  2
set tune_setup_target_ps 3
set tune_route_end_iteration 30

# Repeaters of this stage on the nets of the router's last markers are moved
# to their sinks once, and their nets routed again (see 7_tune.tcl)
set tune_marker_rounds 1

# ============================================================================
# Finish
# ============================================================================

# The filler must match its neighbours' implant, so every flavour is listed
set final_fill_cells {
  FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R   FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL
}

# The lanes bring their own layout, in which the SRAMs are empty cells
set block_gds {}
foreach block $flow_blocks {
  lappend block_gds build/$block/6_final.gds
}
set gds_empty_cells {fakeram_256x128 fakeram7_64x256}

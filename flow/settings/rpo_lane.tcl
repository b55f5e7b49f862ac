# ============================================================================
# rpo_lane.tcl : flow settings of the detector lane
# ============================================================================

# ============================================================================
# Stages
# ============================================================================

# Back-end stages in order, the last of which the finish stage takes
set flow_stages {2_floorplan 3_pdn 4_place 5_cts 6_grt 7_route 7_eco}

# The lane holds no hardened block
set flow_blocks {}

# ============================================================================
# Technology
# ============================================================================

# Clock wires are estimated on the two top layers of the lane
set rc_clock_layers {M4 M5}

# ============================================================================
# Synthesis
# ============================================================================

set design_name      rpo_lane
set synth_blackboxes {}
set synth_delay_ps   850

# make taps sizes the lane over the equalizer's accepted range
set synth_size_parameter FIR_TAPS

# ============================================================================
# Floorplan
# ============================================================================

set sdc_file         constraints/rpo_lane_func.sdc
set block_lefs       {}
array set block_libs {slow {} fast {} typical {}}

# Outline for 52% starting utilization, derived in the floorplan document
set die_area         {0 0 98.496 99.360}
set core_area        {0.432 0.540 98.064 98.820}
set min_routing_layer M2
set max_routing_layer M5

# Macro origins sit on multiples of 48 nm in y, so that every M4 pin of the
# SRAMs lies on an M4 track.
set macro_places {
  fakeram_256x128  {0.432  0.552}  R180
  fakeram7_64x256  {64.814 0.576}  R0
}
set macro_halo           1.08
set pin_keepout_masters  {fakeram_256x128 fakeram7_64x256}
set pin_keepout_width    4.0

set pin_length  0.192
set pin_groups {
  {edge north layer M5 span {1.0 97.5} ports {
    bank_rdata bank_rvalid
    bus_word bus_addr bus_kind bus_valid bank_select
    clk rst_n
    pt_centre pt_step pt_first pt_load pt_index
    pass_start pass_search pass_threshold
    score_sqerr score_lowrel score_valid
    scan_en test_mode scan_in scan_out
  }}
}

set tap_distance 25

set scan_enable_port scan_en

# ============================================================================
# Power grid
# ============================================================================

# The M5 straps are the lane's supply pins, and the top lands on them from M6.
# They stop at the core edge, clear of the signal pins along the north edge.
# At a pitch of 10.8 um the rails beyond the last strap dropped 0.75%, so
# the pitch is 5.4 um and the last strap stands 3.8 um from the east edge.
set pdn_pin_layers  {M5}
set pdn_rail_layers {M1 M2}
set pdn_rail_width  0.018
set pdn_straps {
  {layer M5 width 0.120 spacing 0.072 pitch 5.4 offset 2.436}
}
set pdn_connects {
  {layers {M1 M2}}
  {layers {M2 M5}}
}
set pdn_macro_grids {
  {cells {fakeram_256x128 fakeram7_64x256} halo {1.08 1.08 1.08 1.08} connects {{layers {M4 M5}}}}
}

# ============================================================================
# Placement
# ============================================================================

set place_density    0.60
set place_padding    0
set place_wns_target -59.0
set slvt_pattern     *_ASAP7_75t_SL

# Chains end on the lane's own ports, one strip of flops each
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
}
set scan_row_band          2.16
set scan_sync_first_stages {}

# ============================================================================
# Abstract
# ============================================================================

# Constraints that the lane's Liberty views are timed with
set abstract_sdc_file constraints/rpo_lane_func.sdc

# ============================================================================
# Clock tree
# ============================================================================

# Clock wires are estimated on M5 alone (19 ohm/um), which the trunks use
set cts_wire_layer M5
set sram_masters   {fakeram_256x128 fakeram7_64x256}
set sram_clock_pin clk

# ============================================================================
# Global routing
# ============================================================================

# Capacity is cut most on M2 and M3, where the cell pins and the SRAM pin
# escapes crowd, so that detailed routing starts from guides it can keep.
set grt_layer_adjustments {
  M2  0.30
  M3  0.30
  M4  0.20
  M5  0.20
}
set grt_congestion_iterations 50

# ============================================================================
# Detailed routing
# ============================================================================

# Placed SDFHx2 and SDFHx3 cells left D pins without an access point
set route_barred_cells  {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_*}
# Fixed, because the router's result depends on its thread count
set route_threads       8
set route_end_iteration 64

# ============================================================================
# Finish
# ============================================================================

# The filler must match its neighbours' implant, so every flavour is listed
set final_fill_cells {
  FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R   FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL
}

# The kit ships no GDS for these, so they stream as empty cells
set gds_empty_cells {fakeram_256x128 fakeram7_64x256}

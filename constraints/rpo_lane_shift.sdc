# ============================================================================
# rpo_lane_shift.sdc : detector lane constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set clk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The scan enable is left free, so that its change between shift and
# capture is timed at the SE and clock-gate pins against the shift period

# Shift mode holds test mode high, as the top does
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

# The lane's timing views are written with sdc_views set and no drivers,
# because the model would count the clock port's driver into every arc.
if {!([info exists ::sdc_views] && $::sdc_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Lane ports on clk
# ----------------------------------------------------------------------------

# The tester drives and samples the ports with 30% of the shift period
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set lane_inputs  [get_ports {rst_n bus_* bank_select pt_* pass_* scan_en test_mode scan_in*}]
set lane_outputs [get_ports {bank_rdata* bank_rvalid score_* scan_out*}]

set_input_delay  {*}$clk_outside -max 3000 $lane_inputs
set_input_delay  {*}$clk_outside -min 0    $lane_inputs
set_output_delay {*}$clk_outside -max 3000 $lane_outputs
set_output_delay {*}$clk_outside -min 0    $lane_outputs

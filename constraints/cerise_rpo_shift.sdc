# ============================================================================
# cerise_rpo_shift.sdc : top-level constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  10000
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 35  [get_clocks clk]
set_clock_uncertainty -hold  10  [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold  10  [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The scan enable is left free, so that its change between shift and
# capture is timed at the SE and clock-gate pins against the shift period

# Shift mode bypasses both reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts. With rst_n free, its
# path through the bypass into the pclk synchronizers would start 3,000 ps
# into the 1,176 ps bound of the crossings.
set_case_analysis 1 [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# The tester drives and samples every port with 30% of the shift period.
# Chains 0 to 33 shift on clk, chain 34 on pclk.
set clk_scan_in   {}
set clk_scan_out  {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}

# ----------------------------------------------------------------------------
# Sample and result ports on clk
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {smp_data* smp_valid smp_last res_ready}]
set stream_outputs [get_ports {smp_ready res_data* res_valid}]

set_input_delay  {*}$clk_outside -max 3000 $stream_inputs
set_input_delay  {*}$clk_outside -min 0   $stream_inputs
set_output_delay {*}$clk_outside -max 3000 $stream_outputs
set_output_delay {*}$clk_outside -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# Reset and test ports on clk
# ----------------------------------------------------------------------------

set core_test_inputs  [get_ports [concat rst_n scan_en test_mode $clk_scan_in]]
set core_test_outputs [get_ports $clk_scan_out]

set_input_delay  {*}$clk_outside -max 3000 $core_test_inputs
set_input_delay  {*}$clk_outside -min 0   $core_test_inputs
set_output_delay {*}$clk_outside -max 3000 $core_test_outputs
set_output_delay {*}$clk_outside -min 0   $core_test_outputs

# ----------------------------------------------------------------------------
# APB port on pclk
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]

set_input_delay  {*}$pclk_outside -max 3000 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 3000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Reset and test ports on pclk
# ----------------------------------------------------------------------------

set apb_test_inputs  [get_ports {presetn scan_in[34]}]
set apb_test_outputs [get_ports {scan_out[34]}]

set_input_delay  {*}$pclk_outside -max 3000 $apb_test_inputs
set_input_delay  {*}$pclk_outside -min 0   $apb_test_inputs
set_output_delay {*}$pclk_outside -max 3000 $apb_test_outputs
set_output_delay {*}$pclk_outside -min 0   $apb_test_outputs

# scan_en also reaches the pclk chain's SE pins and clock gates, whose hold
# is checked from pclk's own edge
set_input_delay  {*}$pclk_outside -min 0    -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# Every crossing enters a two-stage synchronizer or is handshake data held
# steady while it crosses. One functional clk period bounds it from the
# clock sources on, and the asynchronous clocks have no hold relation.
set_max_delay 1176.47 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous clocks, no hold relation from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Synchronized crossing, bounded by one functional clk period
set_max_delay 1176.47 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous clocks, no hold relation from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The tester's 3,000 ps window alone exceeds the functional crossing bound,
# so the setup of scan_en at the pclk domain's SE and clock-gate pins is
# bounded by one shift period from clk's edge
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]

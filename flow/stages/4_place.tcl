# ============================================================================
# 4_place.tcl : placement, scan stitching and electrical repair
# ============================================================================

source flow/stages/setup.tcl
begin_stage 4_place
open_checkpoint 3_pdn

set block [ord::get_db_block]

read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Synthesis buffers fanouts as chains that know nothing of distance (a
# quasi-static search weight crossed the top's spine through 14 of them), so
# they go before placement and repair_design buffers by location.
remove_buffers

# Sign-off wants a buffer at every port that switches. buffer_ports skips an
# input under case analysis, so those are freed while it runs and the SDC
# is read again afterwards.
if {[info exists port_buffers] && $port_buffers} {
  unset_case_analysis [get_ports $port_buffer_held_inputs]
  buffer_ports -inputs -outputs -buffer_cell $synth_driver
  read_constraints
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -skip_io -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/stages/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $setup_margin_place_ps

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures {}

# Every endpoint constrained and every register clocked
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [utl::teeStringEnd]
if {[regexp -line {^(Warning|Error)} $log]} {
  lappend failures "check_setup reports problems"
}

# Macros inside the die, on the manufacturing grid, fixed and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name leaves the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Slack is reported at 5% OCV on cells and nets, whatever the SDC holds
set_timing_derate -early 0.95
set_timing_derate -late  1.05
estimate_parasitics -placement

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cell_count
  if {[string match $slvt_pattern [$master getName]]} {
    incr slvt_count
  }
}
set cell_area [cell_area_um2]
set row_area  [row_area_um2]

set report [open $build_dir/reports/4_place.rpt w]
puts $report [format "%-28s %10.1f ps" "worst setup slack (SS, OCV)" $wns]
puts $report [format "%-28s %10.1f ps" "total negative slack" $tns]
puts $report [format "%-28s %10d" "standard cells" $cell_count]
puts $report [format "%-28s %10.1f um2" "standard-cell area" $cell_area]
puts $report [format "%-28s %10.1f %%" "utilization of free rows" [expr {100.0 * $cell_area / $row_area}]]
puts $report [format "%-28s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt_count / $cell_count}]]
close $report
report_design_area
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $build_dir/reports/4_place_paths.rpt
write_endpoint_slacks 4_place

puts [format "placed: WNS %.1f ps, TNS %.1f ps, %d cells, SLVT %.1f%%" $wns $tns $cell_count [expr {100.0 * $slvt_count / $cell_count}]]
if {$wns < $place_wns_target} {
  puts [format "worst slack %.1f ps misses the placement target of %.1f ps" $wns $place_wns_target]
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] placement checks failed"
}

write_checkpoint 4_place
write_def $build_dir/4_place.def
exec $::env(PYTHON_EXE) flow/stages/layout_picture.py $build_dir/4_place.def $build_dir/4_place.png \
  $tech_lef {*}$cell_lefs {*}$macro_lefs {*}$block_lefs
puts "picture $build_dir/4_place.png"

# ============================================================================
# 6_grt.tcl : global routing and timing repair on its parasitics
# ============================================================================

source flow/stages/setup.tcl

# A level that sets grt_repair_passes repairs in sessions of its own, one
# pass each, started from this one's checkpoint once the routes and the
# clock balance stand. With every net's global route in the session, the
# top's hold repair took 40 minutes to insert 3 buffers for 2,612 endpoints
# (run 32) and had inserted none after 8 minutes on 1,113 (run 34); a
# session that reads the routes only from the checkpoint inserted 661 in
# about a minute (scratch run on run 32).
set repair_session 0
if {[info exists ::env(GRT_REPAIR_SESSION)]} {
  set repair_session $::env(GRT_REPAIR_SESSION)
} else {
  begin_stage 6_grt
  file delete -force $build_dir/reports/6_grt_route.log
}
set repair_passes 0
if {[info exists grt_repair_passes]} {
  set repair_passes $grt_repair_passes
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Both corners are reported from here, because the global routes exist only
# in this session and its repair session
open_checkpoint_corners [expr {$repair_session ? "6_grt_repair" : "5_cts"}]

set_wire_rc -clock -layer $cts_wire_layer
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_dont_use $route_barred_cells

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_level_routing_layers
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {!$repair_session} {
  global_route -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $build_dir/reports/6_grt_congestion_first.rpt -verbose

  # --------------------------------------------------------------------------
  # Clock balance
  # --------------------------------------------------------------------------

  # Where the level asks for it, early branches of the routed tree are padded
  # in a few passes. Each pass measures the pads' delay for the next.
  if {[info exists clock_balance_target]} {
    source flow/stages/clock_balance.tcl
    estimate_parasitics -global_routing
    set balance_step $clock_balance_pad_ps
    foreach clock $clock_balance_clocks {
      set balance_target $clock_balance_target
      for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
        global_route -start_incremental
        lassign [balance_clock_tree $clock $balance_target $balance_step $clock_balance_buffer \
          $clock_balance_max_cells] added balance_target
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        if {$added == 0} {
          break
        }
        set balance_step [expr {1.1 * [clock_balance_step_ps]}]
      }
    }

    # Repair would stop on EST-0104 (inconsistent parasitics state) after
    # these edits, unless the estimate starts afresh from placement
    estimate_parasitics -placement
  }

  # --------------------------------------------------------------------------
  # Repair on global-route parasitics
  # --------------------------------------------------------------------------

  estimate_parasitics -global_routing
  puts [format "global route before repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (SS), %.1f ps (FF)" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

  if {$repair_passes > 0} {
    write_checkpoint 6_grt_repair
    exec env GRT_REPAIR_SESSION=1 openroad -exit -no_init -no_splash -threads $::env(THREADS) [info script] \
      >@ stdout 2>@ stderr
    file delete $build_dir/6_grt_repair.odb
    exit
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin_grt_ps

  if {![info exists grt_hold_repair] || $grt_hold_repair} {
    repair_hold $hold_margin_grt_ps
  }

  detailed_placement
  check_placement -verbose
  global_connect

  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $build_dir/reports/6_grt_congestion.rpt -verbose
  set grt_log [utl::teeStringEnd]
} else {

  # --------------------------------------------------------------------------
  # Repair passes
  # --------------------------------------------------------------------------

  # The resizer times the nets that it changes without their new routes, and
  # the incremental route that follows can cost setup again (in the scratch
  # run on run 32, +11.1 ps after repair read -25.9 ps once routed). Each
  # pass therefore repairs on the last pass's routes, until slack and the
  # electrical limits are met or the level's passes are spent; the session
  # after the last pass only measures. Slew and capacitance are repaired
  # with the margin of grt_electrical_margin (in %), since extraction reads
  # more than this stage's estimate.
  set electrical_margin 0
  if {[info exists grt_electrical_margin]} {
    set electrical_margin $grt_electrical_margin
  }
  set pass $repair_session
  estimate_parasitics -global_routing
  set pass_setup [sta::worst_slack -max -corner slow]
  set pass_hold  [sta::worst_slack -min -corner fast]
  set pass_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "global route repair pass %d: setup WNS %.1f ps, hold WNS %.1f ps (FF), %d pins over slew or capacitance" \
    $pass $pass_setup $pass_hold $pass_electrical]
  if {$pass <= $repair_passes &&
      !($pass > 1 && $pass_setup >= 0.0 && $pass_hold >= 0.0 && $pass_electrical == 0)} {
    # The incremental router can stop a pass with GRT-0228, an edge whose
    # usage wrapped round to 65535 (run 38, second pass, in repair_timing's
    # first move). Such a pass is dropped, and the stage ends on the routes
    # of the pass before, whose checkpoint is still on disk.
    if {[catch {
      global_route -start_incremental
      repair_electrical -slew_margin $electrical_margin -cap_margin $electrical_margin
      repair_timing -setup -setup_margin $setup_margin_grt_ps
      repair_hold $hold_margin_grt_ps

      detailed_placement
      check_placement -verbose
      global_connect
      global_route -end_incremental
    } message]} {
      if {$pass == 1 || ![string match *GRT-0228* $message]} {
        error $message
      }
      puts "global route repair pass $pass dropped: $message"
      exec env GRT_REPAIR_SESSION=[expr {$repair_passes + 1}] openroad -exit -no_init -no_splash -threads $::env(THREADS) \
        [info script] >@ stdout 2>@ stderr
      exit
    }

    # The incremental route of a session that read its routes from the
    # checkpoint knows only the nets that it routes itself. In run 33 the
    # passes rerouted 8,377 nets into a map that held none of the others
    # (5.9% against 14.2% of the resources used in run 32), and the detailed
    # router began with 41,856 markers and still had 31,013 after two
    # iterations. So every net is routed again after each pass, and the
    # next pass starts a session of its own.
    utl::teeStringBegin
    global_route -congestion_iterations $grt_congestion_iterations \
      -congestion_report_file $build_dir/reports/6_grt_congestion.rpt -verbose
    set grt_log [utl::teeStringEnd]
    set log [open $build_dir/reports/6_grt_route.log w]
    puts -nonewline $log $grt_log
    close $log

    write_checkpoint 6_grt_repair
    exec env GRT_REPAIR_SESSION=[expr {$pass + 1}] openroad -exit -no_init -no_splash -threads $::env(THREADS) \
      [info script] >@ stdout 2>@ stderr
    exit
  }

  # The overflow is the last full route's
  if {![file exists $build_dir/reports/6_grt_route.log]} {
    error "global route repair: no pass routed"
  }
  set log [open $build_dir/reports/6_grt_route.log]
  set grt_log [read $log]
  close $log
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
} else {
  puts "antennas: the technology LEF has no antenna rules"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner slow]
set hold_tns  [sta::total_negative_slack -min -corner slow]
set fast_wns  [sta::worst_slack -min -corner fast]
set fast_tns  [sta::total_negative_slack -min -corner fast]

# The last line of the congestion table holds the totals
set overflow -1
foreach line [split $grt_log \n] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
if {$overflow < 0} {
  error "no overflow total in the global router's report"
}

report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  > $build_dir/reports/6_grt_paths.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack \
  > $build_dir/reports/6_grt_hold_slow.rpt
write_endpoint_slacks 6_grt -scenes slow
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack \
  > $build_dir/reports/6_grt_hold_fast.rpt

set report [open $build_dir/reports/6_grt.rpt w]
puts $report [format "%-32s %10.1f ps" "worst setup slack (SS, OCV)" $setup_wns]
puts $report [format "%-32s %10.1f ps" "total negative setup slack" $setup_tns]
puts $report [format "%-32s %10.1f ps" "worst hold slack (SS, OCV)" $hold_wns]
puts $report [format "%-32s %10.1f ps" "total negative hold slack" $hold_tns]
puts $report [format "%-32s %10.1f ps" "worst hold slack (FF, OCV)" $fast_wns]
puts $report [format "%-32s %10.1f ps" "total negative hold slack (FF)" $fast_tns]
puts $report [format "%-32s %10d" "global-route overflow" $overflow]
puts $report [format "%-32s %10.1f um2" "standard-cell area" [cell_area_um2]]
close $report

puts [format "global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (SS), %.1f ps (FF), overflow %d" \
  $setup_wns $setup_tns $hold_wns $fast_wns $overflow]

write_checkpoint 6_grt

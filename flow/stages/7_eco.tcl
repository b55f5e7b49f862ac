# ============================================================================
# 7_eco.tcl : slew, setup and hold repair on extracted parasitics
# ============================================================================

source flow/stages/setup.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Each round after the first starts a session of its own on the last
# round's checkpoint and extraction. In one session, a third round stopped
# in repair_design on RSZ-0074, with global routes to 1 of the 8 pins of a
# net that the second round had routed again (lane, run 23).
if {[info exists ::env(ECO_ROUND)]} {
  set rounds        [expr {$::env(ECO_ROUND) - 1}]
  set touched_total $::env(ECO_TOUCHED)
  set setup_before  $::env(ECO_SETUP_BEFORE)
  set hold_before   $::env(ECO_HOLD_BEFORE)
  open_checkpoint_corners 7_eco
} else {
  begin_stage 7_eco
  set rounds        0
  set touched_total 0
  open_checkpoint_corners 7_route
}

set block [ord::get_db_block]

set_level_routing_layers

set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_dont_use $route_barred_cells
set_thread_count $route_threads

# The kit has one set of extraction rules, so both corners read one SPEF
proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extract_round {} {
  global build_dir rc_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build_dir/7_eco.spef
  read_extraction $build_dir/7_eco.spef
}

if {$rounds == 0} {
  read_extraction $build_dir/7_route.spef
  file copy -force $build_dir/7_route.spef $build_dir/7_eco.spef
  write_checkpoint 7_eco
  set setup_before [sta::worst_slack -max -corner slow]
  set hold_before  [sta::worst_slack -min -corner fast]
} else {
  read_extraction $build_dir/7_eco.spef
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Sign-off's extraction read a routed SRAM enable's hold 10 ps below this
# session's at FF, so hold is repaired with 15 ps and a round is needed below
# 12 ps. Nets that a round changes are timed without parasitics until the
# next extraction, so a round can leave setup misses that the next one sees.
set hold_margin_eco_ps 15
set hold_target_ps     12
set setup_target_ps    3

# A level may hold its unchanged cells in place while a round's new and
# resized cells are legalized, and may run fewer rounds or router
# iterations. Its choices stand in
# flow/settings/LEVEL_eco.tcl, which the Makefile hashes into this stage's
# stamp only.
set eco_round_limit 3
set eco_hold_placed 0
set eco_route_end_iteration $route_end_iteration
set eco_settings flow/settings/${level}_eco.tcl
if {[file exists $eco_settings]} {
  source $eco_settings
}

# A cell is unchanged when it keeps the location and master recorded in
# places before the round's repairs
proc unchanged_cell {places inst} {
  set name [$inst getName]
  return [expr {[dict exists $places $name] &&
                [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Pins over Liberty's slew or capacitance limit on this extraction. The
# second round of run 23 left two in the lane, which no later round looked
# at.
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set drc_report $build_dir/reports/[expr {$rounds == 0 ? "7_route" : "7_eco"}]_drc.rpt
set drc_count [count_drc_markers $drc_report]
set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
set electrical [electrical_violations]
puts [format "eco round %d: setup WNS %.1f ps (SS), hold WNS %.1f ps (FF), %d pins over slew or capacitance" \
  $rounds $setup_wns $hold_wns $electrical]
if {!(($setup_wns >= $setup_target_ps && $hold_wns >= $hold_target_ps && $electrical == 0) || $rounds == $eco_round_limit)} {
  incr rounds

  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5

  # Hold repair keeps 20 ps of setup, since only the next extraction shows
  # what its buffers cost once they are routed
  repair_hold $hold_margin_eco_ps 20

  set locked {}
  if {$eco_hold_placed} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [unchanged_cell $places $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }

  # Held neighbours can leave a changed cell without a legal site (DPL-0036
  # on 2 of 1,188 cells in run 29), so such a round is placed freely
  set placement_failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$placement_failed} {
    puts "eco round $rounds: $message, placed again without held cells"
    set locked {}
    detailed_placement
  }
  puts "eco round $rounds: [llength $locked] cells held in place"
  check_placement -verbose
  global_connect

  # Every net of a new, moved or resized cell is routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[unchanged_cell $places $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr touched_total [dict size $touched]
  puts "eco round $rounds: [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $build_dir/reports/7_eco_congestion.rpt
  detailed_route -droute_end_iter $eco_route_end_iteration -output_drc $build_dir/reports/7_eco_drc.rpt \
    -save_guide_updates -verbose 1

  set drc_count [count_drc_markers $build_dir/reports/7_eco_drc.rpt]

  # Extraction drops the router's patches, so the database is written first
  write_checkpoint 7_eco
  extract_round

  exec env ECO_ROUND=[expr {$rounds + 1}] ECO_TOUCHED=$touched_total ECO_SETUP_BEFORE=$setup_before \
    ECO_HOLD_BEFORE=$hold_before openroad -exit -no_init -no_splash -threads $::env(THREADS) [info script] \
    >@ stdout 2>@ stderr
  exit
}

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------

# A level that sets eco_vt_swap mends what the rounds leave by swapping cells
# between threshold flavours of the same cell (the _L, _R and _SL masters).
# Only a master of the same size with the same pin shapes is taken, so the
# routed wires stay as they are and the extraction still holds. Setup misses
# take a faster flavour on the worst paths; hold misses a slower one on the
# hold paths' cells that have setup slack to spare. A pass whose swaps cost
# the other check more than they gain is undone.
proc master_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# The flavour's master, where it is faster (setup) or slower (hold) than
# the cell's own; SLVT is the fastest and RVT the slowest
proc vt_flavour {master_name flavour delay} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> base current]} {
    return ""
  }
  set rank [dict create SL 0 L 1 R 2]
  set step [expr {[dict get $rank $flavour] - [dict get $rank $current]}]
  if {($delay eq "max" && $step >= 0) || ($delay eq "min" && $step <= 0)} {
    return ""
  }
  return $base$flavour
}

# Cells on the paths whose slack lies below target_ps, each with a master of
# the flavour named for its direction
proc vt_swap_candidates {delay target_ps order} {
  global dont_use_cells route_barred_cells clock_buffers
  set db [ord::get_db]
  set candidates [dict create]
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -slack_max [expr {$target_ps - 1e-3}]]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $candidates [$inst getName]] || [[$iterm getNet] getSigType] eq "CLOCK" ||
          [[$inst getMaster] getName] in $clock_buffers} {
        continue
      }
      set master [$inst getMaster]
      foreach flavour $order {
        set name [vt_flavour [$master getName] $flavour $delay]
        if {$name eq ""} {
          continue
        }
        set barred 0
        foreach pattern [concat $dont_use_cells $route_barred_cells] {
          if {[string match $pattern $name]} {
            set barred 1
          }
        }
        set other [$db findMaster $name]
        if {$barred || $other eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
          continue
        }
        if {[master_pin_shapes $master] ne [master_pin_shapes $other]} {
          continue
        }
        dict set candidates [$inst getName] [list $inst $name]
        break
      }
    }
  }
  return $candidates
}

proc vt_swap_pass {delay target_ps order guard_delay guard_floor_ps} {
  set guard_corner [expr {$guard_delay eq "max" ? "slow" : "fast"}]
  set candidates [vt_swap_candidates $delay $target_ps $order]
  set undo {}
  dict for {name candidate} $candidates {
    lassign $candidate inst new_master
    lappend undo $inst [[$inst getMaster] getName]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$new_master] 0]
  }
  set guard [sta::worst_slack -$guard_delay -corner $guard_corner]
  if {[llength $undo] > 0 && $guard < $guard_floor_ps} {
    foreach {inst old_master} $undo {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$old_master] 0]
    }
    return [list 0 1]
  }
  return [list [expr {[llength $undo] / 2}] 0]
}

set vt_swaps 0
if {[info exists eco_vt_swap] && $eco_vt_swap} {
  # Setup first, then hold. Each guards the other check at the lower of its
  # present slack and its target.
  foreach {check delay order guard_delay change other} {
    setup max {SL L} min faster hold
    hold  min {L R}  max slower setup
  } {
    for {set pass 1} {$pass <= 10} {incr pass} {
      set slack(setup) [sta::worst_slack -max -corner slow]
      set slack(hold)  [sta::worst_slack -min -corner fast]
      set target(setup) $setup_target_ps
      set target(hold)  $hold_target_ps
      if {$slack($check) >= $target($check)} {
        break
      }
      lassign [vt_swap_pass $delay $target($check) $order $guard_delay \
        [expr {min($slack($other), $target($other))}]] swapped undone
      puts [format "vt swap pass %d (%s): %d cells %s%s, setup WNS %.1f ps, hold WNS %.1f ps (FF)" $pass $check \
        $swapped $change [expr {$undone ? ", undone for $other" : ""}] [sta::worst_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast]]
      incr vt_swaps $swapped
      if {$swapped == 0} {
        break
      }
    }
  }
  write_checkpoint 7_eco
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/7_eco.rpt w]
puts $report [format "%-32s %10.1f ps" "setup before (SS, OCV)" $setup_before]
puts $report [format "%-32s %10.1f ps" "hold before (FF, OCV)" $hold_before]
puts $report [format "%-32s %10.1f ps" "worst setup slack (SS, OCV)" [sta::worst_slack -max -corner slow]]
puts $report [format "%-32s %10.1f ps" "total negative setup slack" [sta::total_negative_slack -max -corner slow]]
puts $report [format "%-32s %10.1f ps" "worst hold slack (SS, OCV)" [sta::worst_slack -min -corner slow]]
puts $report [format "%-32s %10.1f ps" "worst hold slack (FF, OCV)" [sta::worst_slack -min -corner fast]]
puts $report [format "%-32s %10.1f ps" "total negative hold slack (FF)" [sta::total_negative_slack -min -corner fast]]
puts $report [format "%-32s %10d" "repair rounds" $rounds]
puts $report [format "%-32s %10d" "nets routed again" $touched_total]
puts $report [format "%-32s %10d" "threshold-voltage swaps" $vt_swaps]
puts $report [format "%-32s %10d" "router DRC markers" $drc_count]
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  > $build_dir/reports/7_eco_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack \
  > $build_dir/reports/7_eco_hold_fast.rpt

puts [format "eco: %d rounds, setup WNS %.1f ps, hold WNS %.1f ps (SS), %.1f ps (FF), %d DRC markers" \
  $rounds [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
  [sta::worst_slack -min -corner fast] $drc_count]

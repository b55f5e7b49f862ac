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

# A level may hold its unchanged cells in place while a round's new and
# resized cells are legalized, and may run fewer rounds or router
# iterations
setting_default eco_round_limit          3
setting_default eco_hold_placed          0
setting_default eco_route_end_iteration  $route_end_iteration
setting_default eco_grt_allow_congestion 0
setting_default eco_sdc_after_spef       0
setting_default eco_free_radius_um       0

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
} else {
  read_extraction $build_dir/7_eco.spef
}

# The port budgets count from the registers' mean clock arrival when the SDC
# is read, so the finish stage and sign-off read it after the SPEF. A level
# that sets eco_sdc_after_spef reads it again here: read before the SPEF,
# run 34's ECO stage timed the input path scan_in[2] to u_lane0/scan_in[2]
# at +2.8 ps, where the finish and sign-off read -24.3 ps.
if {$eco_sdc_after_spef} {
  read_constraints
  set_dont_use $dont_use_cells
  set_dont_use $route_barred_cells
}
if {$rounds == 0} {
  set setup_before [sta::worst_slack -max -corner slow]
  set hold_before  [sta::worst_slack -min -corner fast]
}

# ----------------------------------------------------------------------------
# Clock repairs on the extraction
# ----------------------------------------------------------------------------

# repair_design leaves clock nets alone, and the tree builder's estimate on
# the clock layers missed much of their resistance: on run 34's extraction
# the pclk root's input saw 375 ps of slew at SS, two branches of the
# capture gate's tree about 300 ps at their leaf buffers, and two register
# clock pins 92.5 ps (86.6 ps at TT against the 60 ps limit). A level that
# sets eco_clock_slew_ps mends its clock nets in its first round. A sink
# over the limit (eco_clock_pin_slew_ps for a register's clock pin) is moved
# behind a new buffer. Where the driver is a buffer and the sinks are
# registers, the new buffer is a copy of the driver on the driver's own
# input net, at the sinks' centre, so that they keep their depth in the
# tree. Otherwise a chain of the clock root buffer runs from the driver
# towards the sinks' centre, one buffer every eco_clock_segment_um. Sinks
# on either side of the driver, along the net's longer side, are mended
# apart.
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A placed buffer of master on input_net, driving a new clock net
proc new_clock_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Sinks of clock nets over those limits at SS, blocks' pins aside
proc clock_slew_violations {tree_limit_ps pin_limit_ps} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set slew [get_property [sta_pin $iterm] slew_max_rise]
      set limit [expr {[register_clock_pin $iterm] ? $pin_limit_ps : $tree_limit_ps}]
      if {$slew ne "" && $slew > $limit} {
        incr count
      }
    }
  }
  return $count
}

proc repair_clock_slew {tree_limit_ps pin_limit_ps segment_um} {
  global clock_buffers clock_root_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set root_master [$db findMaster $clock_root_buffer]

  # Every net is judged before any is changed
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set slew [get_property [sta_pin $iterm] slew_max_rise]
      set limit [expr {[register_clock_pin $iterm] ? $pin_limit_ps : $tree_limit_ps}]
      if {$slew ne "" && $slew > $limit} {
        lappend far $iterm
      }
    }
    if {[llength $far] > 0} {
      lappend work $net $driver $far
    }
  }

  set serial 0
  set added 0
  foreach {net driver far} $work {
    lassign [iterm_xy $driver] dx dy
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sides [dict create]
    foreach iterm $far {
      set xy [iterm_xy $iterm]
      set side [expr {[lindex $xy $axis] >= [lindex [list $dx $dy] $axis]}]
      dict lappend sides $side $iterm
    }
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    dict for {side sinks} $sides {
      set sx 0.0
      set sy 0.0
      set registers 1
      foreach iterm $sinks {
        lassign [iterm_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        if {![register_clock_pin $iterm]} {
          set registers 0
        }
      }
      set cx [expr {$sx / [llength $sinks]}]
      set cy [expr {$sy / [llength $sinks]}]
      if {$registers && [$driver_master getName] in $clock_buffers} {
        while {[$block findInst clkeco_$serial] ne "NULL"} {
          incr serial
        }
        set source [new_clock_buffer $driver_master clkeco_$serial [[$driver_inst findITerm A] getNet] $cx $cy]
        incr added
        set how "copy of [$driver_inst getName]"
      } else {
        set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
        set count [expr {max(1, int(ceil($distance / $segment_um)) - 1)}]
        set source $net
        for {set i 1} {$i <= $count} {incr i} {
          set f [expr {double($i) / ($count + 1)}]
          while {[$block findInst clkeco_$serial] ne "NULL"} {
            incr serial
          }
          set source [new_clock_buffer $root_master clkeco_$serial $source \
            [expr {$dx + $f * ($cx - $dx)}] [expr {$dy + $f * ($cy - $dy)}]]
          incr added
        }
        set how "$count repeaters"
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $source
      }
      puts [format "clock slew: %s, %d sinks behind %s" [$net getName] [llength $sinks] $how]
    }
  }
  puts "clock slew: [expr {[llength $work] / 3}] nets mended, $added buffers added"
  return $added
}

# The same cut for signal nets that a buffer drives: on run 34's route, 230
# of the 298 pins over the slew limit at sign-off were scan-enable pins at
# up to 379 ps, on nets of about 90 flops behind one BUFx24, and in a scratch
# round repair_design's own buffers for them landed up to 16 um from their
# flops in the crowded spine and left 700 ps. A level that sets
# eco_split_slew_ps moves each such net's sinks over that slew, on either
# side of the driver, behind a copy of the driver on its input net at their
# centre, in the round that mends the clock.
proc split_slow_buffer_nets {limit_ps} {
  set block [ord::get_db_block]
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set lib_cell [lindex [get_lib_cells -quiet */[[$driver_inst getMaster] getName]] 0]
    if {$lib_cell eq "" || ![$lib_cell is_buffer]} {
      continue
    }
    set far {}
    set sink_count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      incr sink_count
      set slew [get_property [sta_pin $iterm] slew_max_rise]
      if {$slew ne "" && $slew > $limit_ps} {
        lappend far $iterm
      }
    }
    # A driver would be left without loads; repair_design takes such a net
    if {[llength $far] > 0 && [llength $far] < $sink_count} {
      lappend work $net $driver $far
    }
  }
  set serial 0
  set added 0
  foreach {net driver far} $work {
    lassign [iterm_xy $driver] dx dy
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sides [dict create]
    foreach iterm $far {
      set xy [iterm_xy $iterm]
      dict lappend sides [expr {[lindex $xy $axis] >= [lindex [list $dx $dy] $axis]}] $iterm
    }
    set driver_inst [$driver getInst]
    dict for {side sinks} $sides {
      set sx 0.0
      set sy 0.0
      foreach iterm $sinks {
        lassign [iterm_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      while {[$block findInst spliteco_$serial] ne "NULL"} {
        incr serial
      }
      set input_net NULL
      foreach it [$driver_inst getITerms] {
        if {[$it isInputSignal] && [$it getNet] ne "NULL"} {
          set input_net [$it getNet]
        }
      }
      set copy [odb::dbInst_create $block [$driver_inst getMaster] spliteco_$serial]
      set copy_net [odb::dbNet_create $block spliteco_${serial}_net]
      $copy setLocation [expr {round($sx / [llength $sinks])}] [expr {round($sy / [llength $sinks])}]
      $copy setPlacementStatus PLACED
      foreach it [$copy getITerms] {
        if {[$it isInputSignal]} {
          $it connect $input_net
        } elseif {[$it isOutputSignal]} {
          $it connect $copy_net
        }
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr added
      puts [format "slow net: %s, %d sinks behind a copy of %s" [$net getName] [llength $sinks] [$driver_inst getName]]
    }
  }
  puts "slow nets: [expr {[llength $work] / 3}] nets cut, $added buffers added"
  return $added
}

# A hardened block's outputs go straight into the level's capture registers,
# whose branches of the tree the global routes made later than the block's
# (run 34: its lanes' outputs missed hold by up to 50.4 ps at FF, with setup
# slack of 126 ps and more at SS). A level that sets eco_block_pad_hold_ps
# delays each block's clock pin with buffers of clock_balance_buffer, one at
# a time, until the hold slack of the paths that the block launches reaches
# that target at FF. A buffer is taken out again where it would leave the
# setup slack of those paths at SS below eco_block_pad_setup_ps, or the hold
# slack of the paths into the block below the hold target.
proc worst_path_slack {delay scene args} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc block_boundary_slacks {inst_name} {
  set outputs [get_pins -of_objects [get_cells $inst_name] -filter "direction==output"]
  set inputs  [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"]
  return [list [worst_path_slack min fast -through $outputs] [worst_path_slack max slow -through $outputs] \
    [worst_path_slack min fast -to $inputs]]
}

proc pad_block_clocks {buffer_name hold_target_ps setup_floor_ps max_pads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "block clock pads: no master $buffer_name"
  }
  set serial 0
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} {
        continue
      }
      lassign [iterm_xy $pin] x y
      lassign [block_boundary_slacks [$inst getName]] hold_from setup_from hold_to
      set first $hold_from
      set pads 0
      while {$pads < $max_pads && $hold_from < $hold_target_ps} {
        set net [$pin getNet]
        while {[$block findInst clkpad_$serial] ne "NULL"} {
          incr serial
        }
        set name clkpad_$serial
        $pin disconnect
        set padded [new_clock_buffer $master $name $net $x $y]
        $pin connect $padded
        lassign [block_boundary_slacks [$inst getName]] hold_next setup_next hold_to_next
        if {$setup_next < $setup_floor_ps || $hold_to_next < $hold_target_ps} {
          $pin disconnect
          $pin connect $net
          odb::dbInst_destroy [$block findInst $name]
          odb::dbNet_destroy $padded
          break
        }
        lassign [list $hold_next $setup_next $hold_to_next] hold_from setup_from hold_to
        incr pads
        incr added
      }
      puts [format "block clock pads: %s/%s, %d buffers, hold of its outputs %.1f to %.1f ps (FF), setup %.1f ps (SS), hold into it %.1f ps (FF)" \
        [$inst getName] [[$pin getMTerm] getName] $pads $first $hold_from $setup_from $hold_to]
    }
  }
  return $added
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
if {[info exists eco_hold_margin_ps]} {
  set hold_margin_eco_ps $eco_hold_margin_ps
  set hold_target_ps     $eco_hold_target_ps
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
set clock_sinks 0
if {[info exists eco_clock_slew_ps]} {
  set clock_sinks [clock_slew_violations $eco_clock_slew_ps $eco_clock_pin_slew_ps]
  puts "eco round $rounds: $clock_sinks clock sinks over the clock slew limits"
}
if {!(($setup_wns >= $setup_target_ps && $hold_wns >= $hold_target_ps && $electrical == 0 && $clock_sinks == 0) ||
      $rounds == $eco_round_limit)} {
  incr rounds

  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental

  # New clock nets are timed without parasitics until the next extraction,
  # which puts their sinks early (in a scratch session on run 34's route, the
  # mended branches took the lanes' hold from -50.4 ps to +27.1 ps). The
  # clock is mended in the first round only, and a round that mends it
  # repairs only slew and capacitance, leaving the lanes' pads and the timing
  # repairs to the next.
  set clock_mended 0
  if {[info exists eco_clock_slew_ps] && $rounds == 1} {
    set clock_mended [repair_clock_slew $eco_clock_slew_ps $eco_clock_pin_slew_ps $eco_clock_segment_um]
  }
  if {[info exists eco_split_slew_ps] && $rounds == 1} {
    incr clock_mended [split_slow_buffer_nets $eco_split_slew_ps]
  }
  if {!$clock_mended && [info exists eco_block_pad_hold_ps]} {
    pad_block_clocks $clock_balance_buffer $eco_block_pad_hold_ps $eco_block_pad_setup_ps $eco_block_pad_max
  }
  repair_electrical -slew_margin 10 -cap_margin 10
  if {!$clock_mended} {
    repair_timing -setup -setup_margin 5

    # Hold repair keeps 20 ps of setup, since only the next extraction shows
    # what its buffers cost once they are routed
    repair_hold $hold_margin_eco_ps 20
  }

  # With every unchanged cell held, the top's spine had room for a new cell
  # only far from where the resizer put it: a BUFx24 for 93 scan-enable pins
  # landed 16 um from them and gave them 700 ps of slew once routed
  # (scratch round on run 34). A level that sets eco_free_radius_um lets
  # the unchanged cells that near a changed one move as well.
  set near [dict create]
  if {$eco_hold_placed && $eco_free_radius_um > 0} {
    set radius [expr {round($eco_free_radius_um * [$block getDbUnitsPerMicron])}]
    set changed [dict create]
    foreach inst [$block getInsts] {
      if {![unchanged_cell $places $inst]} {
        lassign [$inst getLocation] x y
        dict lappend changed "[expr {$x / $radius}] [expr {$y / $radius}]" [list $x $y]
      }
    }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || ![unchanged_cell $places $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set bx [expr {$x / $radius}]
      set by [expr {$y / $radius}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
          if {![dict exists $changed $key]} {
            continue
          }
          foreach point [dict get $changed $key] {
            if {abs([lindex $point 0] - $x) <= $radius && abs([lindex $point 1] - $y) <= $radius} {
              dict set near [$inst getName] 1
            }
          }
        }
      }
    }
  }
  set locked {}
  if {$eco_hold_placed} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [unchanged_cell $places $inst] &&
          ![dict exists $near [$inst getName]]} {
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
  puts "eco round $rounds: [llength $locked] cells held in place, [dict size $near] free near changed cells"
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

  # On the routed top the global router counts the unchanged nets' wires
  # against its resources and does not clear its overflow (run 29), so a
  # level may let it end with congestion and leave the rest to the detailed
  # router
  set grt_options {}
  if {$eco_grt_allow_congestion} {
    lappend grt_options -allow_congestion
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/7_eco_congestion.rpt {*}$grt_options
  detailed_route -droute_end_iter $eco_route_end_iteration -output_drc $build_dir/reports/7_eco_drc.rpt \
    -save_guide_updates -verbose 1

  set drc_count [count_drc_markers $build_dir/reports/7_eco_drc.rpt]

  # On the routed top the router held four markers from its 11th iteration
  # to its 30th, spacing between the lanes' edges and the new routes of two
  # or three nets (scratch rounds on run 34). A level that sets
  # eco_marker_reroutes routes the nets named in the markers again from
  # their global routes, up to that many times, while markers remain.
  if {[info exists eco_marker_reroutes]} {
    for {set attempt 1} {$attempt <= $eco_marker_reroutes && $drc_count > 0} {incr attempt} {
      set marker_nets [dict create]
      set handle [open $build_dir/reports/7_eco_drc.rpt]
      foreach line [split [read $handle] \n] {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set marker_nets $name $net
          }
        }
      }
      close $handle
      if {[dict size $marker_nets] == 0} {
        break
      }
      global_route -start_incremental
      dict for {name net} $marker_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      global_route -end_incremental {*}$grt_options
      detailed_route -droute_end_iter $eco_route_end_iteration -output_drc $build_dir/reports/7_eco_drc.rpt \
        -save_guide_updates -verbose 1
      set drc_count [count_drc_markers $build_dir/reports/7_eco_drc.rpt]
      puts "eco round $rounds: [dict size $marker_nets] nets in markers routed again, $drc_count markers"
    }
  }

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

# ============================================================================
# 7_tune.tcl : targeted repairs on the ECO stage's routed and extracted design
# ============================================================================
#
# The ECO stage's rounds leave two kinds of miss that its tools do not mend.
# repair_design times the nets that it buffers without parasitics (EST-0027),
# so its buffers on long or heavily loaded nets leave slew misses once they
# are routed (run 35: 19 pins at SS, 49 at FF). And registers at ports that
# hang at the far end of a deep gated branch of the tree arrive later than
# the registers' mean, which the port budgets count from, allows (run 35:
# 89.2 ps at FF against 58.8). This stage starts from the ECO stage's
# checkpoint and extraction, mends both with edits of its own, routes the
# nets that the edits touched and extracts again, then repairs timing in
# rounds on each extraction.

source flow/stages/setup.tcl

# Each round starts a session of its own on the last round's checkpoint and
# extraction, as the ECO stage's rounds do. The stage's first session holds
# no design: it starts the rounds' sessions one after another and learns
# from the file 7_tune.next whether another follows, so that a round's
# memory is freed before the next one begins. Started from one another, the
# sessions each kept about 9 GB while the next one ran (four of them held
# 36 GB in a scratch run of five rounds, on a machine of 47 GB).
set next_file $build_dir/7_tune.next
if {![info exists ::env(TUNE_SESSION)]} {
  begin_stage 7_tune
  set session_env {TUNE_SESSION=1}
  while {1} {
    file delete -force $next_file
    exec env {*}$session_env openroad -exit -no_init -no_splash -threads $::env(THREADS) [info script] \
      >@ stdout 2>@ stderr
    if {![file exists $next_file]} {
      break
    }
    set handle [open $next_file]
    set session_env [read -nonewline $handle]
    close $handle
  }
  exit
}

if {[info exists ::env(TUNE_ROUND)]} {
  set round        $::env(TUNE_ROUND)
  set setup_before $::env(TUNE_SETUP_BEFORE)
  set hold_before  $::env(TUNE_HOLD_BEFORE)
  set edits_total  $::env(TUNE_EDITS)
  set marker_rounds $::env(TUNE_MARKER_ROUNDS)
  open_checkpoint_corners 7_tune
  set spef $build_dir/7_tune.spef
} else {
  set round 0
  set edits_total 0
  set marker_rounds 0
  open_checkpoint_corners 7_eco
  set spef $build_dir/7_eco.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_level_routing_layers

# The port budgets count from the registers' mean clock arrival when the SDC
# is read, so it is read once the SPEF is in, as the finish stage and
# sign-off read it
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_dont_use $route_barred_cells
set_thread_count $route_threads

# Defaults, which the level's settings replace
setting_default tune_round_limit         2
setting_default tune_slew_ps             280
setting_default tune_group_sinks         12
setting_default tune_segment_um          35
setting_default tune_buffer              BUFx4_ASAP7_75t_L
setting_default tune_port_late_ps        40
setting_default tune_port_target_ps      10
setting_default tune_port_clocks         {}
setting_default tune_port_segment_um     20
setting_default tune_port_stage_ps       25
setting_default tune_port_max_buffers    8
setting_default tune_port_setup_ps       10
setting_default tune_hold_margin_ps      5
setting_default tune_hold_target_ps      2
setting_default tune_setup_target_ps     3
setting_default tune_route_end_iteration $route_end_iteration
setting_default tune_marker_rounds       0
setting_default tune_hold_repeater_swap  {}

if {$round == 0} {
  set setup_before [sta::worst_slack -max -corner slow]
  set hold_before  [sta::worst_slack -min -corner fast]
}

# ----------------------------------------------------------------------------
# Small helpers
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The worst slew at a pin over both edges and both corners, in ps
proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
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

proc centre_of {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# A placed buffer of master named name, its input on input_net, driving a
# new net of sig_type; the new net is returned
proc new_buffer {master name input_net x y sig_type} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $sig_type
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

proc free_name {prefix} {
  global tune_serial
  set block [ord::get_db_block]
  while {[$block findInst ${prefix}_$tune_serial] ne "NULL"} {
    incr tune_serial
  }
  set name ${prefix}_$tune_serial
  incr tune_serial
  return $name
}
set tune_serial 0

proc move_sinks {sinks net} {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

# ----------------------------------------------------------------------------
# Slow signal nets
# ----------------------------------------------------------------------------

# repair_design takes the hold buffers (HB1xp67 to HB4xp67) as long-wire
# repeaters where nothing bars them. Run 39's final layout held 81 of them,
# named wire and load_slew (78 already in its ECO checkpoint, where this
# stage swaps them), and its worst setup path after this stage ran through
# six HB1xp67 in a row at 66 to 100 ps each; the repair rounds did not
# resize them. A level that sets tune_hold_repeater_swap has every such
# cell that is not one of hold repair's own (named hold) swapped for that
# buffer of the same threshold voltage, legalized and routed again in the
# first round.
proc swap_hold_repeaters {buffer_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^HB[0-9]xp67_ASAP7_75t_(\w+)$} $master_name -> vt] || [string match hold* [$inst getName]]} {
      continue
    }
    set master [$db findMaster ${buffer_name}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "7_tune: no master ${buffer_name}_ASAP7_75t_$vt"
    }
    $inst swapMaster $master
    incr swapped
  }
  puts "hold buffers as repeaters: $swapped swapped for $buffer_name"
  return $swapped
}

# ----------------------------------------------------------------------------

# Every signal net with a sink over tune_slew_ps at either corner is judged
# before any is changed. A net whose slow sinks number more than
# tune_group_sinks (the scan-enable nets of run 35, 47 and 48 flops behind
# one BUFx24 each) has its slow sinks cut into groups of that many along the
# net's longer side, each group behind a buffer at its centre on the same
# net. Any other net (run 35: flops driving two gates 110 um away, weak
# repeaters driving 85 um of wire) gets a chain of buffers from its driver
# to its slow sinks' centre, no segment longer than tune_segment_um, and
# the slow sinks hang on the chain's end. The driver's output pin counts as
# a sink: its slew is that of the load it drives. The lanes' input pins
# count as sinks too, since their views carry the kit's limit: run 39's
# rounds left 23 of them over 320 ps at SS, on broadcast nets whose last
# repeater stood about 100 um from a column's two lanes (54 pins over 280
# ps on 28 nets after run 40's third round, counted in a scratch session).
proc repair_slow_nets {limit_ps group_sinks segment_um master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "slow nets: no master $master_name"
  }
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set slow {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend sinks $iterm
      if {[pin_slew [sta_pin $iterm]] > $limit_ps} {
        lappend slow $iterm
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    if {[llength $slow] == 0 && [pin_slew [sta_pin $driver]] > $limit_ps} {
      set slow $sinks
    }
    if {[llength $slow] > 0} {
      lappend work $net $driver $slow
    }
  }

  set added 0
  foreach {net driver slow} $work {
    if {[llength $slow] > $group_sinks} {
      # Groups along the longer side of the slow sinks' box
      set xs {}
      set ys {}
      foreach iterm $slow {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
      set keyed {}
      foreach iterm $slow {
        lappend keyed [list [lindex [iterm_xy $iterm] $axis] $iterm]
      }
      set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
      set groups [expr {int(ceil(double([llength $ordered]) / $group_sinks))}]
      set size [expr {int(ceil(double([llength $ordered]) / $groups))}]
      for {set g 0} {$g < $groups} {incr g} {
        set members [lrange $ordered [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
        if {[llength $members] == 0} {
          continue
        }
        lassign [centre_of $members] cx cy
        set out [new_buffer $master [free_name slowfix] $net $cx $cy SIGNAL]
        move_sinks $members $out
        incr added
      }
      puts [format "slow net: %s, %d sinks in %d groups" [$net getName] [llength $slow] $groups]
    } else {
      lassign [iterm_xy $driver] dx dy
      lassign [centre_of $slow] cx cy
      set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
      set count [expr {max(1, int(ceil($distance / $segment_um)) - 1)}]
      set source $net
      for {set i 1} {$i <= $count} {incr i} {
        set f [expr {double($i) / ($count + 1)}]
        set source [new_buffer $master [free_name slowfix] $source \
          [expr {$dx + $f * ($cx - $dx)}] [expr {$dy + $f * ($cy - $dy)}] SIGNAL]
        incr added
      }
      move_sinks $slow $source
      puts [format "slow net: %s, %d sinks behind %d repeaters over %.1f um" [$net getName] [llength $slow] $count $distance]
    }
  }
  puts "slow nets: [expr {[llength $work] / 3}] nets mended, $added buffers added"
  return $added
}

# ----------------------------------------------------------------------------
# Registers at ports
# ----------------------------------------------------------------------------

# Registers that start a path to an output port or end a path from an input
# port, with their clock arrivals at SS (the late arrival over both corners
# loaded), for one clock
proc port_registers {clock_name} {
  set block [ord::get_db_block]
  set regs [dict create]
  # The path ends are read before any other query, which may free them
  set pins {}
  foreach {side ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    set end [expr {$side eq "from" ? "endpoint" : "startpoint"}]
    foreach path_end [find_timing_paths -$side $ports -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
      lappend pins [get_property $path_end $end]
    }
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set clocks [lmap clock [get_property [sta_pin $clock_pin] clocks] {get_full_name $clock}]
    if {$clock_name ni $clocks} {
      continue
    }
    dict set regs [$inst getName] $clock_pin
  }
  set result [dict create]
  dict for {name clock_pin} $regs {
    dict set result $name [list $clock_pin [get_property [sta_pin $clock_pin] arrival_max_rise]]
  }
  return $result
}

proc mean_arrival {regs} {
  set sum 0.0
  dict for {name entry} $regs {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / max(1, [dict size $regs])}]
}

# Registers at ports later than tune_port_late_ps after their clock's mean
# arrival are hung behind a chain of clock buffers of their own; registers
# on one leaf net within 20 um of each other share a chain. Walking up the
# register's branch, the chain starts on the first net whose driver's output
# leaves room for a chain to the registers, at tune_port_stage_ps a
# buffer, before the mean, and at the latest on a clock gate's output or
# the clock's root net. The chain's buffers stand from that driver to the
# registers' centre, no more than tune_port_segment_um apart, and the
# registers hang on its last one. Buffers are then added at the registers
# while they read earlier than tune_port_target_ps before the mean. The
# chain's own nets are timed without parasitics in this session, so the
# registers read later once routed, which the target allows for. A chain
# that leaves the setup slack of the paths into its registers below
# tune_port_setup_ps at SS, and below what it was, is taken out again;
# hold on the paths that they launch is left to the repair rounds.
proc chain_length {driver members segment_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [iterm_xy $driver] dx dy
  lassign [centre_of $members] cx cy
  set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
  return [list [expr {max(2, int(ceil($distance / $segment_um)) + 1)}] $distance]
}

proc chain_registers {clock_name late_ps target_ps stage_ps segment_um max_buffers setup_floor_ps} {
  global clock_buffers clock_balance_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $clock_balance_buffer]
  set regs [port_registers $clock_name]
  set mean [mean_arrival $regs]
  set late {}
  dict for {name entry} $regs {
    lassign $entry clock_pin arrival
    if {$arrival - $mean > $late_ps} {
      lappend late [list $name $clock_pin $arrival]
    }
  }
  puts [format "port registers: %s, %d at SS, mean arrival %.1f ps, %d later than %.1f ps after it" \
    $clock_name [dict size $regs] $mean [llength $late] $late_ps]

  set groups {}
  foreach entry [lsort -real -decreasing -index 2 $late] {
    lassign $entry name clock_pin arrival
    lassign [iterm_xy $clock_pin] x y
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] net gx gy members
      if {$net eq [$clock_pin getNet] && abs($gx - $x) + abs($gy - $y) <= 20 * $dbu} {
        lappend members $clock_pin
        lset groups $g [list $net $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [$clock_pin getNet] $x $y [list $clock_pin]]
    }
  }

  set added 0
  foreach group $groups {
    lassign $group leaf_net gx gy members
    set names [lmap iterm $members {[$iterm getInst] getName}]

    set source $leaf_net
    while {1} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} {
        break
      }
      set output_arrival [get_property [sta_pin $driver] arrival_max_rise]
      lassign [chain_length $driver $members $segment_um] count distance
      if {$output_arrival + $count * $stage_ps <= $mean - $target_ps} {
        break
      }
      set source [[[$driver getInst] findITerm A] getNet]
    }
    set driver [$source getFirstOutput]
    if {$driver eq "NULL"} {
      puts "port registers: [join $names], their branch starts at a port, left as they are"
      continue
    }
    lassign [iterm_xy $driver] dx dy
    lassign [centre_of $members] cx cy
    lassign [chain_length $driver $members $segment_um] count distance
    set setup_before [worst_slack_into $members]
    set old_nets [lmap iterm $members {$iterm getNet}]

    set chain_insts {}
    set chain_nets {}
    set net $source
    for {set i 0} {$i < $count} {incr i} {
      set f [expr {double($i) / ($count - 1)}]
      set name [free_name clkport]
      set net [new_buffer $master $name $net [expr {$dx + $f * ($cx - $dx)}] [expr {$dy + $f * ($cy - $dy)}] CLOCK]
      lappend chain_insts $name
      lappend chain_nets $net
    }
    move_sinks $members $net
    set arrival [group_arrival $members]
    while {$arrival < $mean - $target_ps && [llength $chain_insts] < $max_buffers} {
      set name [free_name clkport]
      set next [new_buffer $master $name $net $cx $cy CLOCK]
      move_sinks $members $next
      set net $next
      lappend chain_insts $name
      lappend chain_nets $net
      set arrival [group_arrival $members]
    }
    set setup_after [worst_slack_into $members]
    if {$setup_after < $setup_floor_ps && $setup_after < $setup_before} {
      foreach iterm $members old $old_nets {
        $iterm disconnect
        $iterm connect $old
      }
      foreach name $chain_insts {
        odb::dbInst_destroy [$block findInst $name]
      }
      foreach net $chain_nets {
        odb::dbNet_destroy $net
      }
      puts [format "port registers: %s, chain taken out: setup into them %.1f to %.1f ps (SS)" \
        [join $names] $setup_before $setup_after]
      continue
    }
    incr added [llength $chain_insts]
    puts [format "port registers: %s, chain of %d from %s over %.1f um, arrival %.1f ps against a mean of %.1f ps (SS, unrouted), setup into them %.1f to %.1f ps" \
      [join $names] [llength $chain_insts] [$source getName] $distance $arrival $mean $setup_before $setup_after]
  }
  return $added
}

proc group_arrival {clock_pins} {
  set sum 0.0
  foreach iterm $clock_pins {
    set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $clock_pins]}]
}

# The worst setup slack at SS of the paths into the registers of clock pins
proc worst_slack_into {clock_pins} {
  set pins {}
  foreach iterm $clock_pins {
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] ne "CLK" && [$other getNet] ne "NULL"} {
        lappend pins [sta_pin $other]
      }
    }
  }
  set paths [find_timing_paths -path_delay max -scenes slow -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Pins over Liberty's slew or capacitance limit on this extraction
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The next round's session, on this round's checkpoint and extraction, is
# started by the stage's first session
proc next_session {} {
  global round setup_before hold_before edits_total marker_rounds next_file
  set handle [open $next_file w]
  puts $handle [list TUNE_SESSION=1 TUNE_ROUND=$round TUNE_SETUP_BEFORE=$setup_before \
    TUNE_HOLD_BEFORE=$hold_before TUNE_EDITS=$edits_total TUNE_MARKER_ROUNDS=$marker_rounds]
  close $handle
  exit
}

# ----------------------------------------------------------------------------
# A round
# ----------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
set electrical [electrical_violations]
puts [format "tune round %d: setup WNS %.1f ps (SS), hold WNS %.1f ps (FF), %d pins over slew or capacitance" \
  $round $setup_wns $hold_wns $electrical]

set drc_report $build_dir/reports/[expr {$round == 0 ? "7_eco" : "7_tune"}]_drc.rpt
set drc_count [count_drc_markers $drc_report]

if {$round == 0 || ($round < $tune_round_limit &&
    ($setup_wns < $tune_setup_target_ps || $hold_wns < $tune_hold_target_ps || $electrical > 0))} {
  incr round

  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental

  # The first round makes this stage's own edits and nothing else, since
  # the nets that they add are timed without parasitics until the next
  # extraction. Later rounds repair on the extraction, as the ECO stage's
  # rounds do.
  if {$round == 1} {
    set edits 0
    if {$tune_hold_repeater_swap ne ""} {
      incr edits [swap_hold_repeaters $tune_hold_repeater_swap]
    }
    foreach clock $tune_port_clocks {
      incr edits [chain_registers $clock $tune_port_late_ps $tune_port_target_ps $tune_port_stage_ps \
        $tune_port_segment_um $tune_port_max_buffers $tune_port_setup_ps]
    }
    incr edits [repair_slow_nets $tune_slew_ps $tune_group_sinks $tune_segment_um $tune_buffer]
    incr edits_total $edits
  } else {
    repair_electrical -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 5
    repair_hold $tune_hold_margin_ps 20
  }

  # New and resized cells are legalized around the unchanged ones, which
  # stay where they are
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
        [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set placement_failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$placement_failed} {
    puts "tune round $round: $message, placed again without held cells"
    detailed_placement
  }
  check_placement -verbose
  global_connect

  # Every net of a new, moved or resized cell is routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] &&
        [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
  puts "tune round $round: [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/7_tune_congestion.rpt
  detailed_route -droute_end_iter $tune_route_end_iteration -output_drc $build_dir/reports/7_tune_drc.rpt \
    -save_guide_updates -verbose 1

  # Extraction drops the router's patches, so the database is written first
  write_checkpoint 7_tune
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build_dir/7_tune.spef

  next_session
}

# ----------------------------------------------------------------------------
# Marker rounds
# ----------------------------------------------------------------------------

# Run 36's rounds ended on 4 router markers that the router kept from its
# 11th iteration to its 30th: M3 spacing between a lane's pins on its edge
# and the V2 vias of two of this stage's repeater nets, which ran on the
# last M2 track below the lane to sinks in the spine's top rows. Routing the
# two nets again gave the same four markers, and so did global-routing
# adjustments of 1.0 on M3 to M5 around them; M2 and M4 strips blocked
# along the lanes' edges gave 356. With the two repeaters moved next to
# their sinks, the router ended on 0 (scratch sessions on run 36's
# checkpoint). Once the repair rounds are done, a level that sets
# tune_marker_rounds moves each of this stage's repeaters that drives a net
# named in the markers to its sinks' centre, legalizes it among the held
# cells and routes its nets again, up to that many times.
#
# Moving any buffer of source TIMING as well (9abca9d) was tried and taken
# out again. On run 39's one marker it left 0 markers with the same timing
# (scratch session), but in run 42 it moved three repeaters of
# repair_design (wire825, wire1276, wire6576): their input nets then ran the
# whole way, wire825's input reached 936.9 ps of slew, setup fell from
# -29.3 to -123.2 ps at SS, and one of the two markers left moved on to
# wire6576's input net. A move that lengthens the net before the buffer
# needs a repair after it.
if {$round > 0 && $drc_count > 0 && $marker_rounds < $tune_marker_rounds} {
  incr marker_rounds
  set names [dict create]
  set handle [open $drc_report]
  foreach line [split [read $handle] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
    }
  }
  close $handle
  set moved {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match slowfix_* [$inst getName]] || $inst in $moved} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    lassign [centre_of $sinks] cx cy
    $inst setLocation [expr {round($cx)}] [expr {round($cy)}]
    lappend moved $inst
    puts "marker round $marker_rounds: [$inst getName] moved to its sinks on $name"
  }
  if {[llength $moved] > 0} {
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    set touched [dict create]
    foreach inst $moved {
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
    puts "marker round $marker_rounds: [llength $moved] repeaters moved, [dict size $touched] nets to route again"
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/7_tune_congestion.rpt
    detailed_route -droute_end_iter $tune_route_end_iteration -output_drc $build_dir/reports/7_tune_drc.rpt \
      -save_guide_updates -verbose 1
    write_checkpoint 7_tune
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build_dir/7_tune.spef
    next_session
  }
  puts "marker round $marker_rounds: no repeater of this stage drives a net in the markers"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set port_report {}
foreach clock $tune_port_clocks {
  set regs [port_registers $clock]
  set mean [mean_arrival $regs]
  set worst 0.0
  dict for {name entry} $regs {
    set offset [expr {abs([lindex $entry 1] - $mean)}]
    if {$offset > $worst} {
      set worst $offset
    }
  }
  lappend port_report $clock $worst
}

set report [open $build_dir/reports/7_tune.rpt w]
puts $report [format "%-32s %10.1f ps" "setup before (SS, OCV)" $setup_before]
puts $report [format "%-32s %10.1f ps" "hold before (FF, OCV)" $hold_before]
puts $report [format "%-32s %10.1f ps" "worst setup slack (SS, OCV)" [sta::worst_slack -max -corner slow]]
puts $report [format "%-32s %10.1f ps" "total negative setup slack" [sta::total_negative_slack -max -corner slow]]
puts $report [format "%-32s %10.1f ps" "worst hold slack (SS, OCV)" [sta::worst_slack -min -corner slow]]
puts $report [format "%-32s %10.1f ps" "worst hold slack (FF, OCV)" [sta::worst_slack -min -corner fast]]
puts $report [format "%-32s %10d" "pins over slew or capacitance" [electrical_violations]]
foreach {clock worst} $port_report {
  puts $report [format "%-32s %10.1f ps" "port registers' spread, $clock" $worst]
}
puts $report [format "%-32s %10d" "rounds" $round]
puts $report [format "%-32s %10d" "buffers of the first round" $edits_total]
puts $report [format "%-32s %10d" "marker rounds" $marker_rounds]
puts $report [format "%-32s %10d" "router DRC markers" $drc_count]
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  > $build_dir/reports/7_tune_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack \
  > $build_dir/reports/7_tune_hold_fast.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/7_tune_electrical.rpt

puts [format "tune: %d rounds, setup WNS %.1f ps, hold WNS %.1f ps (SS), %.1f ps (FF), %d pins over, %d DRC markers" \
  $round [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
  [sta::worst_slack -min -corner fast] [electrical_violations] $drc_count]

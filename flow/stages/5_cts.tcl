# ============================================================================
# 5_cts.tcl : clock tree, post-tree repair and hold fixing
# ============================================================================

source flow/stages/setup.tcl

# ----------------------------------------------------------------------------
# Fast-corner hold
# ----------------------------------------------------------------------------

# The stage starts this session on its own checkpoint, so that every view
# in it is the fast corner's.
if {[info exists ::env(CORNER)]} {
  read_timing_views $::env(CORNER)
  read_db $build_dir/5_cts.odb
  set_tech_rc
  set_wire_rc -clock -layer $cts_wire_layer
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  puts [format "hold at %s: WNS %.1f ps, TNS %.1f ps" $::env(CORNER) \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  report_checks -path_delay min -group_path_count 5 -sort_by_slack \
    > $build_dir/reports/5_cts_hold_$::env(CORNER).rpt
  exit
}

begin_stage 5_cts

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Hold at FF is still reported from a session of its own
open_checkpoint_corners 4_place

set block [ord::get_db_block]

read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_wire_layer

# ----------------------------------------------------------------------------
# Scan flop sizes
# ----------------------------------------------------------------------------

# The router finds no access point on the D pin of some placed SDFHx2 and
# SDFHx3 cells (DRT-0073), so those sizes are barred from here on and the
# placed ones go back to x1 before the tree is built.
set_dont_use $route_barred_cells
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $route_barred_cells {
    if {[string match $pattern $master]} {
      $inst swapMaster [$db findMaster [regsub {x[0-9]+_} $master x1_]]
      break
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well before the registers, so their clock pins are taken off the net
# here and hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Early clock pins
# ----------------------------------------------------------------------------

# Flops named in early_clock_insts leave the net here as well, and go onto
# the net of the nearest clock gate once the tree stands, so that they
# launch with the gates' clock and ahead of the register tree.
set early_clock_pins {}
if {[info exists early_clock_insts]} {
  foreach pattern $early_clock_insts {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "early clock: [$inst getName] has no connected CLK pin"
      }
      lappend early_clock_pins $iterm
      $iterm disconnect
      incr found
    }
    if {$found == 0} {
      error "early clock: no instance matches $pattern"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock gate size
# ----------------------------------------------------------------------------

# Gates named in the RTL are the smallest, which cannot drive the wire to
# their own tree's root buffer. Where the settings name a stronger gate,
# every gate becomes one before the tree is built.
if {[info exists clock_gate_tree_cell]} {
  set strong_gate [$db findMaster $clock_gate_tree_cell]
  if {$strong_gate eq "NULL"} {
    error "no master $clock_gate_tree_cell"
  }
  set resized_gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
      $inst swapMaster $strong_gate
      incr resized_gates
    }
  }
  puts "clock gates: $resized_gates to $clock_gate_tree_cell"
}

# ----------------------------------------------------------------------------
# Core clock roots
# ----------------------------------------------------------------------------

# For each clock in clock_core_roots, every pin on the port's net that is not
# a hardened block's moves onto a net of its own, behind one root buffer at
# the centre of those pins. The tree builder then gives the blocks their own
# branches, and whatever delay it adds to match the blocks' insertion sits
# ahead of that buffer, common to every register path.
if {[info exists clock_core_roots]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach clock $clock_core_roots {
    set port_net [$block findNet $clock]
    if {$port_net eq "NULL"} {
      error "core clock root: no net $clock"
    }
    set core_pins {}
    set xs {}
    set ys {}
    foreach iterm [$port_net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lappend core_pins $iterm
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $core_pins] == 0} {
      error "core clock root: $clock drives no pin outside the blocks"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkroot_${clock}_core]
    set core_net [odb::dbNet_create $block ${clock}_core]
    $core_net setSigType CLOCK
    $root setLocation [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $core_net
    foreach iterm $core_pins {
      $iterm disconnect
      $iterm connect $core_net
    }
    lassign [$root getLocation] x y
    puts [format "core clock root: %d pins of %s behind %s at (%.1f, %.1f)" [llength $core_pins] $clock \
      [$root getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The root nets get no non-default rule, because repair_timing after the
# tree can stop on ODB-0445 with one.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none

# ----------------------------------------------------------------------------
# SRAMs onto the register tree
# ----------------------------------------------------------------------------

# Leaf nets are those of tree buffers that drive flop clock pins. A leaf
# behind a clock gate would stop the SRAM with its registers, so only leaves
# that reach the clock port through buffers alone are taken.
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set leaf 0
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK" &&
        [[[$sink getInst] getMaster] findMTerm GCLK] eq "NULL"} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    continue
  }
  set driver $inst
  set gated 0
  while {1} {
    set source [[[$driver findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    set driver [$source getInst]
    if {[[$driver getMaster] getName] ni $clock_buffers} {
      set gated 1
      break
    }
  }
  if {!$gated} {
    lappend leaf_nets $net $inst
  }
}
if {[llength $leaf_nets] == 0} {
  error "no leaf nets of the register tree"
}

# Each SRAM gets a buffer of its own beside the leaf buffer that stands
# nearest its clock pin, driven from the same net. Hung on the leaf itself,
# its 25 fF pin took the leaf's other flops over the 60 ps clock slew limit.
set sram_index 0
foreach iterm $sram_clock_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_inst NULL
  set best_distance 1e30
  foreach {net inst} $leaf_nets {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_inst $inst
    }
  }
  set buffer [odb::dbInst_create $block [$best_inst getMaster] clkbuf_sram_$sram_index]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_index]
  incr sram_index
  $sram_net setSigType CLOCK
  $buffer setLocation {*}[$best_inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best_inst findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts [format "%s/%s on %s, beside %s, %.1f um away" [[$iterm getInst] getName] $sram_clock_pin \
    [$sram_net getName] [$best_inst getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Early clock pins onto the gates' nets
# ----------------------------------------------------------------------------

if {[llength $early_clock_pins] > 0} {
  set gate_pins {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL"} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
      lappend gate_pins $pin
    }
  }
  if {[llength $gate_pins] == 0} {
    error "early clock: no clock gate on the tree"
  }
  foreach iterm $early_clock_pins {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best_pin NULL
    set best_distance 1e30
    foreach pin $gate_pins {
      set gate_box [[$pin getInst] getBBox]
      set distance [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - $x) +
                          abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_pin $pin
      }
    }
    $iterm connect [$best_pin getNet]
    puts [format "%s/CLK on %s, with %s, %.1f um away" [[$iterm getInst] getName] [[$best_pin getNet] getName] \
      [[$best_pin getInst] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The tree builder puts a clock's root buffer at the centre of its tree, and
# the port's own driver then drives the wire to it: pclk's root buffer saw
# 382 ps of slew at SS at global routing and 432 ps at sign-off (run 32),
# against Liberty's 320 ps. Each clock in clock_port_buffers gets a root
# buffer beside its port, ahead of the tree.
if {[info exists clock_port_buffers]} {
  foreach clock $clock_port_buffers {
    set bterm [find_port $clock]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 0} {
      error "clock port buffer: $clock drives no pin"
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkport_$clock]
    set tree_net [odb::dbNet_create $block ${clock}_port]
    $tree_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tree_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $tree_net
    puts [format "clock port buffer: %s drives %d pins of %s from (%.1f, %.1f)" [$buffer getName] \
      [llength $loads] $clock [expr {$x / double([$block getDbUnitsPerMicron])}] \
      [expr {$y / double([$block getDbUnitsPerMicron])}]]
  }
}

# ----------------------------------------------------------------------------
# Long leaves
# ----------------------------------------------------------------------------

# The tree builder can give one leaf buffer sinks along much of a narrow
# strip: in run 32, clknet_leaf_11_u_search.capture_clk had 16 flops over
# 179 um of the spine, and sign-off read 136 ps of clock-pin slew at TT
# against the 60 ps limit. Where the level sets clock_leaf_max_span_um, each
# leaf net whose sinks spread further along their longer side is cut there
# into pieces no longer than that. Each piece gets a copy of the leaf buffer
# at its sinks' centre, driven from the leaf buffer's own input net, so that
# every sink stays at the depth it had.
proc leaf_sinks {net clock_buffers} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] in $clock_buffers} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

if {[info exists clock_leaf_max_span_um]} {
  set dbu [$block getDbUnitsPerMicron]
  set max_span [expr {round($clock_leaf_max_span_um * $dbu)}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend leaves $inst $net
    }
  }
  set split_leaves 0
  set added_buffers 0
  foreach {driver net} $leaves {
    set sinks [leaf_sinks $net $clock_buffers]
    if {[llength $sinks] < 2} {
      continue
    }
    set points {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "long leaves: [[$iterm getInst] getName] has no pin position"
      }
      lappend points [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set pieces {}
    set piece {}
    set start [lindex $points 0 $axis]
    foreach point $points {
      if {[lindex $point $axis] - $start > $max_span} {
        lappend pieces $piece
        set piece {}
        set start [lindex $point $axis]
      }
      lappend piece $point
    }
    lappend pieces $piece
    if {[llength $pieces] == 1} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    set index 0
    foreach piece $pieces {
      set sx 0
      set sy 0
      foreach point $piece {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
      }
      set cx [expr {$sx / [llength $piece]}]
      set cy [expr {$sy / [llength $piece]}]
      if {$index == 0} {
        $driver setLocation $cx $cy
      } else {
        set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$index]
        set piece_net [odb::dbNet_create $block [$net getName]_split$index]
        $piece_net setSigType CLOCK
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $piece_net
        foreach point $piece {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $piece_net
        }
        incr added_buffers
      }
      incr index
    }
    incr split_leaves
    puts [format "long leaf: %s, %d sinks over %.1f um, in %d pieces" [$net getName] [llength $sinks] \
      [expr {([lindex $points end $axis] - [lindex $points 0 $axis]) / double($dbu)}] [llength $pieces]]
  }
  puts "long leaves: $split_leaves cut, $added_buffers buffers added"
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers, which exists
# only now, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_electrical
repair_timing -setup -setup_margin $setup_margin_cts_ps

repair_hold

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner slow]
set hold_tns  [sta::total_negative_slack -min -corner slow]
set latency   [mean_clock_arrival clk slow]

set cell_count 0
set clock_count 0
set hold_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cell_count
  if {$master in $clock_buffers && [string match clkbuf* [$inst getName]]} {
    incr clock_count
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
  }
}
set cell_area [cell_area_um2]
set row_area  [row_area_um2]

report_clock_skew -setup -scenes slow > $build_dir/reports/5_cts_skew.rpt
report_clock_latency -scenes slow     >> $build_dir/reports/5_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  > $build_dir/reports/5_cts_paths.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack \
  > $build_dir/reports/5_cts_hold_slow.rpt
write_endpoint_slacks 5_cts -scenes slow

set report [open $build_dir/reports/5_cts.rpt w]
puts $report [format "%-32s %10.1f ps" "worst setup slack (SS, OCV)" $setup_wns]
puts $report [format "%-32s %10.1f ps" "total negative setup slack" $setup_tns]
puts $report [format "%-32s %10.1f ps" "worst hold slack (SS, OCV)" $hold_wns]
puts $report [format "%-32s %10.1f ps" "total negative hold slack" $hold_tns]
puts $report [format "%-32s %10.1f ps" "mean clock arrival at registers" $latency]
puts $report [format "%-32s %10d" "standard cells" $cell_count]
puts $report [format "%-32s %10d" "clock tree buffers" $clock_count]
puts $report [format "%-32s %10d" "hold buffers" $hold_count]
puts $report [format "%-32s %10.1f um2" "standard-cell area" $cell_area]
puts $report [format "%-32s %10.1f %%" "utilization of free rows" [expr {100.0 * $cell_area / $row_area}]]
close $report

puts [format "clock tree: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, latency %.1f ps, %d cells, %d tree buffers, %d hold buffers" \
  $setup_wns $setup_tns $hold_wns $latency $cell_count $clock_count $hold_count]

write_checkpoint 5_cts

exec env CORNER=fast openroad -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr

write_def $build_dir/5_cts.def
exec $::env(PYTHON_EXE) flow/stages/layout_picture.py $build_dir/5_cts.def $build_dir/5_cts.png \
  $tech_lef {*}$cell_lefs {*}$macro_lefs {*}$block_lefs
puts "picture $build_dir/5_cts.png"

# ============================================================================
# 2_floorplan.tcl : outline, macros, pins, taps and scan-flop swap
# ============================================================================

source flow/stages/setup.tcl
begin_stage 2_floorplan

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_physical_views
read_timing_views slow
read_verilog $build_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
make_tech_tracks

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# An entry names an instance, or a master with exactly one instance here
foreach {name location orient} $macro_places {
  set matches {}
  foreach inst [$block getInsts] {
    if {[$inst getName] eq $name || [[$inst getMaster] getName] eq $name} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macro entry $name matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "macro [$inst getName] ([[$inst getMaster] getName]) has no entry in macro_places"
    }
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Pin-edge keep-outs
# ----------------------------------------------------------------------------

# The SRAM inputs take about five hold buffers each after the clock tree. The
# strip in front of each pin edge is a soft blockage, which keeps the placer
# out and still takes buffers from timing repair.
foreach inst $macros {
  if {[[$inst getMaster] getName] ni $pin_keepout_masters} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
      incr pin_count
    }
  }
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]

  if {$pin_x / $pin_count / $dbu < ($lx + $ux) / 2.0} {
    set strip [list [expr {$lx - $macro_halo - $pin_keepout_width}] $ly [expr {$lx - $macro_halo}] $uy]
  } else {
    set strip [list [expr {$ux + $macro_halo}] $ly [expr {$ux + $macro_halo + $pin_keepout_width}] $uy]
  }
  create_blockage -region $strip -soft
  puts "keep-out [$inst getName]: $strip"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Names are compared without the escapes that split buses carry here
set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [string map {\\ {}} [$bterm getName]]
  }
}

# An entry is a port, a bus (bits ascending), a bit range (bus[0:47]) or
# @FILE, a pin-order file with one entry a line
proc expand_pin_entries {entries} {
  global port_names
  set ports {}
  foreach entry $entries {
    if {[string index $entry 0] eq "@"} {
      set lines {}
      set handle [open [string range $entry 1 end]]
      foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line ne ""} {
          lappend lines $line
        }
      }
      close $handle
      lappend ports {*}[expand_pin_entries $lines]
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        if {"$bus\[$bit\]" ni $port_names} {
          error "pin entry $entry has no bit $bit"
        }
        lappend ports "$bus\[$bit\]"
      }
    } elseif {$entry in $port_names} {
      lappend ports $entry
    } else {
      set bits {}
      foreach name $port_names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $entry} {
          lappend bits [list $name $bit]
        }
      }
      if {[llength $bits] == 0} {
        error "pin entry $entry matches no port"
      }
      foreach bit [lsort -integer -index 1 $bits] {
        lappend ports [lindex $bit 0]
      }
    }
  }
  return $ports
}

set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Each group spans a stretch of its edge, or steps at a pitch from one of
# its ports, and every pin lands on the nearest track of its layer
set placed_ports {}
foreach group $pin_groups {
  set edge  [dict get $group edge]
  set layer [dict get $group layer]
  set ports [expand_pin_entries [dict get $group ports]]
  set count [llength $ports]

  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set grid  [$block findTrackGrid $tech_layer]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set positions [lmap track $tracks {expr {$track / double($dbu)}}]

  if {[dict exists $group span]} {
    lassign [dict get $group span] start end
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
  } else {
    lassign [dict get $group anchor] anchor_port anchor_position
    set step  [dict get $group pitch]
    set start [expr {$anchor_position - $step * [lsearch -exact $ports $anchor_port]}]
  }

  set index 0
  foreach port $ports {
    set target [expr {$start + $step * $index}]
    set best [lindex $positions 0]
    foreach position $positions {
      if {abs($position - $target) < abs($best - $target)} {
        set best $position
      }
    }
    set half [expr {$pin_length / 2.0}]
    switch $edge {
      north {
        set location [list $best [expr {$die_uy - $half}]]
      }
      south {
        set location [list $best [expr {$die_ly + $half}]]
      }
      west {
        set location [list [expr {$die_lx + $half}] $best]
      }
      east {
        set location [list [expr {$die_ux - $half}] $best]
      }
    }
    set size [expr {$edge in {north south} ? [list $width $pin_length] : [list $pin_length $width]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
    lappend placed_ports $port
    incr index
  }
  puts "pins $edge $layer: $count from [lindex $ports 0] to [lindex $ports end]"
}

if {[llength [lsort -unique $placed_ports]] != [llength $placed_ports]} {
  error "a port is listed in more than one pin group"
}
foreach port $port_names {
  if {$port ni $placed_ports} {
    error "port $port is in no pin group"
  }
}

# ----------------------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/stages/scan_swap.tcl

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

set cell_area [cell_area_um2]
set row_area  [row_area_um2]
set utilization [expr {100.0 * $cell_area / $row_area}]

set report [open $build_dir/reports/2_floorplan.rpt w]
puts $report [format "%-28s %10.1f um2" "cell area after the swap" $cell_area]
puts $report [format "%-28s %10.1f um2" "rows free of macros, halos" $row_area]
puts $report [format "%-28s %10.1f %%" "starting utilization" $utilization]
close $report
puts [format "starting utilization %.1f%% (%.1f of %.1f um2)" $utilization $cell_area $row_area]

write_checkpoint 2_floorplan

# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================

# Run from the project root with LEVEL set. CHECK_DIR may point at another
# folder that holds 2_floorplan.odb and 4_place.odb.

set level $::env(LEVEL)
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/$level"}]

# ============================================================================
# Targets
# ============================================================================

set utilization_target     52.0
set utilization_tolerance  1.0
set buffers_per_sram_input 5
set hold_buffer_master     BUFx2_ASAP7_75t_L
set lane_chains            4
set chain_min_flops        700
set chain_max_flops        1300
set channel_max_width      12.0
set edge_margin_range      {5.0 7.0}
set aspect_range           {1.9 2.1}

# ============================================================================
# Inputs
# ============================================================================

set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

if {[catch {
  source build/tech/tech.tcl
  source flow/settings/$level.tcl
} message]} {
  result 0 inputs "settings: $message"
  finish
}

# The specification's routing layers are read from the locked limits
proc limits_value {key} {
  global level
  set handle [open signoff/$level.limits.toml]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    error "signoff/$level.limits.toml has no $key"
  }
  return $value
}

foreach stage {2_floorplan 4_place} {
  if {![file exists $check_dir/$stage.odb]} {
    result 0 inputs "$check_dir/$stage.odb is missing"
    finish
  }
}

# Split buses reach the database as escaped names (bus\[3\])
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc is_physical {master} {
  return [expr {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}}]
}

# A check that stops with an error fails
if {[catch {

# ============================================================================
# Starting utilization
# ============================================================================

read_db $check_dir/4_place.odb
set block [ord::get_db_block]

# Netlist cells after the scan swap and before any buffering
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $check_dir/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]

set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {![is_physical $master]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$floorplan_block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]

# Only the lane has a starting utilization, since the top's rows are channels
if {$level eq "rpo_lane"} {
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of the free rows after the scan swap, target %.0f%%" $utilization $utilization_target]
} else {
  puts [format "NOTE utilization: %.1f%% of the free rows after the scan swap, no target at this level" $utilization]
}

# ============================================================================
# Placed database
# ============================================================================

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Edge that a set of pin boxes faces, seen from the centre of a box
proc facing_edge {box pins} {
  lassign $box x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set sum_x [expr {$sum_x + ($px0 + $px1) / 2.0}]
    set sum_y [expr {$sum_y + ($py0 + $py1) / 2.0}]
  }
  set count [llength $pins]
  set dx [expr {$sum_x / $count - ($x0 + $x1) / 2.0}]
  set dy [expr {$sum_y / $count - ($y0 + $y1) / 2.0}]
  set dx_norm [expr {$dx / ($x1 - $x0)}]
  set dy_norm [expr {$dy / ($y1 - $y0)}]
  if {abs($dx_norm) > abs($dy_norm)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

proc signal_pin_boxes {inst {pattern *}} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || ![string match $pattern [$mterm getName]]} {
      continue
    }
    lappend boxes [box_um [$iterm getBBox]]
  }
  return $boxes
}

proc mean_y {boxes} {
  set sum 0.0
  foreach box $boxes {
    set sum [expr {$sum + ([lindex $box 1] + [lindex $box 3]) / 2.0}]
  }
  return [expr {$sum / [llength $boxes]}]
}

# ----------------------------------------------------------------------------
# Halos and keep-outs
# ----------------------------------------------------------------------------

foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set halo_box [list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
    [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]]
  set intruders 0
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} {
      continue
    }
    if {[overlaps $halo_box [box_um [$other getBBox]]]} {
      incr intruders
    }
  }
  result [expr {$macro_halo > 0 && $intruders == 0}] halo/[$inst getName] \
    "$intruders cells within the ${macro_halo} um halo"
}

# Each SRAM's pin edge keeps a soft blockage with room for the hold buffers
set buffer_master [[ord::get_db] findMaster $hold_buffer_master]
set buffer_area [expr {[um [$buffer_master getWidth]] * [um [$buffer_master getHeight]]}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  set pins [signal_pin_boxes $inst]
  set edge [facing_edge $box $pins]
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  lassign $box x0 y0 x1 y1
  set strip_area 0.0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    set beside [switch $edge {
      east  {expr {$bx0 >= $x1 && $bx0 - $x1 <= $macro_halo + 0.01}}
      west  {expr {$bx1 <= $x0 && $x0 - $bx1 <= $macro_halo + 0.01}}
      default {expr 0}
    }]
    if {$beside && $by0 <= $y0 + 0.01 && $by1 >= $y1 - 0.01} {
      set strip_area [expr {$strip_area + ($bx1 - $bx0) * ($by1 - $by0)}]
    }
  }
  set needed [expr {$buffers_per_sram_input * $inputs * $buffer_area}]
  result [expr {$strip_area >= $needed}] keepout/[$inst getName] \
    [format "%.0f um2 kept on the %s pin edge, %.0f um2 needed for %d inputs" $strip_area $edge $needed $inputs]
}

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------

set top_layer [limits_value top_layer]
set top_supply_layer [limits_value top_supply_layer]
result [expr {$max_routing_layer eq $top_layer}] routing_layer \
  "settings route up to $max_routing_layer, the specification's top layer is $top_layer"

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [plain [$bterm getName]]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] signal pins above $top_layer"

set grid_top ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        if {$grid_top eq "" || [$layer getRoutingLevel] > [[$tech findLayer $grid_top] getRoutingLevel]} {
          set grid_top [$layer getName]
        }
      }
    }
  }
}
result [expr {$grid_top eq $top_supply_layer}] supply_layer \
  "grid reaches $grid_top, the specification's top supply layer is $top_supply_layer"
if {[llength $supply_layers] > 0} {
  set pin_layers [lsort -unique $supply_layers]
  result [expr {$pin_layers eq $top_supply_layer}] supply_pins "supply pins on $pin_layers"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      set distances [list north [expr {$die_y1 - $y1}] south [expr {$y0 - $die_y0}] \
        west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}]]
      set side north
      foreach {name distance} $distances {
        if {$distance < [dict get $distances $side]} {
          set side $name
        }
      }
      return [list $side $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [dict get $distances $side]]
    }
  }
  return {}
}

set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set ports [plain [$bterm getName]] [port_side $bterm]
}

proc base_name {port} {
  return [regsub {\[\d+\]$} $port ""]
}

# Sequence of bus names along an edge, with bits ascending inside each bus
proc edge_sequence {side} {
  global ports
  set along [expr {$side in {north south} ? 2 : 3}]
  set placed {}
  dict for {port place} $ports {
    if {[lindex $place 0] eq $side} {
      lappend placed [list $port [lindex $place $along]]
    }
  }
  set sequence {}
  set previous ""
  set ascending 1
  set last_bit -1
  foreach entry [lsort -real -index 1 $placed] {
    set port [lindex $entry 0]
    set base [base_name $port]
    if {$base ne $previous} {
      lappend sequence $base
      set previous $base
      set last_bit -1
    }
    if {[regexp {\[(\d+)\]$} $port -> bit]} {
      if {$bit <= $last_bit} {
        set ascending 0
      }
      set last_bit $bit
    }
  }
  return [list $sequence $ascending]
}

set unplaced {}
set loose {}
dict for {port place} $ports {
  if {[llength $place] == 0} {
    lappend unplaced $port
  } elseif {[lindex $place 4] > 0.001} {
    lappend loose $port
  }
}
result [expr {[llength $unplaced] == 0 && [llength $loose] == 0}] pins_on_edge \
  "[llength $unplaced] ports without pins, [llength $loose] pins off the die edge"

# ============================================================================
# Detector lane
# ============================================================================

if {$level eq "rpo_lane"} {
  set off_side {}
  dict for {port place} $ports {
    if {[lindex $place 0] ne "north" || [lindex $place 1] ne "M5"} {
      lappend off_side $port
    }
  }
  result [expr {[llength $off_side] == 0}] pin_side \
    "[llength $off_side] of [dict size $ports] signal pins are not on the north edge on M5"

  set expected [lmap entry [dict get [lindex $pin_groups 0] ports] {base_name $entry}]
  lassign [edge_sequence north] sequence ascending
  result [expr {$sequence eq $expected && $ascending}] pin_order \
    "north edge west to east: [lrange $sequence 0 3] ... [lrange $sequence end-3 end]"

  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    set edge [facing_edge $box [signal_pin_boxes $inst]]
    switch $master {
      fakeram_256x128 {
        set data_north [expr {[mean_y [signal_pin_boxes $inst rd_out*]] > [mean_y [signal_pin_boxes $inst wd_in*]] &&
                              [mean_y [signal_pin_boxes $inst wd_in*]] > [mean_y [signal_pin_boxes $inst addr_in*]]}]
        set on_west [expr {$x0 - $cx0 < 1.0}]
        result [expr {$edge eq "east" && $data_north && $on_west}] orientation/[$inst getName] \
          "[$inst getOrient], pins face $edge, data pins [expr {$data_north ? "north" : "south"}] of control, [format %.2f [expr {$x0 - $cx0}]] um from the west core edge"
      }
      fakeram7_64x256 {
        set corner [expr {$cx1 - $x1 < 1.0 && $y0 - $cy0 < 1.0}]
        result [expr {$edge eq "west" && $corner}] orientation/[$inst getName] \
          "[$inst getOrient], pins face $edge, [expr {$corner ? "in" : "away from"}] the south-east corner"
      }
      default {
        result 0 orientation/[$inst getName] "unexpected macro $master"
      }
    }
  }
}

# ============================================================================
# Top level
# ============================================================================

if {$level eq "cerise_rpo"} {
  set width  [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set aspect [expr {$width / $height}]
  result [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] outline \
    [format "%.1f x %.1f um, %.2f:1, long side south" $width $height $aspect]

  # South pins follow the pin-order file west to east
  set expected {}
  foreach group $pin_groups {
    if {[dict get $group edge] ne "south"} {
      continue
    }
    foreach entry [dict get $group ports] {
      if {[string index $entry 0] eq "@"} {
        set handle [open [string range $entry 1 end]]
        foreach line [split [read $handle] "\n"] {
          set line [string trim [regsub {#.*} $line ""]]
          if {$line ne ""} {
            lappend expected [regsub {\[\d+:\d+\]$} $line ""]
          }
        }
        close $handle
      } else {
        lappend expected [base_name $entry]
      }
    }
  }
  lassign [edge_sequence south] sequence ascending
  result [expr {$sequence eq $expected && $ascending}] pin_order \
    "south edge west to east: $sequence"

  set clk_x [lindex [dict get $ports clk] 2]
  set rst_x [lindex [dict get $ports rst_n] 2]
  set offset [expr {($clk_x + $rst_x) / 2.0 - ($die_x0 + $die_x1) / 2.0}]
  result [expr {abs($offset) < 2.0}] pin_centre [format "clk and rst_n %.2f um from the centre of the south edge" $offset]

  set misplaced {}
  dict for {port place} $ports {
    set side [lindex $place 0]
    if {[string match apb_* $port] || $port in {pclk presetn}} {
      set want west
    } elseif {[string match scan_* $port] || $port eq "test_mode"} {
      set want east
    } else {
      set want south
    }
    if {$side ne $want} {
      lappend misplaced "$port ($side)"
    }
  }
  result [expr {[llength $misplaced] == 0}] pin_side \
    "[llength $misplaced] pins off their side (APB west, scan and test east, the rest south) [lrange $misplaced 0 4]"

  # Lanes: two rows of four, upper row mirrored about x, column c holds lanes c and c+4
  set lanes [dict create]
  foreach inst $macros {
    if {[regexp {^u_lane(\d)$} [$inst getName] -> index]} {
      dict set lanes $index $inst
    }
  }
  result [expr {[dict size $lanes] == 8}] lanes "[dict size $lanes] lanes placed"
  if {[dict size $lanes] == 8} {
    set problems {}
    set spine_y0 $die_y1
    set spine_y1 $die_y0
    set columns {}
    for {set column 0} {$column < 4} {incr column} {
      set lower [dict get $lanes $column]
      set upper [dict get $lanes [expr {$column + 4}]]
      lassign [box_um [$lower getBBox]] lx0 ly0 lx1 ly1
      lassign [box_um [$upper getBBox]] ux0 uy0 ux1 uy1
      if {[$lower getOrient] ne "R0" || [$upper getOrient] ne "MX"} {
        lappend problems "column $column orientations [$lower getOrient] [$upper getOrient]"
      }
      if {abs($lx0 - $ux0) > 0.001 || $uy0 <= $ly1} {
        lappend problems "column $column lanes not stacked"
      }
      if {[facing_edge [box_um [$lower getBBox]] [signal_pin_boxes $lower]] ne "north" ||
          [facing_edge [box_um [$upper getBBox]] [signal_pin_boxes $upper]] ne "south"} {
        lappend problems "column $column pins do not face the spine"
      }
      set spine_y0 [expr {min($spine_y0, $ly1)}]
      set spine_y1 [expr {max($spine_y1, $uy0)}]
      lappend columns [list $lx0 $lx1]
      set margins [list [expr {$ly0 - $die_y0}] [expr {$die_y1 - $uy1}]]
      if {$column == 0} {
        lappend margins [expr {$lx0 - $die_x0}]
      }
      if {$column == 3} {
        lappend margins [expr {$die_x1 - $lx1}]
      }
      foreach margin $margins {
        if {$margin < [lindex $edge_margin_range 0] || $margin > [lindex $edge_margin_range 1]} {
          lappend problems [format "column %d edge margin %.2f um" $column $margin]
        }
      }
    }
    set spine [expr {$spine_y1 - $spine_y0}]
    set widest_channel 0.0
    for {set column 1} {$column < 4} {incr column} {
      set channel [expr {[lindex $columns $column 0] - [lindex $columns [expr {$column - 1}] 1]}]
      set widest_channel [expr {max($widest_channel, $channel)}]
    }
    result [expr {[llength $problems] == 0}] lane_array \
      "lower row R0, upper row MX, pins facing the spine [lrange $problems 0 3]"
    result [expr {$spine <= $channel_max_width && $widest_channel <= $channel_max_width}] channels \
      [format "spine %.2f um, widest channel %.2f um, at most %.0f um" $spine $widest_channel $channel_max_width]
  }

  # The lane's abstract blocks nothing above its own top layer, which keeps
  # M6 over the lane rows for the spine
  set lane_master [[dict get $lanes 0] getMaster]
  set lane_top_level 0
  foreach obstruction [$lane_master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set lane_top_level [expr {max($lane_top_level, [$layer getRoutingLevel])}]
    }
  }
  set m6_level [[$tech findLayer M6] getRoutingLevel]
  result [expr {$lane_top_level > 0 && $lane_top_level < $m6_level}] lane_obstruction \
    "lane obstructions reach routing level $lane_top_level, M6 is level $m6_level"
}

# ============================================================================
# Scan chains
# ============================================================================

# Any master with SI and SE is a scan flop, since repair may resize them
proc is_scan_master {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

set scan_flops 0
set unswapped_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_master $master]} {
    incr scan_flops
  } elseif {[dict exists $scan_flop_map [$master getName]]} {
    incr unswapped_flops
  }
}
result [expr {$unswapped_flops == 0 && $scan_flops > 0}] scan_swap "$scan_flops scan flops, $unswapped_flops plain flops"

# Loads of a net, looking through buffers that repair added
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[net_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# A chain runs from a scan input port over SI and QN, and through a lane from
# its scan_in[c] to its scan_out[c], to exactly one scan output port.
proc trace_chain {port_name} {
  set block [ord::get_db_block]
  set net [[find_port $port_name] getNet]
  set flops {}
  set lanes {}
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops $lanes "" "open net"]
    }
    set next ""
    foreach load [net_loads $net] {
      if {[string match *dbBTerm $load]} {
        return [list $flops $lanes [plain [$load getName]] ""]
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin eq "SI" && [is_scan_master [$inst getMaster]]} {
        set next [list $inst QN]
        lappend flops $inst
        break
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\\?\[(\d+)\\?\]$} $pin -> chain]} {
        set next [list $inst "scan_out\[$chain\]"]
        lappend lanes "[$inst getName]/$chain"
        break
      }
    }
    if {$next eq ""} {
      return [list $flops $lanes "" "chain stops after [llength $flops] flops"]
    }
    lassign $next inst pin
    set net [[$inst findITerm $pin] getNet]
    if {[llength $flops] > 100000} {
      return [list $flops $lanes "" "loop"]
    }
  }
}

proc is_sync_first_stage {inst} {
  global scan_sync_first_stages
  foreach pattern $scan_sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set chained 0
set lengths {}
foreach chain $scan_chains {
  lassign $chain in_port out_port clock
  lassign [trace_chain $in_port] flops lanes end problem
  set count [llength $flops]
  incr chained $count
  lappend lengths $count
  set ok [expr {$problem eq "" && $end eq $out_port && $count > 0}]
  set detail "$count flops, ends on [expr {$end eq "" ? $problem : $end}]"
  if {$count > 0 && [is_sync_first_stage [lindex $flops end]]} {
    set ok 0
    append detail ", last flop [[lindex $flops end] getName] is a synchronizer's first stage"
  }
  result $ok chain/$in_port $detail
}
result [expr {$chained == $scan_flops}] chain_cover "$chained of $scan_flops scan flops in the chains"

if {$level eq "rpo_lane"} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  result [expr {[llength $scan_chains] == $lane_chains && $shortest >= $chain_min_flops && $longest <= $chain_max_flops && $longest - $shortest <= 1}] chain_balance \
    "[llength $scan_chains] chains of $shortest to $longest flops"
}

if {$level eq "cerise_rpo"} {
  set lane_hops 0
  set bad {}
  for {set lane 0} {$lane < 8} {incr lane} {
    for {set chain 0} {$chain < $lane_chains} {incr chain} {
      set index [expr {$lane_chains * $lane + $chain}]
      lassign [trace_chain "scan_in\[$index\]"] flops lanes end problem
      if {$lanes eq [list "u_lane$lane/$chain"] && $end eq "scan_out\[$index\]" && [llength $flops] == 0} {
        incr lane_hops
      } else {
        lappend bad $index
      }
    }
  }
  result [expr {[llength $bad] == 0}] lane_chains "$lane_hops of 32 lane chains pass straight through their lane [lrange $bad 0 5]"
}

# Scan enable reaches every SE pin
set scan_enable_net [[find_port $scan_enable_port] getNet]
set enabled 0
foreach load [net_loads $scan_enable_net] {
  if {![string match *dbBTerm $load] && [[$load getMTerm] getName] eq "SE" &&
      [is_scan_master [[$load getInst] getMaster]]} {
    incr enabled
  }
}
result [expr {$enabled == $scan_flops}] scan_enable "$enabled of $scan_flops SE pins on $scan_enable_port"
} message]} {
  result 0 error $message
}

finish

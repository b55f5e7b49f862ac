# ============================================================================
# flat_timing.tcl : flat top and lane netlists timed in OpenSTA
# ============================================================================

set step $::env(FLAT_STEP)
source $::env(FLAT_TECH)

# ============================================================================
# Netlist (openroad)
# ============================================================================

# Masters without a Liberty view (fill and taps) leave the netlist. Blocks
# stay, which are the lanes at the top and the SRAMs in a lane.
if {$step eq "netlist"} {
  foreach lib $lib_files(slow) {
    read_liberty $lib
  }
  read_db $::env(FLAT_ODB)
  set block [ord::get_db_block]

  set removed {}
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
      lappend removed [$master getName]
    } else {
      incr kept
    }
  }
  set removed [lsort -unique $removed]
  write_verilog -remove_cells $removed $::env(FLAT_NETLIST)

  puts "flat_timing: netlist [$block getName] $kept instances, without [join $removed { }]"
  puts "flat_timing: done"
  exit 0
}

# ============================================================================
# Timing (sta)
# ============================================================================

set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set lanes   {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

proc mark {text} {
  puts "flat_timing: $text"
  flush stdout
}

proc result {name value} {
  puts [format "flat_timing: result %-14s %s" $name $value]
  flush stdout
}

proc fail {text} {
  puts "flat_timing: error $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The lane comes in as its gate netlist, so the lane's own Liberty views
# are never read here
mark "liberty $corner"
foreach lib $lib_files($corner) {
  read_liberty $lib
}

mark "netlists"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
if {![link_design -no_black_boxes cerise_rpo]} {
  fail "link_design cerise_rpo failed"
}

foreach lane $lanes {
  set inst [get_cells -quiet $lane]
  if {$inst eq "" || [get_property $inst ref_name] ne "rpo_lane"} {
    fail "$lane is not an instance of rpo_lane"
  }
  if {![get_property $inst is_hierarchical]} {
    fail "$lane has no netlist"
  }
  result cells_$lane [llength [get_cells -filter is_hierarchical==0 $lane/*]]
}
result cells_top [llength [get_cells -filter is_hierarchical==0 *]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

mark "spef begin"
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
mark "spef end"

report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt

# The report also lists drivers that reach no load, such as the dummy clock
# loads, unused SRAM outputs and unread ports. Each listed driver is sorted
# by its wire edges, so that only a loaded one fails.
proc wire_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return -1
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

set channel [open $out_dir/annotation.rpt r]
set listing [split [read -nonewline $channel] \n]
close $channel

set sorted [open $out_dir/unannotated.rpt w]
set kind ""
set unloaded 0
set missing 0
set headings 0
foreach line $listing {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set kind unannotated
    incr headings
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
    set kind partial
    incr headings
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    if {$kind eq "unannotated" && [wire_loads $name] == 0} {
      puts $sorted "unloaded $name"
      incr unloaded
    } else {
      puts $sorted "$kind $name"
      incr missing
    }
  } elseif {$kind eq "partial" && [regexp {^  +\S+$} $line]} {
    continue
  } else {
    puts $sorted "unparsed $line"
    incr missing
  }
}
close $sorted
if {$headings != 2} {
  fail "report_parasitic_annotation gave no counts, see $out_dir/annotation.rpt"
}
result unloaded $unloaded

# Timing without the parasitics of a loaded net means nothing, so the
# session stops here
if {$missing > 0} {
  fail "$missing loaded drivers without parasitics, see $out_dir/unannotated.rpt"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
mark "sdc begin"
read_sdc $::env(FLAT_SDC)
mark "sdc end"

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_property $clock name] is not propagated"
  }
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

mark "timing"
foreach side {max min} check {setup hold} {
  result ${check}_wns [sta::format_time [sta::worst_slack_cmd $side] 1]
  result ${check}_tns [sta::format_time [sta::total_negative_slack_cmd $side] 1]
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/paths_$check.rpt
}

# Slew and capacitance against Liberty's limits on every cell of both
# levels. The lanes' views give their input pins no limit, so only the flat
# netlist shows the slew that a net of the top brings to a lane's first cell.
result slew_over [sta::max_slew_violation_count]
result cap_over  [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $out_dir/electrical.rpt

# ----------------------------------------------------------------------------
# Lane boundary
# ----------------------------------------------------------------------------

# A path crosses a lane's edge where it passes one of the lane's pins, and
# a path that stays inside one lane passes none.
set boundary {}
foreach lane $lanes {
  lappend boundary {*}[get_pins $lane/*]
}

foreach side {max min} check {setup hold} {
  set worst ""
  foreach path_end [find_timing_paths -through $boundary -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  result ${check}_crossing [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
  report_checks -through $boundary -path_delay $side -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/crossing_$check.rpt
}

mark "done"
exit 0

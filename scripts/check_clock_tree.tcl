# ============================================================================
# check_clock_tree.tcl : skew, insertion and SLVT share of a routed level
# ============================================================================

# Without CORNER this session starts one session for each corner, because
# a session with several corners mixes their clock latencies.
if {![info exists ::env(CORNER)]} {
  set failed 0
  foreach corner {slow fast} {
    set ::env(CORNER) $corner
    if {[catch {exec openroad -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  if {$failed} {
    puts "CLOCK TREE FAIL"
    exit 1
  }
  puts "CLOCK TREE PASS"
  exit 0
}

# ============================================================================
# Limits
# ============================================================================

# The technology document's skew allowance, which the placement margin holds
set skew_limit_ps   30.0
# Lane registers against the top's, over the lane's own insertion
set offset_limit_ps 30.0
set slvt_limit_pct  32.0

foreach {name variable} {SKEW_LIMIT_PS skew_limit_ps OFFSET_LIMIT_PS offset_limit_ps} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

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
  exit [expr {$failed > 0 || $passed == 0}]
}

if {[catch {source flow/stages/setup.tcl} message]} {
  result 0 inputs "set-up: $message"
  finish
}

set corner $::env(CORNER)
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : $build_dir}]
set odb_file  $check_dir/6_final.odb
set spef_file $check_dir/6_final.spef
foreach file [list $odb_file $spef_file] {
  if {![file exists $file]} {
    result 0 inputs "$file is missing"
    finish
  }
}

read_timing_views $corner
read_db $odb_file
set_tech_rc
read_spef $spef_file
set ::clock_tree_built 1
set free_scan_enable 0
if {[catch {read_constraints} message]} {
  result 0 inputs "constraints: $message"
  finish
}

# Every driver with a load must carry the SPEF's parasitics. The tree's
# dummy loads and unread ports drive nothing, so they are not counted.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  result 0 inputs "no annotation summary from report_parasitic_annotation"
  finish
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
result [expr {[llength $unannotated] == 0}] annotation \
  "[llength $unannotated] unannotated drivers with loads at $corner [lrange $unannotated 0 4]"

set block [ord::get_db_block]

# ============================================================================
# Register arrivals
# ============================================================================

source flow/stages/clock_balance.tcl

# Late arrival at every register clock pin, by clock, from the timer. Flops
# that the tree stage clocks early on purpose (early_clock_insts) are listed
# apart and left out of the skew.
set db [ord::get_db]
set early_pins {}
set arrivals [dict create]
set macro_pins {}
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {clk pclk} {
      lappend clock_pins {*}[get_pins -quiet [$inst getName]/$name]
    }
  }
}
set seen [dict create]
foreach pin $clock_pins {
  set pin_name [get_full_name $pin]
  if {[dict exists $seen $pin_name]} {
    continue
  }
  dict set seen $pin_name 1
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[early_clock_inst [get_full_name $cell]]} {
    lappend early_pins [list $pin_name $clock $arrival]
  } elseif {[[$db findMaster $master] isBlock]} {
    lappend macro_pins [list [get_full_name $cell] $master $clock $arrival [get_property $pin lib_pin_name]]
  } else {
    dict lappend arrivals $clock $arrival
  }
}
if {[dict size $arrivals] == 0} {
  result 0 registers "no clocked register pins found"
  finish
}

set report [open $build_dir/reports/clock_tree_$corner.rpt w]
puts $report [format "%-8s %8s %12s %12s %12s %10s" clock registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]

set means [dict create]
dict for {clock values} $arrivals {
  set values [lsort -real $values]
  set low  [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  set skew [expr {$high - $low}]
  puts $report [format "%-8s %8d %12.1f %12.1f %12.1f %10.1f" $clock [llength $values] $low $mean $high $skew]
  result [expr {$skew <= $skew_limit_ps}] skew/$clock/$corner \
    [format "%.1f ps over %d registers (at most %.1f), insertion %.1f to %.1f ps, mean %.1f" \
      $skew [llength $values] $skew_limit_ps $low $high $mean]
}
foreach entry $early_pins {
  lassign $entry pin_name clock arrival
  puts $report [format "%-40s %8s %10.1f ps, clocked early on purpose" $pin_name $clock $arrival]
}

# ============================================================================
# Macros
# ============================================================================

# A hardened block's registers sit behind its own tree, whose insertion its
# Liberty view gives as max_clock_tree_path. Their arrival is compared with
# the mean of this level's registers.
puts $report ""
puts $report [format "%-24s %-16s %8s %10s %10s %10s" macro master clock "pin (ps)" "inside" "offset"]
foreach entry $macro_pins {
  lassign $entry name master clock arrival pin_name
  set inside [block_clock_insertion_ps $master $pin_name $corner]
  set offset [expr {$arrival + $inside - [dict get $means $clock]}]
  puts $report [format "%-24s %-16s %8s %10.1f %10.1f %10.1f" $name $master $clock $arrival $inside $offset]
  if {[string match fakeram* $master]} {
    continue
  }
  result [expr {abs($offset) <= $offset_limit_ps}] offset/$name/$corner \
    [format "registers inside at %.1f ps against this level's mean, at most %.1f apart" $offset $offset_limit_ps]
}

# ============================================================================
# Threshold voltages
# ============================================================================

set cells 0
set slvt 0
set logic_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE}} {
    continue
  }
  incr cells
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[string match $slvt_pattern [$master getName]]} {
    incr slvt
  }
}
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
puts $report ""
puts $report [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells $slvt_pct]
puts $report [format "utilization of free rows %.1f%% (logic, buffers and tree, without fill)" [expr {100.0 * $logic_area / [row_area_um2]}]]
close $report
result [expr {$cells > 0 && $slvt_pct <= $slvt_limit_pct}] slvt/$corner \
  [format "%d of %d cells (%.1f%%, at most %.0f%%)" $slvt $cells $slvt_pct $slvt_limit_pct]

finish

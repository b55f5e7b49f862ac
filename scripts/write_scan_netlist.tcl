# ============================================================================
# write_scan_netlist.tcl : placed netlist and lane scan ports for simulation
# ============================================================================

set level    $::env(LEVEL)
set work_dir $::env(WORK_DIR)
set odb      [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "build/$level/4_place.odb"}]

read_db $odb
set block [ord::get_db_block]

# ============================================================================
# Netlist
# ============================================================================

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $work_dir/$level.v

# ============================================================================
# Lane scan ports
# ============================================================================

# A net passes through buffers and inverters only. Each walk returns the
# port it reaches and the number of inversions, or an empty port.
proc single_input {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return {}
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB|INV)} $name]} {
    return {}
  }
  return [list [lindex $inputs 0] [lindex $outputs 0] [string match INV* $name]]
}

proc walk_back {net} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set cell [single_input $driver]
    if {$cell eq ""} {
      return [list "" $inversions]
    }
    incr inversions [lindex $cell 2]
    set net [[lindex $cell 0] getNet]
  }
  return [list "" $inversions]
}

proc walk_forward {net} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [single_input [$iterm getInst]]
      if {$cell ne ""} {
        set next $cell
      }
    }
    if {$next eq ""} {
      return [list "" $inversions]
    }
    incr inversions [lindex $next 2]
    set net [[lindex $next 1] getNet]
  }
  return [list "" $inversions]
}

set report [open $work_dir/lane_ports.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rpo_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_(in|out)\[\d+\]$} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set reached {"" 0}
    } elseif {[string match scan_in* $pin]} {
      set reached [walk_back $net]
    } else {
      set reached [walk_forward $net]
    }
    set port [lindex $reached 0]
    if {$port eq ""} {
      set port -
    }
    puts $report "[$inst getName] $pin $port [lindex $reached 1]"
  }
}
close $report
puts "netlist written to $work_dir/$level.v"

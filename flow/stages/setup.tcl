# ============================================================================
# setup.tcl : common session set-up for the back-end stages
# ============================================================================

if {![info exists ::env(LEVEL)]} {
  error "LEVEL is not set (rpo_lane or cerise_rpo)"
}
set level $::env(LEVEL)
set build_dir build/$level
file mkdir $build_dir/reports

source build/tech/tech.tcl
source flow/settings/$level.tcl

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
}

# One corner per session, so that every view and report is that corner's
proc read_timing_views {corner} {
  global lib_files block_libs
  foreach lib [concat $lib_files($corner) $block_libs($corner)] {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Stage defaults
# ----------------------------------------------------------------------------

# A stage's default gives way to the level's own setting
proc setting_default {name value} {
  upvar #0 $name setting
  if {![info exists setting]} {
    set setting $value
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc open_checkpoint {stage} {
  global build_dir
  read_timing_views slow
  read_db $build_dir/$stage.odb
  set_tech_rc
}

# Repair after the tree sees the slow and the fast corner together, because
# hold at FF is worse than at SS. A divided clock would mix their latencies,
# and the design has none.
proc open_checkpoint_corners {stage} {
  global build_dir lib_files block_libs
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat $lib_files($corner) $block_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build_dir/$stage.odb
  set_tech_rc
}

# Hold repair may use only the hold buffers, so every other buffer is barred
# while it runs. Lifting that bar also lifts the set-up's own do-not-use
# buffers, so its lists are set again afterwards.
proc repair_hold {{margin_ps {}} {setup_margin_ps 0}} {
  global hold_buffers hold_margin_ps dont_use_cells route_barred_cells
  if {$margin_ps eq ""} {
    set margin_ps $hold_margin_ps
  }
  set barred_buffers {}
  foreach cell [get_lib_cells *] {
    if {[$cell is_buffer] && [$cell name] ni $hold_buffers} {
      lappend barred_buffers $cell
    }
  }
  set_dont_use $barred_buffers
  repair_timing -hold -hold_margin $margin_ps -setup_margin $setup_margin_ps
  unset_dont_use $barred_buffers
  set_dont_use $dont_use_cells
  if {[info exists route_barred_cells]} {
    set_dont_use $route_barred_cells
  }
}

# repair_design leaves alone the nets of inputs held by case analysis, and
# sign-off still judges their slew (run 32: the top's test_mode net, 1.008 ns
# at SS on its way to eight lanes). The level's port_buffer_held_inputs are
# freed while it runs, and the constraints are read again afterwards.
proc repair_electrical {args} {
  global port_buffer_held_inputs
  set held {}
  if {[info exists port_buffer_held_inputs]} {
    set held [get_ports $port_buffer_held_inputs]
  }
  if {[llength $held] > 0} {
    unset_case_analysis $held
  }
  repair_design {*}$args
  if {[llength $held] > 0} {
    read_constraints
  }
}

# A stage removes its own checkpoint first, so that a failed run leaves none
proc begin_stage {stage} {
  global build_dir
  file delete -force $build_dir/$stage.odb
}

proc write_checkpoint {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "checkpoint $build_dir/$stage.odb"
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Standard cells of the netlist and its repairs, without macros and taps
proc cell_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $area
}

# Rows remain only where no macro or halo is
proc row_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------

# Every setup endpoint's slack at SS, for the correlation against sign-off
proc write_endpoint_slacks {stage args} {
  global build_dir
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -format end {*}$args > $build_dir/reports/${stage}_endpoints.rpt
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Split buses reach the database as escaped names (bus\[3\])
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

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Clock nets stay on the layers that the tree was estimated on, where the
# level names them
proc set_level_routing_layers {} {
  global min_routing_layer max_routing_layer clock_routing_layers
  set clock_layers $min_routing_layer-$max_routing_layer
  if {[info exists clock_routing_layers]} {
    set clock_layers $clock_routing_layers
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
}

# Every marker in the router's report opens with its type
proc count_drc_markers {file} {
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Warnings from read_sdc are fatal, because a constraint that matches nothing
# is a constraint that is silently missing.
proc read_constraints {} {
  global sdc_file scan_enable_port free_scan_enable
  utl::teeStringBegin
  read_sdc $sdc_file
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING} $log]
  if {$warnings > 0} {
    error "$sdc_file: $warnings warnings while reading"
  }

  # The functional SDC holds the scan enable at 0, so repair would never
  # buffer its net or mend hold on the shift paths. The stages free it and
  # drop only its setup checks, which sign-off times in shift mode.
  if {$free_scan_enable && [info exists scan_enable_port]} {
    set port [get_ports $scan_enable_port]
    unset_case_analysis $port
    set_false_path -setup -from $port
  }
}
set free_scan_enable 1

# ============================================================================
# 7_eco.tcl : slew and hold repair on extracted parasitics
# ============================================================================

source flow/stages/setup.tcl
begin_stage 7_eco

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

open_checkpoint_corners 7_route

set block [ord::get_db_block]
# Clock nets stay on the layers that the tree was estimated on, where the
# level names them
set clock_layers $min_routing_layer-$max_routing_layer
if {[info exists clock_routing_layers]} {
  set clock_layers $clock_routing_layers
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# The kit has one set of extraction rules, so both corners read one SPEF
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route.spef
}

set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_dont_use $route_barred_cells

set hold_before [sta::worst_slack -min -corner fast]
set setup_before [sta::worst_slack -max -corner slow]
puts [format "routed: setup WNS %.1f ps (SS), hold WNS %.1f ps (SS), %.1f ps (FF)" \
  $setup_before [sta::worst_slack -min -corner slow] $hold_before]

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Locations before repair, so that every net of a new or moved cell can be
# routed again
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Sign-off's extraction read a routed SRAM enable's hold 10 ps below this
# session's at FF
set hold_margin_eco_ps 15

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_hold $hold_margin_eco_ps
detailed_placement
check_placement -verbose
global_connect

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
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
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $build_dir/reports/7_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set_thread_count $route_threads
detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/7_eco_drc.rpt -verbose 1

set drc_count 0
set drc_file [open $build_dir/reports/7_eco_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $drc_file

write_checkpoint 7_eco

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_eco.spef
}

set report [open $build_dir/reports/7_eco.rpt w]
puts $report [format "%-32s %10.1f ps" "hold before (FF, OCV)" $hold_before]
puts $report [format "%-32s %10.1f ps" "worst setup slack (SS, OCV)" [sta::worst_slack -max -corner slow]]
puts $report [format "%-32s %10.1f ps" "worst hold slack (SS, OCV)" [sta::worst_slack -min -corner slow]]
puts $report [format "%-32s %10.1f ps" "worst hold slack (FF, OCV)" [sta::worst_slack -min -corner fast]]
puts $report [format "%-32s %10.1f ps" "total negative hold slack (FF)" [sta::total_negative_slack -min -corner fast]]
puts $report [format "%-32s %10d" "nets routed again" [dict size $touched]]
puts $report [format "%-32s %10d" "router DRC markers" $drc_count]
close $report

report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack \
  > $build_dir/reports/7_eco_hold_fast.rpt

puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps (SS), %.1f ps (FF), %d DRC markers" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
  [sta::worst_slack -min -corner fast] $drc_count]

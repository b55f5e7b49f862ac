# ============================================================================
# abstract.tcl : LEF and Liberty views of a hardened block
# ============================================================================

# With several corners loaded, every view gets the slow clock-to-output. So
# without CORNER this session starts one session for each corner.
if {![info exists ::env(CORNER)]} {
  foreach corner {slow fast typical} {
    set ::env(CORNER) $corner
    exec openroad -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr
  }
  exit
}

source flow/stages/setup.tcl

set corner $::env(CORNER)
if {$corner ni {slow fast typical}} {
  error "CORNER must be slow, fast or typical"
}
if {![info exists ::env(ABSTRACT_FROM)]} {
  error "ABSTRACT_FROM is not set (the checkpoint the views come from)"
}
set source_stage $::env(ABSTRACT_FROM)

read_timing_views $corner
read_db $build_dir/$source_stage.odb
set_tech_rc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timing model would count the driving cell of the clock port into every
# arc (25 ps), so set_driving_cell is skipped while the SDC is read.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
set sdc_file $abstract_sdc_file
set free_scan_enable 0
read_constraints
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell

if {[regexp {^([0-9]+)_} $source_stage -> stage_number] && $stage_number >= 5} {
  set_propagated_clock [all_clocks]
}
if {[file exists $build_dir/$source_stage.spef]} {
  read_spef $build_dir/$source_stage.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $build_dir/${design_name}_$corner.lib
puts "timing model $build_dir/${design_name}_$corner.lib"

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

if {$corner ne "slow"} {
  exit
}

# Every layer up to the top routing layer is covered, so that the level above
# routes over the block only on the layers above it, whatever stage the
# database comes from.
set die [$block getDieArea]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getRoutingLevel] <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}
write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
puts "abstract $build_dir/$design_name.lef"

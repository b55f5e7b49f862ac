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

# The views carry the setup and hold of the scan enable, which the level
# above times in shift mode, so its case analysis is lifted
unset_case_analysis [get_ports $scan_enable_port]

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

# write_timing_model gives each input one setup and one hold value, taken at
# the slew that the session's inputs have. A top's broadcast net brought 1.65
# ns to a lane's far pins, where the lane's own cells would take 400 ps more
# than such a value holds (run 37). So the block is timed at each slew below,
# and the values go into tables over the input's slew. The inputs also carry
# the kit's slew limit, which the level above must then meet at their pins.
set view_input_slews    {0 50 100 200 320}
set view_input_max_slew 320

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  lappend data_inputs [get_full_name $port]
}

set model_files {}
foreach slew $view_input_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  set model_file $build_dir/${design_name}_${corner}_slew$slew.lib
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $model_file
  lappend model_files $model_file
}

# The models differ only in the values of their setup and hold tables. Any
# other difference stops the session, since the merge would not know which
# model to follow.
proc merge_timing_models {model_files slews max_slew data_inputs view_file} {
  set models {}
  foreach model_file $model_files {
    set handle [open $model_file]
    lappend models [split [read $handle] "\n"]
    close $handle
  }
  set first [lindex $models 0]
  foreach model $models {
    if {[llength $model] != [llength $first]} {
      error "timing models [lindex $model_files 0] and the others differ in length"
    }
  }

  set index [join [lmap slew $slews {format %.5f $slew}] ", "]
  set merged {}
  set pin ""
  set tables 0
  for {set line_number 0} {$line_number < [llength $first]} {incr line_number} {
    set line [lindex $first $line_number]
    set lines [lmap model $models {lindex $model $line_number}]

    if {[lsort -unique $lines] eq [list $line]} {
      if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
        lappend merged "${indent}lu_table_template(input_slew) \{"
        lappend merged "${indent}  variable_1 : constrained_pin_transition;"
        lappend merged "${indent}  index_1(\"$index\");"
        lappend merged "${indent}\}"
      }
      lappend merged $line
      if {![regexp {^\s*pin\("([^"]+)"\)} $line -> pin] && [regexp {^\s*bus\(} $line]} {
        set pin ""
      }
      if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin in $data_inputs} {
        lappend merged "${indent}max_transition : $max_slew;"
      }
      continue
    }

    set values {}
    foreach model_line $lines {
      if {![regexp {^(\s*)values\("([-0-9.eE]+)"\);$} $model_line -> indent value]} {
        error "timing models differ outside a scalar value at line [expr {$line_number + 1}]: $model_line"
      }
      lappend values $value
    }
    set header [lindex $merged end]
    if {![regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $header -> header_indent edge]} {
      error "timing models differ in a table that is not a constraint at line [expr {$line_number + 1}]: $header"
    }
    lset merged end "${header_indent}${edge}_constraint(input_slew) \{"
    lappend merged "${indent}index_1(\"$index\");"
    lappend merged "${indent}values(\"[join $values {, }]\");"
    incr tables
  }

  set handle [open $view_file w]
  puts -nonewline $handle [join $merged "\n"]
  close $handle
  return $tables
}

set view_file $build_dir/${design_name}_$corner.lib
set tables [merge_timing_models $model_files $view_input_slews $view_input_max_slew $data_inputs $view_file]
file delete {*}$model_files
puts "timing model $view_file: $tables constraint tables over input slew, [llength $data_inputs] inputs limited to $view_input_max_slew ps"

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

# ============================================================================
# handoff.tcl : gate netlist of a finished level
# ============================================================================

source flow/stages/setup.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_timing_views slow
read_db $build_dir/6_final.odb

# Filler and tap cells carry no logic
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $handoff_dir/$design_name.v
puts "netlist $handoff_dir/$design_name.v"

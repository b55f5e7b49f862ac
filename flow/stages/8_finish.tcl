# ============================================================================
# 8_finish.tcl : filler cells, final checkpoint, DEF and GDS
# ============================================================================

source flow/stages/setup.tcl

# ----------------------------------------------------------------------------
# Fast-corner timing
# ----------------------------------------------------------------------------

# The stage starts this session on its own checkpoint, so that every view
# in it is the fast corner's.
if {[info exists ::env(CORNER)]} {
  read_timing_views $::env(CORNER)
  read_db $build_dir/6_final.odb
  set_tech_rc
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  read_constraints
  puts [format "final at %s: setup WNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $::env(CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  report_checks -path_delay min -group_path_count 5 -sort_by_slack \
    > $build_dir/reports/8_finish_hold_$::env(CORNER).rpt
  exit
}

file delete -force $build_dir/6_final.odb $build_dir/6_final.def $build_dir/6_final.gds
open_checkpoint [lindex $flow_stages end]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

filler_placement $final_fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final checkpoint
# ----------------------------------------------------------------------------

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
puts "checkpoint $build_dir/6_final.odb"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Timing is read back from the SPEF, as sign-off does, because the store of
# extract_parasitics put the port delays 88 ps early.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints

set report [open $build_dir/reports/8_finish.rpt w]
puts $report [format "%-32s %10.1f ps" "worst setup slack (SS, OCV)" [sta::worst_slack -max]]
puts $report [format "%-32s %10.1f ps" "total negative setup slack" [sta::total_negative_slack -max]]
puts $report [format "%-32s %10.1f ps" "worst hold slack (SS, OCV)" [sta::worst_slack -min]]
puts $report [format "%-32s %10.1f ps" "total negative hold slack" [sta::total_negative_slack -min]]
close $report

exec env CORNER=fast openroad -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout finds LEF paths relative to the DEF, and a GDS streamed without
# them loses its vias with only a warning, so every path is made absolute.
set gds_script {
import os
import sys

import klayout.db as db

def_file, gds_file, lyt_file = sys.argv[1:4]
gds_files = sys.argv[4].split()
empty_allowed = sys.argv[5].split()
lef_files = sys.argv[6:]

technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files]
options.lefdef_config.macro_layout_files = [os.path.abspath(gds) for gds in gds_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty() and cell.name not in empty_allowed)
if empty:
    sys.exit("gds: cells without layout: " + " ".join(empty))
print(f"gds: top {top.name}, {top.child_instances()} instances, {layout.cells()} cells")
# Without the dates in its header, the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
}
set gds_files [glob $tech_kit/gds/*.gds]
if {[info exists block_gds]} {
  lappend gds_files {*}$block_gds
}
exec $::env(PYTHON_EXE) - $build_dir/6_final.def $build_dir/6_final.gds $tech_kit/KLayout/asap7.lyt \
  $gds_files $gds_empty_cells $tech_lef {*}$cell_lefs {*}$macro_lefs {*}$block_lefs << $gds_script >@ stdout 2>@ stderr
puts "gds $build_dir/6_final.gds"

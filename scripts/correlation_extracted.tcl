# ============================================================================
# correlation_extracted.tcl : extracted SS slacks and routed lengths per layer
# ============================================================================

source flow/stages/setup.tcl

foreach name {CORRELATION_ODB CORRELATION_SPEF CORRELATION_WORK} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set odb_file   $::env(CORRELATION_ODB)
set spef_file  $::env(CORRELATION_SPEF)
set work_dir   $::env(CORRELATION_WORK)
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Extracted timing at SS
# ----------------------------------------------------------------------------

# The SDC is read as sign-off reads it, with the scan enable held by case
# analysis, rather than freed as the stages free it.
set free_scan_enable 0

read_timing_views slow
read_db $odb_file
set_tech_rc

# A SPEF from another database names nets that this one lacks
utl::teeStringBegin
read_spef $spef_file
set log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[WARNING} $log]
if {$warnings > 0} {
  error "$spef_file: $warnings warnings while reading"
}

set ::clock_tree_built 1
read_constraints

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $work_dir/extracted_endpoints.rpt
puts [format "extracted: setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# ----------------------------------------------------------------------------
# Routed length per layer
# ----------------------------------------------------------------------------

# A segment's rectangle holds its half-width extension at both ends, so the
# centre-line length is its long side less its short side. Vias add no
# length, and the router's patches count as the few nanometres they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set segment  [odb::dbWirePathShape]

set channel [open $work_dir/net_layers.tsv w]
set net_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  array unset length
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set dx [$shape getDX]
      set dy [$shape getDY]
      set along [expr {max($dx, $dy) - min($dx, $dy)}]
      set layer [[$shape getTechLayer] getName]
      if {![info exists length($layer)]} {
        set length($layer) 0
      }
      incr length($layer) $along
    }
  }
  set fields [list [$net getName] [$net getSigType]]
  foreach layer [lsort [array names length]] {
    lappend fields $layer=[format %.3f [expr {double($length($layer)) / $dbu}]]
  }
  puts $channel [join $fields \t]
  incr net_count
}
close $channel
puts "extracted: $net_count routed nets"

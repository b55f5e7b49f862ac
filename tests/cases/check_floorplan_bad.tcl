# ============================================================================
# check_floorplan_bad.tcl : placed lane with three planted floorplan faults
# ============================================================================

set source_dir build/rpo_lane
set bad_dir    build/work_phys/check_floorplan_bad
file mkdir $bad_dir
file copy -force $source_dir/2_floorplan.odb $bad_dir/2_floorplan.odb

read_db $source_dir/4_place.odb
set block [ord::get_db_block]

# Sample bank mirrored about y only, so its data pins face south
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank $inst
  }
}
set location [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation {*}$location
$bank setPlacementStatus FIRM

# One signal pin moved to the south edge on M4
place_pin -pin_name bus_valid -layer M4 -location {40.0 0.5} -pin_size {0.192 0.024} -force_to_die_boundary

# Chain 2 cut in the middle
set flops {}
# Walk flop to flop and cut the last one reached, since a repair buffer on
# the chain ends the walk early
set net [[$block findBTerm {scan_in[2]}] getNet]
set cut ""
for {set step 0} {$step < 400} {incr step} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  set cut $next
  set net [[$next findITerm QN] getNet]
}
if {$cut eq ""} {
  error "no scan flop found on scan_in\[2\]"
}
[$cut findITerm SI] disconnect

write_db $bad_dir/4_place.odb
puts "faulty copy in $bad_dir"

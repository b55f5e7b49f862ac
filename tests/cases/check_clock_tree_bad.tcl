# ============================================================================
# check_clock_tree_bad.tcl : routed lane with every logic cell on SLVT
# ============================================================================

source flow/stages/setup.tcl

set out_dir build/work_phys/check_clock_tree_bad
file mkdir $out_dir

read_db $build_dir/6_final.odb

# The same cell in the SLVT flavour keeps every net and wire
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set twin [$db findMaster [regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL]]
  if {$twin ne "NULL" && $twin ne $master} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db $out_dir/6_final.odb
file copy -force $build_dir/6_final.spef $out_dir/6_final.spef

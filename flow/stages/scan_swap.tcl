# ============================================================================
# scan_swap.tcl : replace every plain flop by its scan twin
# ============================================================================

# The swap is made in the database instead of by scan_replace. The scan twin
# has two more pins, which swapMaster refuses (ODB-0045), so each flop is
# rebuilt under its own name with D, CLK and QN on the same nets. SI stays
# open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [[find_port $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan enable port $scan_enable_port has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} {
    if {[string match "DFF*" $master_name]} {
      error "flop [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
  set name [$inst getName]
  $inst rename "${name}__plain"

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  incr swapped
}

if {$swapped == 0} {
  error "no flop was swapped"
}
puts "scan swap: $swapped flops"

# ============================================================================
# check_scan_shift_bad_top.tcl : placed top with crossed lane ports, cut chain
# ============================================================================

set bad_dir build/work_checks/scan_shift_bad_top
file mkdir $bad_dir

read_db build/cerise_rpo/4_place.odb
set block [ord::get_db_block]

# Lane 1 scan inputs 0 and 1 swapped
set lane [$block findInst u_lane1]
set first  [$lane findITerm {scan_in[0]}]
set second [$lane findITerm {scan_in[1]}]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "crossed: u_lane1 scan_in\[0\] and scan_in\[1\]"

# The pclk chain cut at its first flop
set net [[$block findBTerm {scan_in[34]}] getNet]
set cut ""
for {set depth 0} {$depth < 8 && $cut eq ""} {incr depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set cut $iterm
    }
  }
  if {$cut eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}
if {$cut eq ""} {
  error "no scan input found behind scan_in\[34\]"
}
puts "cut: [[$cut getInst] getName] SI"
$cut disconnect

write_db $bad_dir/4_place.odb
puts "faulty copy in $bad_dir"

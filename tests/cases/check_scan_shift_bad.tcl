# ============================================================================
# check_scan_shift_bad.tcl : placed lane with a cut and a crossed chain
# ============================================================================

set bad_dir build/work_checks/scan_shift_bad
file mkdir $bad_dir

read_db build/rpo_lane/4_place.odb
set block [ord::get_db_block]

# Next scan input along a chain, through buffers and inverters
proc next_scan_input {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  error "no scan input found after net [$net getName]"
}

proc scan_input_at {chain depth} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 1} {$step <= $depth} {incr step} {
    set iterm [next_scan_input $net]
    if {$step == $depth} {
      return $iterm
    }
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
}

# Chain 2 cut at its 500th flop
set cut [scan_input_at 2 500]
puts "cut: [[$cut getInst] getName] SI"
$cut disconnect

# Chains 0 and 1 crossed at their 300th and 600th flops
set first  [scan_input_at 0 300]
set second [scan_input_at 1 600]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "crossed: [[$first getInst] getName] SI and [[$second getInst] getName] SI"

write_db $bad_dir/4_place.odb
puts "faulty copy in $bad_dir"

# ============================================================================
# write_power_sources.tcl : bump feed points for sign-off from the grid
# ============================================================================

# Run from the project root with LEVEL set to the top. Each bump is a pad of
# bump_pad um. Its feed points lie on the M9 straps of its net under the pad,
# and replace the [power] table at the end of signoff/LEVEL.toml.

set level $::env(LEVEL)
source build/tech/tech.tcl
source flow/settings/$level.tcl

set toml_file signoff/$level.toml
set points_along_strap {-6.0 -2.0 2.0 6.0}

read_db build/$level/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# M9 straps by net
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
        [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Pads and points
# ----------------------------------------------------------------------------

lassign $bump_first first_x first_y
lassign $bump_pitch pitch_x pitch_y
lassign $bump_count columns rows
set half [expr {$bump_pad / 2.0}]
set sources(VDD) {}
set sources(VSS) {}
set pads(VDD) 0
set pads(VSS) 0

for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $pitch_x}]
    set y [expr {$first_y + $row * $pitch_y}]
    set under 0
    foreach strap $straps($net_name) {
      lassign $strap x0 y0 x1 y1
      set centre_x [expr {($x0 + $x1) / 2.0}]
      if {abs($centre_x - $x) > $half - ($x1 - $x0) / 2.0} {
        continue
      }
      set points 0
      foreach offset $points_along_strap {
        set point_y [expr {$y + $offset}]
        if {$point_y >= $y0 && $point_y <= $y1} {
          lappend sources($net_name) [format {["M9", %.3f, %.3f]} $centre_x $point_y]
          incr points
        }
      }
      if {$points > 0} {
        incr under
      }
    }
    if {$under == 0} {
      error [format "%s bump at (%.3f, %.3f) has no M9 strap of its net under its pad" $net_name $x $y]
    }
    incr pads($net_name)
    puts [format "%-4s bump %2d,%d at (%8.3f, %8.3f): %d straps" $net_name $column $row $x $y $under]
  }
}

# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------

set rule "# [string repeat - 76]"
set header "# Power sources, written by scripts/write_power_sources.tcl"

set handle [open $toml_file]
set text [read $handle]
close $handle
set start [string first "$rule\n$header" $text]
if {$start >= 0} {
  set text [string range $text 0 [expr {$start - 1}]]
}
set text [string trimright $text "\n"]

append text "\n\n$rule\n$header\n$rule\n\n"
append text "\[power\]\n"
foreach net_name {VDD VSS} {
  append text "sources.$net_name = \[\n  [join $sources($net_name) ",\n  "],\n\]\n"
}

set handle [open $toml_file w]
puts -nonewline $handle $text
close $handle

foreach net_name {VDD VSS} {
  puts "$net_name: $pads($net_name) pads, [llength $sources($net_name)] feed points"
}
puts "written to $toml_file"

# ============================================================================
# make_tech.tcl : writes the flow's ASAP7 set-up from the kit
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and output
# ----------------------------------------------------------------------------

set kit      $::env(FLOW_HOME)/platforms/asap7
set out_dir  [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set rc_rules $kit/rcx_patterns.rules
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set kit_rc   $kit/setRC.tcl

file mkdir $out_dir

proc fail {message} {
  puts stderr "make_tech: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} { fail "missing kit file $path" }
  return $path
}

need_file $tech_lef
need_file $rc_rules
need_file $kit_rc

# ----------------------------------------------------------------------------
# Flavours, corners and files
# ----------------------------------------------------------------------------

set vt_flavours {LVT RVT SLVT}
array set vt_tag {LVT L RVT R SLVT SL}
set corners {SS TT FF}
array set corner_role {SS slow TT typical FF fast}

# Each family's release date, as the kit names its files
set lib_families {
  INVBUF 220122 .lib.gz
  SIMPLE 211120 .lib.gz
  AO     211120 .lib.gz
  OA     211120 .lib.gz
  SEQ    220123 .lib
}

set sram_macros {fakeram_256x128 fakeram7_64x256}

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs [need_file $kit/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef]
}

set sram_lefs {}
set sram_libs {}
foreach macro $sram_macros {
  lappend sram_lefs [need_file $kit/lef/$macro.lef]
  lappend sram_libs [need_file $kit/lib/NLDM/$macro.lib]
}

foreach corner $corners {
  foreach vt $vt_flavours {
    set files {}
    foreach {family date suffix} $lib_families {
      lappend files [need_file $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date$suffix]
    }
    set lib_files($corner,$vt) $files
  }
}

# ----------------------------------------------------------------------------
# Cells in the kit
# ----------------------------------------------------------------------------

proc liberty_cells {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} { zlib push gunzip $channel }
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
    lappend names $name
  }
  return $names
}

proc lef_cells {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} $text] {
    lappend names $name
  }
  return $names
}

set physical_cells {}
foreach path $cell_lefs {
  foreach name [lef_cells $path] { dict set physical_cells $name 1 }
}

# A cell counts as present only if every corner of its flavour has it
foreach vt $vt_flavours {
  set timed($vt) {}
  foreach corner $corners {
    set names {}
    foreach path $lib_files($corner,$vt) { lappend names {*}[liberty_cells $path] }
    if {$corner eq [lindex $corners 0]} {
      set timed($vt) [lsort -unique $names]
    } else {
      set missing {}
      foreach name $timed($vt) {
        if {$name ni $names} { lappend missing $name }
      }
      if {[llength $missing]} { fail "$vt $corner lacks [join $missing { }]" }
    }
  }
}

proc full_name {base vt} {
  return ${base}_ASAP7_75t_$::vt_tag($vt)
}

# Cell names without the flavour suffix
proc bases_of {vt} {
  set bases {}
  foreach name $::timed($vt) {
    if {[regexp {^(\w+)_ASAP7_75t_} $name -> base]} { lappend bases $base }
  }
  return [lsort -unique $bases]
}

proc expand {bases flavours {timed_only 1}} {
  set names {}
  foreach vt $flavours {
    foreach base $bases {
      set name [full_name $base $vt]
      if {![dict exists $::physical_cells $name]} { fail "$name is not in the kit's LEF" }
      if {$timed_only && $name ni $::timed($vt)} { fail "$name has no Liberty view" }
      lappend names $name
    }
  }
  return $names
}

set lvt_bases [bases_of LVT]

# ----------------------------------------------------------------------------
# Cells the flow never uses
# ----------------------------------------------------------------------------

# Flops without a scan twin
set no_twin {DFFHQx4 DFFLQx4 DFFASRHQNx1}

# The design clocks every register on the rising edge
set falling_edge {DFFLQNx1 DFFLQNx2 DFFLQNx3 SDFLx1 SDFLx2 SDFLx3 SDFLx4}

# Drives of a third of a unit and below, too slow for the 850 MHz clock
set weak {}
foreach base $lvt_bases {
  if {[regexp {xp(33|25|2)$} $base]} { lappend weak $base }
}

set dont_use [expand [concat $no_twin $falling_edge $weak] $vt_flavours]

# Synthesis maps logic and DFFHQNx1 only
set synth_extra {}
foreach base $lvt_bases {
  if {[regexp {^(SDF|ICG|DHL|DLL|HB|CKINVDC|TIE)} $base] || $base in {DFFHQNx2 DFFHQNx3 FAx1 HAxp5}} {
    lappend synth_extra $base
  }
}
set synth_dont_use [expand [lsort -unique [concat $no_twin $falling_edge $weak $synth_extra]] LVT]

# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------

set synth_flop        [full_name DFFHQNx1 LVT]
set synth_buffer      [list [full_name BUFx2 LVT] A Y]
set synth_driver      [full_name BUFx4 LVT]
set clock_gate        [full_name ICGx1 LVT]
set tie_high          [list [full_name TIEHIx1 LVT] H]
set tie_low           [list [full_name TIELOx1 LVT] L]
set clock_buffers     [expand {BUFx4 BUFx8 BUFx12 BUFx16f} LVT]
set clock_root_buffer [full_name BUFx16f LVT]
set clock_inverters   [expand {CKINVDCx8 CKINVDCx12 CKINVDCx16 CKINVDCx20} LVT]
set fill_cells        [expand {FILLER FILLERxp5} LVT 0]

# Hold repair takes the longest delay cell it is offered. With HB3 and HB4 a
# 4 ps hold miss at a lane port got 227 ps of buffers at SS, which came off
# that port's setup.
set hold_buffers      [expand {HB1xp67 HB2xp67 BUFx2} RVT]
set decap_cells       [expand {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} LVT 0]
set tap_cell          [expand {TAPCELL} LVT 0]

# SI and SE are the scan pins, and QN the only output of both
set scan_twins {}
foreach plain [expand {DFFHQNx1 DFFHQNx2 DFFHQNx3} $vt_flavours] scan [expand {SDFHx1 SDFHx2 SDFHx3} $vt_flavours] {
  dict set scan_twins $plain $scan
}

set role_cells [list $synth_flop [lindex $synth_buffer 0] $synth_driver $clock_gate \
  [lindex $tie_high 0] [lindex $tie_low 0] $clock_root_buffer]
lappend role_cells {*}$clock_buffers {*}$clock_inverters {*}$hold_buffers {*}$scan_twins
foreach name $role_cells {
  if {$name in $dont_use} { fail "$name is both in a role and in the do-not-use list" }
}

# ----------------------------------------------------------------------------
# Wire RC from OpenRCX
# ----------------------------------------------------------------------------

# Every layer gets a victim of 40.32 um at minimum width under and over
# crossing wires on every second track of the layers next to it. The victim is
# extracted once alone and once with both neighbouring tracks filled, and the
# estimate takes a quarter of the difference, as if a quarter of the tracks
# beside it were occupied. The routed lane used 26% to 34% of its tracks on
# M2 to M5, and the mean of the two (half occupancy) read 12% to 22% above
# extraction on M3 and M4.
#
# The top routing layer of a level has nothing above it, so each layer is
# also extracted without the crossing layer above, for the level whose top
# routing layer it is, with crossings below on every fourth track (the lane's
# M4 under its top layer M5 was 28% used). The lane's M5 read 34% above
# extraction without this.

# Keep every wire on its own layer's track grid. Off the grid, OpenRCX saw a
# crossing layer at some positions and not at others (up to 40% of the cap).

read_lef $tech_lef
set tech [[ord::get_db] getTech]

set rc_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [regexp {^M\d$} [$layer getName]]} {
    lappend rc_layers [$layer getName]
  }
}

set tile          57600
set victim_length 40320
set pins          {}
set nets          {}

proc add_wire {name layer direction offset from to} {
  global pins nets
  if {$direction eq "HORIZONTAL"} {
    set ends [list "$from $offset" "$to $offset"]
    set route "( $from $offset ) ( $to * )"
  } else {
    set ends [list "$offset $from" "$offset $to"]
    set route "( $offset $from ) ( * $to )"
  }
  foreach end $ends side {a b} {
    lappend pins "- ${name}_$side + NET $name + DIRECTION INPUT + USE SIGNAL + LAYER $layer ( -9 -9 ) ( 9 9 ) + FIXED ( $end ) N ;"
  }
  lappend nets "- $name ( PIN ${name}_a ) ( PIN ${name}_b ) + USE SIGNAL + ROUTED $layer $route ;"
}

set column 0
foreach name $rc_layers {
  set layer     [$tech findLayer $name]
  set direction [$layer getDirection]
  set pitch     [$layer getPitch]
  set level     [string range $name 1 end]
  foreach variant {open dense open_top dense_top} row {0 1 2 3} {
    set origin_x [expr {$column * $tile}]
    set origin_y [expr {$row * $tile}]
    set centre   [expr {$tile / 2}]
    set start    [expr {($tile - $victim_length) / 2}]
    set end      [expr {$start + $victim_length}]
    set offsets  [expr {[string match dense* $variant] ? {-2 -1 1 2} : {}}]
    set crossing [list M[expr {$level - 1}]]
    if {![string match *_top $variant]} {
      lappend crossing M[expr {$level + 1}]
    }
    if {$direction eq "HORIZONTAL"} {
      lassign [list $origin_x $origin_y] shift_along shift_across
    } else {
      lassign [list $origin_y $origin_x] shift_along shift_across
    }
    add_wire ${name}_$variant $name $direction [expr {$shift_across + $centre}] \
      [expr {$shift_along + $start}] [expr {$shift_along + $end}]
    set index 0
    foreach offset $offsets {
      add_wire ${name}_${variant}_[incr index] $name $direction \
        [expr {$shift_across + $centre + $offset * $pitch}] [expr {$shift_along + $start}] [expr {$shift_along + $end}]
    }
    foreach other $crossing {
      set cross [$tech findLayer $other]
      if {$cross eq "NULL" || $other ni $rc_layers} continue
      set step [expr {([string match *_top $variant] ? 4 : 2) * [$cross getPitch]}]
      for {set position $start} {$position <= $end} {incr position $step} {
        add_wire ${name}_${variant}_[incr index] $other [$cross getDirection] [expr {$shift_along + $position}] \
          [expr {$shift_across + $centre - 6 * $pitch}] [expr {$shift_across + $centre + 6 * $pitch}]
      }
    }
  }
  incr column
}

set def_path $out_dir/rc_patterns.def
set channel [open $def_path w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN rc_patterns ;"
puts $channel "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( [expr {$column * $tile}] [expr {4 * $tile}] ) ;"
puts $channel "PINS [llength $pins] ;\n[join $pins \n]\nEND PINS"
puts $channel "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
close $channel

read_def $def_path
extract_parasitics -ext_model_file $rc_rules

# Database values are in ohm and fF; the flow's units are kohm and fF
set occupancy 0.25
set block [ord::get_db_block]
set length_um [expr {$victim_length / 1000.0}]
foreach name $rc_layers {
  foreach variant {open dense open_top dense_top} {
    set net [$block findNet ${name}_$variant]
    if {$net eq "NULL"} { fail "no victim ${name}_$variant" }
    set farad($variant) [expr {([$net getTotalCapacitance] + [$net getTotalCouplingCap]) / $length_um}]
    set ohm($variant) [expr {[$net getTotalResistance] / $length_um}]
  }
  if {$farad(open) <= 0 || $farad(dense) <= $farad(open) || $ohm(open) <= 0} {
    fail "implausible extraction on $name"
  }
  set layer_rc($name) [list [format %.4e [expr {$ohm(dense) / 1000.0}]] \
    [format %.4e [expr {$farad(open) + $occupancy * ($farad(dense) - $farad(open))}]]]
  set layer_top_rc($name) [list [format %.4e [expr {$ohm(dense) / 1000.0}]] \
    [format %.4e [expr {$farad(open_top) + $occupancy * ($farad(dense_top) - $farad(open_top))}]]]
  set layer_span($name) [list [format %.4f $farad(open)] [format %.4f $farad(dense)]]
}

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The tech LEF gives the cut layers no resistance, so OpenRCX gave each via
# about 0.5 ohm. Sign-off takes the kit's via resistances (the sign-off
# command's manual, timing checks: via resistance as for the IR check), which
# the kit states only in its set_layer_rc lines. They are read from there, in
# kohm per cut. The kit's wire values beside them are not used: the flow's
# own come from OpenRCX above.
set via_layers {}
set channel [open $kit_rc]
foreach text [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)\s*$} $text -> via value]} {
    if {![string is double -strict $value] || $value <= 0} { fail "via $via: resistance $value in $kit_rc" }
    set via_rc($via) $value
    lappend via_layers $via
  } elseif {[regexp -- {-via} $text]} {
    fail "unparsed via line in $kit_rc: $text"
  }
}
close $channel
foreach name [lrange $rc_layers 0 end-1] {
  set via V[string range $name 1 end]
  if {$via ni $via_layers} { fail "no resistance for $via in $kit_rc" }
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The LEF's M2 offset (-0.27) is unusable. M2 starts 45 nm above a rail, the
# first pitch that its LEF58 rule gives, and M4 meets the SRAM pins 12 nm
# off the 48 nm grid. The others start on the die edge.
array set track_offset {M2 0.009 M4 0.012}

set tracks {}
foreach name $rc_layers {
  set pitch  [expr {[[$tech findLayer $name] getPitch] / 1000.0}]
  set offset [expr {[info exists track_offset($name)] ? $track_offset($name) : 0.0}]
  lappend tracks [format "%-4s %.3f %.3f" $name $pitch $offset]
}

# ----------------------------------------------------------------------------
# Margins and limits
# ----------------------------------------------------------------------------

# A net of three gate inputs and 5 um of wire, for ABC's outputs
set synth_load_ff         3.0

set setup_margin_place_ps 70
set setup_margin_cts_ps   40
set setup_margin_grt_ps   10
set hold_margin_ps        10

# Extraction read the SRAM address nets' hold 15 ps below global route's
# estimate at FF, so the last hold round before routing keeps more
set hold_margin_grt_ps    20
set slvt_max_pct          32

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $out_dir/layer_rc.rpt w]
puts $channel [format "%-6s %14s %14s %14s %14s %14s" layer "R (kohm/um)" "C open (fF/um)" "C dense" "C used" "C used on top"]
foreach name $rc_layers {
  puts $channel [format "%-6s %14s %14s %14s %14s %14s" $name [lindex $layer_rc($name) 0] \
    {*}$layer_span($name) [lindex $layer_rc($name) 1] [lindex $layer_top_rc($name) 1]]
}
close $channel

# ----------------------------------------------------------------------------
# tech.tcl
# ----------------------------------------------------------------------------

proc tcl_list {items} {
  return "\{\n  [join $items "\n  "]\n\}"
}

proc line {name value} {
  return [format "set %-22s %s" $name $value]
}

set rule "# [string repeat = 76]"
set thin "# [string repeat - 76]"
set lines [list $rule "# tech.tcl : ASAP7 set-up, generated by flow/tech/make_tech.tcl" $rule ""]

lappend lines $thin "# Kit" $thin ""
lappend lines [line tech_kit $kit]
lappend lines [line site_name asap7sc7p5t]
lappend lines [line rc_rules $rc_rules]
lappend lines [line vt_flavours [list $vt_flavours]]
lappend lines [line vt_base LVT]
lappend lines [line vt_fast SLVT]
lappend lines [line vt_recovery RVT]
lappend lines [line slvt_max_pct $slvt_max_pct]
lappend lines [line corners [list $corners]]
foreach corner $corners {
  lappend lines [line corner_role($corner) $corner_role($corner)]
}
lappend lines ""

lappend lines $thin "# LEF" $thin ""
lappend lines [line tech_lef $tech_lef]
lappend lines "set cell_lefs [tcl_list $cell_lefs]"
lappend lines "set macro_lefs [tcl_list $sram_lefs]"
lappend lines {set lef_files [concat [list $tech_lef] $cell_lefs $macro_lefs]}
lappend lines ""

lappend lines $thin "# Liberty" $thin ""
lappend lines "set macro_libs [tcl_list $sram_libs]"
foreach corner $corners {
  foreach vt $vt_flavours {
    lappend lines "set lib_files($corner,$vt) [tcl_list $lib_files($corner,$vt)]"
  }
}
lappend lines ""
lappend lines "# The SRAM views are typical only and in ns and pF. They come after a"
lappend lines "# standard-cell file, so that a session keeps ps and fF."
foreach corner $corners {
  set parts {}
  foreach vt $vt_flavours { lappend parts "\$lib_files($corner,$vt)" }
  lappend lines [line lib_files($corner_role($corner)) "\[concat [join $parts { }] \$macro_libs\]"]
}
lappend lines [line synth_libs {$lib_files(SS,LVT)}]
lappend lines ""

lappend lines $thin "# Cells" $thin ""
lappend lines "set dont_use_cells [tcl_list $dont_use]"
lappend lines "set synth_dont_use [tcl_list $synth_dont_use]"
lappend lines ""
lappend lines [line synth_flop $synth_flop]
lappend lines [line synth_buffer [list $synth_buffer]]
lappend lines [line synth_driver $synth_driver]
lappend lines [line synth_load_ff $synth_load_ff]
lappend lines [line clock_gate_cell $clock_gate]
lappend lines [line tie_high [list $tie_high]]
lappend lines [line tie_low [list $tie_low]]
lappend lines [line tap_cell $tap_cell]
lappend lines [line clock_root_buffer $clock_root_buffer]
lappend lines "set clock_buffers [tcl_list $clock_buffers]"
lappend lines "set clock_inverters [tcl_list $clock_inverters]"
lappend lines "set hold_buffers [tcl_list $hold_buffers]"
lappend lines "set fill_cells [tcl_list $fill_cells]"
lappend lines "set decap_cells [tcl_list $decap_cells]"
lappend lines ""
lappend lines "# SI and SE are the scan pins, and QN is the only output of both flops"
set pairs {}
dict for {plain scan} $scan_twins { lappend pairs [format "%-24s %s" $plain $scan] }
lappend lines "set scan_flop_map [tcl_list $pairs]"
lappend lines ""

lappend lines $thin "# Tracks (layer, pitch and offset in um)" $thin ""
lappend lines "set tech_tracks [tcl_list $tracks]"
lappend lines ""

lappend lines $thin "# Wire RC (kohm/um and fF/um)" $thin ""
lappend lines [line rc_layers [list $rc_layers]]
foreach name $rc_layers {
  lappend lines [line layer_rc($name) [list $layer_rc($name)]]
  lappend lines [line layer_top_rc($name) [list $layer_top_rc($name)]]
}
lappend lines ""

lappend lines $thin "# Via resistance (kohm per cut, the kit's)" $thin ""
lappend lines [line via_layers [list $via_layers]]
foreach via $via_layers {
  lappend lines [line via_rc($via) $via_rc($via)]
}
lappend lines ""

lappend lines $thin "# Margins (ps)" $thin ""
foreach name {setup_margin_place_ps setup_margin_cts_ps setup_margin_grt_ps hold_margin_ps hold_margin_grt_ps} {
  lappend lines [line $name [set $name]]
}
lappend lines ""

lappend lines $thin "# Procedures" $thin ""
lappend lines "source flow/lib/tech_procs.tcl"

set channel [open $out_dir/tech.tcl w]
puts $channel [join $lines \n]
close $channel

puts "make_tech: [llength $dont_use] do-not-use, [llength $synth_dont_use] for synthesis, [llength $rc_layers] layers"

# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {LEVEL SYNTH_FILES SYNTH_DIR} {
  if {![info exists ::env($name)]} {
    error "synth.tcl: $name is not set"
  }
}
set level     $::env(LEVEL)
set rtl_files $::env(SYNTH_FILES)
set out_dir   $::env(SYNTH_DIR)
set overrides [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]

source build/tech/tech.tcl
source flow/settings/$level.tcl

file mkdir $out_dir/reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells and SRAMs come in as black boxes for the RTL to instantiate
foreach lib [concat $synth_libs $macro_libs] {
  yosys read_liberty -lib $lib
}

# Register arrays stay registers, with their RTL names, instead of memories
set slang_options [list --top $design_name --no-implicit-memories]
foreach module $synth_blackboxes {
  lappend slang_options --blackboxed-module $module
}
foreach override $overrides {
  lappend slang_options -G $override
}
yosys read_slang {*}$slang_options {*}$rtl_files
yosys hierarchy -check -top $design_name

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Registers that the RTL copies on purpose to cut a fan-out are kept apart,
# because opt_merge would merge the copies back into one
yosys synth -top $design_name -flatten -booth -run :coarse
if {[info exists synth_keep_registers]} {
  foreach pattern $synth_keep_registers {
    set registers "w:$pattern %ci1 t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$sdffe %u %u %u %u %i"
    yosys select -assert-min 1 {*}$registers
    yosys setattr -set keep 1 {*}$registers
  }
}
yosys synth -top $design_name -flatten -booth -run coarse:fine
yosys memory_map
yosys opt -full
yosys techmap
yosys opt -fast

# Registers keep their RTL names for the equivalence check
yosys splitnets
yosys rename -wire -move-to-cell t:*DFF*
yosys opt_clean

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_options {}
foreach cell $synth_dont_use {
  lappend dont_use_options -dont_use $cell
}

set flop_lib [lsearch -inline $synth_libs *SEQ*]
yosys dfflibmap -liberty $flop_lib {*}$dont_use_options
yosys opt -fast

# ABC keeps its merged library in a cache under TMPDIR for every later run,
# a broken merge too, so every run starts a private one. It must be short:
# ABC hangs on a TMPDIR of 45 characters or more when TERM is unset, as it is
# in CI, where the checkout lies deep under another folder.
set abc_tmp /tmp/cerise-abc-[pid]
file delete -force $abc_tmp
file mkdir $abc_tmp
set ::env(TMPDIR) $abc_tmp

set constraints $abc_tmp/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel

# This Yosys's ABC crashes (status B) on the SEQ file and on the two-output
# FAx1 and HAxp5, and it loses the inverters when INVBUF is the first file.
# It gets the combinational files with SIMPLE first, and both adders are on
# the do-not-use list.
set abc_libs [lsearch -all -inline $synth_libs *_SIMPLE_*]
foreach lib $synth_libs {
  if {$lib ne $flop_lib && $lib ni $abc_libs} {
    lappend abc_libs $lib
  }
}
set liberty_options {}
foreach lib $abc_libs {
  lappend liberty_options -liberty $lib
}
yosys abc -D $synth_delay_ps -constr $constraints {*}$liberty_options {*}$dont_use_options
yosys opt_clean

yosys setundef -zero
yosys hilomap -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf {*}$synth_buffer
yosys opt_clean -purge

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

yosys hierarchy -check -top $design_name
yosys check -assert -mapped

# Hardened blocks are instantiated with their defaults, and a parameter on
# their instances stops OpenROAD's netlist reader, so none is written.
foreach module $synth_blackboxes {
  yosys tee -q -o $abc_tmp/$module.il dump t:$module
  set channel [open $abc_tmp/$module.il]
  set names [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $channel]]
  close $channel
  foreach {match name} $names {
    yosys setparam -unset $name t:$module
  }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set stat_options {}
foreach lib [concat $synth_libs $macro_libs] {
  lappend stat_options -liberty $lib
}
yosys tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_options
yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
file delete -force $abc_tmp

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

set channel [open $out_dir/reports/synth_stat.txt]
set stat_text [read $channel]
close $channel

array set count {total 0 buffers 0 ties 0 flops 0 gates 0 macros 0}
foreach {match number cell} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(\S+)$} $stat_text] {
  if {$cell in {cells wires ports}} continue
  incr count(total) $number
  switch -glob $cell {
    BUF*    { incr count(buffers) $number }
    TIE*    { incr count(ties) $number }
    DFF*    -
    SDF*    { incr count(flops) $number }
    ICG*    { incr count(gates) $number }
    *_ASAP7_75t_* {}
    default { incr count(macros) $number }
  }
}
set count(logic) [expr {$count(total) - $count(buffers) - $count(ties)}]

set channel [open $out_dir/reports/synth_cells.rpt w]
puts $channel "$design_name [join $overrides { }]"
set labels {
  total   "cells"
  logic   "cells without buffers and ties"
  flops   "flip-flops"
  gates   "clock gates"
  buffers "buffers"
  ties    "tie cells"
  macros  "macros and black boxes"
}
foreach {key label} $labels {
  puts $channel [format "%-34s %8d" $label $count($key)]
}
close $channel
puts [format "synth: %s, %d cells, %d without buffers and ties, %d flops" $design_name $count(total) $count(logic) $count(flops)]

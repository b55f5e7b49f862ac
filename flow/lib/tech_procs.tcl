# ============================================================================
# tech_procs.tcl : wire estimates and routing tracks for every stage
# ============================================================================

# ----------------------------------------------------------------------------
# Wire RC
# ----------------------------------------------------------------------------

# A level's top routing layer has nothing above it
proc level_layer_rc {layer} {
  global layer_rc layer_top_rc max_routing_layer
  if {$layer eq $max_routing_layer} {
    return $layer_top_rc($layer)
  }
  return $layer_rc($layer)
}

# Mean R and C of the horizontal and of the vertical layers in the list
proc direction_rc {layers} {
  set tech [ord::get_db_tech]
  set options {}
  foreach direction {HORIZONTAL VERTICAL} prefix {h v} {
    set count 0
    set resistance 0.0
    set capacitance 0.0
    foreach layer $layers {
      if {[[$tech findLayer $layer] getDirection] ne $direction} continue
      lassign [level_layer_rc $layer] layer_r layer_c
      set resistance [expr {$resistance + $layer_r}]
      set capacitance [expr {$capacitance + $layer_c}]
      incr count
    }
    if {$count == 0} {
      error "direction_rc: no $direction layer in $layers"
    }
    lappend options -${prefix}_resistance [expr {$resistance / $count}]
    lappend options -${prefix}_capacitance [expr {$capacitance / $count}]
  }
  return $options
}

# Signal estimates average the level's routing layers, clock estimates the
# layers named in rc_clock_layers.
proc set_tech_rc {} {
  global rc_layers min_routing_layer max_routing_layer rc_clock_layers via_layers via_rc
  foreach layer $rc_layers {
    lassign [level_layer_rc $layer] resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }

  # Vias: set_layer_rc also gives the cut layer its resistance in the
  # database, where OpenRCX reads it. It is read back in ohm, so that a
  # session without Liberty's kohm unit cannot set 1/1000 of it unseen.
  set tech [ord::get_db_tech]
  foreach via $via_layers {
    set_layer_rc -via $via -resistance $via_rc($via)
    set ohm [[$tech findLayer $via] getResistance]
    if {abs($ohm - 1000.0 * $via_rc($via)) > 1e-3 * 1000.0 * $via_rc($via)} {
      error "set_tech_rc: $via reads $ohm ohm, not [expr {1000.0 * $via_rc($via)}]"
    }
  }

  set first [lsearch -exact $rc_layers $min_routing_layer]
  set last  [lsearch -exact $rc_layers $max_routing_layer]
  if {$first < 0 || $last < $first} {
    error "set_tech_rc: routing layers $min_routing_layer to $max_routing_layer are not in $rc_layers"
  }
  set_wire_rc -signal {*}[direction_rc [lrange $rc_layers $first $last]]
  set_wire_rc -clock {*}[direction_rc $rc_clock_layers]
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

proc make_tech_tracks {} {
  global tech_tracks
  foreach {layer pitch offset} $tech_tracks {
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
  }
}

# ==============================================================================
# route_eco.tcl    Findings and touched nets of the ECO stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Findings
# ------------------------------------------------------------------------------
proc eco_findings {route_report hold_target} {
  set electrical [expr {[sta::max_slew_violation_count] \
    + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  return [dict create \
    setup_ns   [worst_slack -max] \
    setup_tns  [total_negative_slack -max] \
    hold_ns    [worst_slack -min] \
    hold_target $hold_target \
    electrical $electrical \
    markers    [count_route_violations $route_report] \
    antennas   [check_antennas]]
}

proc eco_needed {findings} {
  return [expr {[dict get $findings setup_ns] < 0.0 \
    || [dict get $findings hold_ns] < [dict get $findings hold_target] \
    || [dict get $findings electrical] > 0 \
    || [dict get $findings markers] > 0 \
    || [dict get $findings antennas] > 0}]
}

proc report_eco_findings {label findings} {
  puts "ECO findings $label:"
  puts [format "  %-32s %9.3f ns" "setup WNS" [dict get $findings setup_ns]]
  puts [format "  %-32s %9.3f ns" "setup TNS" [dict get $findings setup_tns]]
  puts [format "  %-32s %9.3f ns (target %.3f)" "hold WNS" [dict get $findings hold_ns] \
    [dict get $findings hold_target]]
  puts [format "  %-32s %9d" "slew, load and fanout misses" [dict get $findings electrical]]
  puts [format "  %-32s %9d" "routing rule markers" [dict get $findings markers]]
  puts [format "  %-32s %9d" "antenna violations" [dict get $findings antennas]]
}

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------

# Master, place and signal nets of every instance
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] $nets]
  }
  return $snapshot
}

# Signal nets on an instance that is new, gone, resized, moved or rewired
proc touched_nets {before} {
  set block [ord::get_db_block]
  set after [placement_snapshot]
  set names {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach net [lindex $state 3] {
        dict set names $net 1
      }
      if {[dict exists $before $name]} {
        foreach net [lindex [dict get $before $name] 3] {
          dict set names $net 1
        }
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $state 3] {
        dict set names $net 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that their wires stay. The locked cells are
# returned, to be released afterwards.
proc lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release_locked {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

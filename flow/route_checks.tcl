# ==============================================================================
# route_checks.tcl    Track, overflow and rule checks of routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# The stage settings read the constraints before the database tells of its
# tree, so the port budgets are read again against the registers' mean
# arrival, with clocks propagated.
proc read_tree_constraints {sdc log} {
  set ::clock_tree_built 1
  read_flow_constraints $sdc $log
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Tracks and global routes
# ------------------------------------------------------------------------------

# Every routing layer keeps the cells' own pitch, which the floorplan set
proc check_track_pitches {layers pitch_x pitch_y} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set faults {}
  foreach name $layers {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if {$grid eq "NULL"} {
      lappend faults "$name has no tracks"
      continue
    }
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lassign [$grid getGridPatternX $i] origin count step
      if {[microns $step] != $pitch_x} {
        lappend faults "$name tracks along x step [microns $step] um"
      }
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lassign [$grid getGridPatternY $i] origin count step
      if {[microns $step] != $pitch_y} {
        lappend faults "$name tracks along y step [microns $step] um"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "routing tracks off the cells' pitch:\n[join $faults \n]"
  }
  puts "tracks: $pitch_x um along x and $pitch_y um along y on [join $layers {, }]"
}

# Global routing stops on overflow unless told to accept it, so a finished
# route has none. Its congestion report is written only where gcells overflow.
proc check_route_overflow {report} {
  if {[file exists $report] && [file size $report] > 0} {
    error "global routing left overflow, see $report"
  }
  puts "overflow: 0"
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# Marker count of a checker report, one "violation type" entry per marker
proc count_route_violations {report} {
  if {![file readable $report]} {
    error "routing check report $report cannot be read"
  }
  set channel [open $report r]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Opens, antennas and rule markers after detailed routing
proc check_routed_design {report} {
  set faults {}
  if {![design_is_routed]} {
    lappend faults "nets left unrouted"
  }
  set antennas [check_antennas]
  if {$antennas > 0} {
    lappend faults "$antennas antenna violations"
  }
  set markers [count_route_violations $report]
  if {$markers > 0} {
    lappend faults "$markers routing rule violations, see $report"
  }
  puts "routing: $markers rule violations, $antennas antenna violations"
  return $faults
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# No cell, fill or supply shape below the top supply layer in the keep-out.
# Routed wires are held to it in the GDS.
proc check_keepout_empty {} {
  global top_supply_layer
  set block   [ord::get_db_block]
  set keepout [keepout_box]
  set top_level [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
  set faults {}
  foreach inst [$block getInsts] {
    if {[boxes_overlap [rect_microns [$inst getBBox]] $keepout]} {
      lappend faults "cell [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" && [$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getBottomLayer]
        }
        if {$layer eq "NULL" || [$layer getRoutingLevel] >= $top_level} {
          continue
        }
        if {[boxes_overlap [rect_microns $box] $keepout]} {
          lappend faults "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  if {[llength $faults] > 0} {
    error "keep-out holds [llength $faults] shapes, such as\
      [join [lrange $faults 0 9] {, }]"
  }
  puts "keep-out: no cell and no supply shape below $top_supply_layer"
}

# ------------------------------------------------------------------------------
# Decoupling
# ------------------------------------------------------------------------------

# Count and capacitance of the decap cells, which must reach the target
proc report_decap {cells} {
  global decap_target_pf
  set counts {}
  set total_pf 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $cells $master]} {
      dict incr counts $master
      set total_pf [expr {$total_pf + [dict get $cells $master]}]
    }
  }
  foreach master [dict keys $cells] {
    set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    puts [format "decap: %-16s %7d cells" $master $count]
  }
  puts [format "decap: %.1f pF placed against a target of %.1f pF" $total_pf $decap_target_pf]
  if {$total_pf < 0.999 * $decap_target_pf} {
    error [format "decap: %.1f pF placed, short of the %.1f pF target" $total_pf $decap_target_pf]
  }
  return $total_pf
}

# ------------------------------------------------------------------------------
# View constraints
# ------------------------------------------------------------------------------

# A copy of the constraints with the project's own sourced files written in
# place and every set_driving_cell left out. A timing view that counts the
# port driver would carry it into every arc and read hold too well at the top.
proc write_view_constraints {sdc path} {
  set channel [open $path w]
  puts $channel [join [view_constraint_lines $sdc] \n]
  close $channel
}

proc view_constraint_lines {sdc} {
  set channel [open $sdc r]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
      lappend kept {*}[view_constraint_lines $included]
    } elseif {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  return $kept
}

# The abstract blocks every layer that the block uses over the whole die.
# Below the top supply layer the keep-out is taken out of those blockages,
# so that the SoC can place and route its own cells there.
proc open_keepout_in_abstract {path} {
  global top_supply_layer
  lassign [keepout_box] x1 y1 x2 y2
  lassign [rect_microns [[ord::get_db_block] getDieArea]] die_x1 die_y1 die_x2 die_y2
  set top_level [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel
  set layer {}
  set opened 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s+LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer [[ord::get_db_tech] findLayer $name]
    }
    if {$layer ne "" && $layer ne "NULL" && [$layer getRoutingLevel] > 0 \
        && [$layer getRoutingLevel] < $top_level \
        && [regexp {^(\s+)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent \
          rx1 ry1 rx2 ry2] \
        && $rx1 <= $die_x1 && $ry1 <= $die_y1 && $rx2 >= $die_x2 && $ry2 >= $die_y2} {
      lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $rx1 $ry1 $rx2 $y1]
      lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $rx1 $y1 $x1 $ry2]
      incr opened
      continue
    }
    lappend kept $line
  }
  if {$opened == 0} {
    error "no die-wide blockage found in $path"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "abstract: keep-out opened on $opened layers below $top_supply_layer"
}

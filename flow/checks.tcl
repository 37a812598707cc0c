# ==============================================================================
# checks.tcl    Checks and figures shared by the layout stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A pattern that matches nothing only warns in the timer, so the captured
# output is searched for it and the stage stops.
proc read_flow_constraints {sdc log} {
  if {![file readable $sdc]} {
    error "constraints $sdc cannot be read"
  }
  tee -file $log [list read_sdc $sdc]
  set channel [open $log r]
  set text [read $channel]
  close $channel
  set misses [regexp -all -inline -line {^.*not found.*$} $text]
  if {[llength $misses] > 0} {
    error "constraint patterns that match nothing: [llength $misses]\n[join $misses \n]"
  }
}

proc check_constraint_coverage {} {
  if {![check_setup -verbose]} {
    error "the timing setup has unconstrained endpoints, unclocked registers or loops"
  }
  puts "constraints: every endpoint constrained"
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc rect_microns {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] \
    [microns [$rect xMax]] [microns [$rect yMax]]]
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Keep-out at the die's north-east corner, in microns
proc keepout_box {} {
  global keepout_size
  lassign [rect_microns [[ord::get_db_block] getDieArea]] x1 y1 x2 y2
  return [list [expr {$x2 - $keepout_size}] [expr {$y2 - $keepout_size}] $x2 $y2]
}

proc ram_instances {} {
  global ram_master
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
      dict set by_name [$inst getName] $inst
    }
  }
  set rams {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend rams [dict get $by_name $name]
  }
  return $rams
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Standard-cell and macro area in um2. With twins given, each flop counts at
# the size of its scan twin.
proc area_figures {{twins {}}} {
  set db [ord::get_db]
  set cells 0
  set cell_area 0.0
  set flops 0
  set twin_growth 0.0
  set macros 0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match *SPACER* [$master getType]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $twins [$master getName]]} {
      set twin [$db findMaster [dict get $twins [$master getName]]]
      incr flops
      set twin_growth [expr {$twin_growth \
        + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
  }
  return [dict create cells $cells cell_area $cell_area flops $flops \
    twin_growth $twin_growth macros $macros macro_area $macro_area]
}

# Core area less the part of the keep-out that lies in it, in um2
proc usable_core_area {} {
  lassign [rect_microns [[ord::get_db_block] getCoreArea]] x1 y1 x2 y2
  lassign [keepout_box] kx1 ky1 kx2 ky2
  set overlap_x [expr {max(0.0, min($x2, $kx2) - max($x1, $kx1))}]
  set overlap_y [expr {max(0.0, min($y2, $ky2) - max($y1, $ky1))}]
  return [expr {($x2 - $x1) * ($y2 - $y1) - $overlap_x * $overlap_y}]
}

proc check_utilization {label} {
  global target_utilization utilization_margin
  set figures [area_figures]
  set used [expr {[dict get $figures cell_area] + [dict get $figures macro_area]}]
  set utilization [expr {100.0 * $used / [usable_core_area]}]
  puts [format "utilization %s: %.2f %% (cells %.0f um2, RAMs %.0f um2, usable core %.0f um2)" \
    $label $utilization [dict get $figures cell_area] [dict get $figures macro_area] \
    [usable_core_area]]
  if {abs($utilization - $target_utilization) > $utilization_margin} {
    error [format "utilization %.2f %% is off the %.1f %% target by more than %.1f points" \
      $utilization $target_utilization $utilization_margin]
  }
  return $utilization
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [rect_microns [$block getCoreArea]]
  set keepout [keepout_box]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [rect_microns [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {$x1 < [lindex $core 0] || $y1 < [lindex $core 1] \
        || $x2 > [lindex $core 2] || $y2 > [lindex $core 3]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getLocation] location_x location_y
    if {$location_x % $grid != 0 || $location_y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[boxes_overlap $box $keepout]} {
      lappend faults "$name enters the keep-out"
    }
    foreach {other other_box} $boxes {
      if {[boxes_overlap $box $other_box]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
proc check_supplies {{floorplanning 0}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "supply pins off VDD and VSS: [llength $faults], such as\
      [join [lrange $faults 0 9] {, }]"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "supplies: every supply pin on VDD or VSS, both grids connected"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
proc report_stage_timing {label} {
  global out_dir
  set report $out_dir/timing.rpt
  tee -file $report -quiet {report_checks -path_delay max -corner slow \
    -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
  tee -file $report -append -quiet {report_checks -path_delay min -corner fast \
    -group_path_count 3 -digits 3}
  puts "timing $label:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  puts "paths in $report"
}

# Skew, latency, and the RAM read paths with both clock arrivals spelled out
proc report_clock_tree {label report} {
  tee -file $report -quiet {report_clock_skew -setup -digits 3}
  tee -file $report -append -quiet {report_clock_skew -hold -digits 3}
  tee -file $report -append -quiet {report_clock_latency -digits 3}
  foreach ram [ram_instances] {
    tee -file $report -append -quiet [list report_checks -path_delay max -corner slow \
      -from [get_cells [$ram getName]] -format full_clock_expanded -digits 3]
  }
  puts "clock $label:"
  report_clock_skew -setup -digits 3
  puts "tree in $report"
}

# ------------------------------------------------------------------------------
# RAM read capture
# ------------------------------------------------------------------------------

# Read data leaves the RAM late in the cycle, so each used A_DOUT pin should
# drive exactly one flop, placed next to the pin.
proc report_ram_capture {label} {
  global out_dir
  set summary {}
  set details {}
  foreach ram [ram_instances] {
    set flops 0
    set others 0
    set total 0.0
    set worst 0.0
    foreach iterm [$ram getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match A_DOUT* $pin] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [rect_microns [$iterm getBBox]] px1 py1 px2 py2
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        lassign [rect_microns [[$load getInst] getBBox]] lx1 ly1 lx2 ly2
        set distance [expr {abs($lx1 + $lx2 - $px1 - $px2) / 2.0 \
          + abs($ly1 + $ly2 - $py1 - $py2) / 2.0}]
        if {[[$load getMTerm] getName] eq "D"} {
          incr flops
          set total [expr {$total + $distance}]
          set worst [expr {max($worst, $distance)}]
        } else {
          incr others
        }
        lappend details [format "%-44s %-12s %-44s %8.1f" [$ram getName] $pin \
          "[[$load getInst] getName]/[[$load getMTerm] getName]" $distance]
      }
    }
    set mean [expr {$flops > 0 ? $total / $flops : 0.0}]
    lappend summary [format "%-44s %6d %6d %9.1f %9.1f" [$ram getName] $flops $others $mean $worst]
  }
  set header [format "%-44s %6s %6s %9s %9s" ram flops other mean_um max_um]
  set report [open $out_dir/ram_capture.rpt w]
  puts $report [join [concat [list $header] $summary [list "" \
    [format "%-44s %-12s %-44s %8s" ram pin load um]] $details] \n]
  close $report
  puts "RAM capture $label:\n  [join [concat [list $header] $summary] "\n  "]"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Pins and output ports that a net reaches through buffers and inverters, each
# with the number of inversions on the way modulo 2
proc fanout_through_buffers {net} {
  set found   {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set step   -1
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set step 0
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        set step 1
      }
      if {$step < 0} {
        lappend found [list pin $iterm $parity]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$parity ^ $step}]
        }
      }
    }
  }
  return $found
}

# Chains as the file lists them, each as {scan_in scan_out {flop ...}}.
# Instance names keep the netlist's backslashes, so lines are split on blanks
# rather than read as Tcl lists.
proc read_scan_chains {path} {
  set chains {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
      chain {
        dict set chains [lindex $words 1] [list [lindex $words 2] [lindex $words 3] {}]
      }
      flop {
        set chain [lindex $words 1]
        set entry [dict get $chains $chain]
        lset entry 2 [concat [lindex $entry 2] [list [lindex $words 3]]]
        dict set chains $chain $entry
      }
    }
  }
  close $channel
  return $chains
}

# Every chain is traced from its scan input to its scan output in the netlist
# and compared with the chain file. The faults found are returned.
proc scan_chain_faults {path scan_masters enable_port chain_count} {
  set block  [ord::get_db_block]
  set faults {}
  if {![file readable $path]} {
    return [list "chain file $path cannot be read"]
  }
  set chains [read_scan_chains $path]
  if {[dict size $chains] != $chain_count} {
    lappend faults "[dict size $chains] chains instead of $chain_count"
  }

  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      dict set scan_flops [$inst getName] 0
    }
  }

  set lengths {}
  dict for {chain entry} $chains {
    lassign $entry in_port out_port listed
    lappend lengths [llength $listed]
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL"} {
      lappend faults "chain $chain: no port $in_port"
      continue
    }
    set net   [$bterm getNet]
    set count 0
    while {1} {
      set next {}
      foreach item [fanout_through_buffers $net] {
        lassign $item kind object parity
        if {$kind eq "port" && $object eq $out_port} {
          lappend next $item
        } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} {
          lappend next $item
        }
      }
      if {[llength $next] != 1} {
        lappend faults "chain $chain: [llength $next] scan loads after $count flops"
        break
      }
      lassign [lindex $next 0] kind object parity
      if {$kind eq "port"} {
        break
      }
      set flop [[$object getInst] getName]
      if {$flop ne [lindex $listed $count]} {
        lappend faults "chain $chain: position $count holds $flop, the file lists\
          [lindex $listed $count]"
        break
      }
      dict incr scan_flops $flop
      incr count
      set net [[[$object getInst] findITerm Q] getNet]
    }
    if {$count != [llength $listed]} {
      lappend faults "chain $chain: traced $count flops, the file lists [llength $listed]"
    }
  }
  if {[llength $lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
      lappend faults "chain lengths [join $lengths {, }] differ by $spread"
    }
  }
  dict for {flop seen} $scan_flops {
    if {$seen != 1} {
      lappend faults "scan flop $flop is in $seen chains"
    }
  }

  # Scan enable at every SE pin, never inverted
  set enabled 0
  foreach item [fanout_through_buffers [[$block findBTerm $enable_port] getNet]] {
    lassign $item kind object parity
    if {$kind ne "pin" || [[$object getMTerm] getName] ne "SCE"} {
      continue
    }
    if {$parity} {
      lappend faults "[[$object getInst] getName]/SCE sees $enable_port inverted"
    }
    if {[dict exists $scan_flops [[$object getInst] getName]]} {
      incr enabled
    }
  }
  if {$enabled != [dict size $scan_flops]} {
    lappend faults "$enable_port reaches $enabled of [dict size $scan_flops] scan flops"
  }
  return $faults
}

proc check_scan_chains {path} {
  global scan_twins scan_enable_port scan_chain_count
  set faults [scan_chain_faults $path [dict values $scan_twins] $scan_enable_port \
    $scan_chain_count]
  if {[llength $faults] > 0} {
    error "scan chains broken:\n[join [lrange $faults 0 19] \n]"
  }
  puts "scan: $scan_chain_count chains traced from $path, $scan_enable_port at every SE"
}

# Worst slew on the scan enable tree, from the port through its buffers and
# inverters. With both corners loaded the worst is the slow corner's.
proc check_scan_enable_slew {limit} {
  global scan_enable_port
  set worst     0.0
  set worst_pin ""
  set buffers   0
  set pending   [get_nets $scan_enable_port]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set instance [get_cells -of_objects $pin]
      set cell     [get_lib_cells -of_objects $instance]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        incr buffers
        lappend pending [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
      }
    }
  }
  puts [format "scan enable tree: %d buffers, worst slew %.3f ns at %s (limit %.3f ns)" \
    $buffers $worst $worst_pin $limit]
  if {$worst > $limit} {
    error "$scan_enable_port tree slew $worst ns over $limit ns at $worst_pin"
  }
}

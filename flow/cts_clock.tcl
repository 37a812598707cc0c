# ==============================================================================
# cts_clock.tcl    Clock tree queries, taps and reports
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
set clock_port        core_clk
set clock_gate_master sg13g2_slgcp_1

proc clock_root_net {} {
  global clock_port
  return [[[ord::get_db_block] findBTerm $clock_port] getNet]
}

proc is_clock_gate {inst} {
  global clock_gate_master
  return [expr {[[$inst getMaster] getName] eq $clock_gate_master}]
}

# Clock gates on the root net whose gated clock feeds further clock gates
proc region_gates {} {
  set gates {}
  foreach iterm [[clock_root_net] getITerms] {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    foreach load [$gated getITerms] {
      if {[$load getInst] ne $inst && [is_clock_gate [$load getInst]]} {
        lappend gates $inst
        break
      }
    }
  }
  return [lsort -command compare_names $gates]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Loads of a net behind buffers and inverters, as instance terminals
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Clock arrival at a pin in one scene, midway between early and late, in ns
proc clock_arrival {pin scene} {
  global clock_port
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp "\\($clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_ram_cell {cell} {
  global ram_master
  return [expr {[get_property $cell ref_name] eq $ram_master}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the edge-triggered registers, macros and clock gates left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_ram_cell $cell]} {
      continue
    }
    if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Registers that take data from an input port or give it to an output port.
# The clock and scan enable are left out, because every scan flop sees the
# enable and sign-off holds it constant in both modes.
proc port_register_pins {} {
  global clock_port scan_enable_port
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni [list $clock_port $scan_enable_port]} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1} {
      dict set cells [get_full_name $cell] $cell
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1} {
      dict set cells [get_full_name $cell] $cell
    }
  }
  set pins {}
  dict for {name cell} $cells {
    if {[is_ram_cell $cell]} {
      continue
    }
    if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      lappend pins $pin
    }
  }
  return $pins
}

# ------------------------------------------------------------------------------
# RAM clocks
# ------------------------------------------------------------------------------

# Capture flops of one RAM: the flops that its read data pins drive
proc ram_capture_clock_pins {ram} {
  set pins {}
  foreach iterm [$ram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [loads_through_buffers [$iterm getNet]] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend pins [get_pins "[[$load getInst] getName]/CLK"]
      }
    }
  }
  return $pins
}

# Slow-corner lead of each RAM clock over its capture flops, in ns
proc ram_clock_leads {} {
  set leads {}
  foreach ram [ram_instances] {
    set flops [ram_capture_clock_pins $ram]
    if {[llength $flops] == 0} {
      error "[$ram getName] drives no capture flop"
    }
    set flop_times [lmap pin $flops {clock_arrival $pin slow}]
    set ram_time [clock_arrival [get_pins "[$ram getName]/A_CLK"] slow]
    dict set leads [$ram getName] [expr {[mean $flop_times] - $ram_time}]
  }
  return $leads
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Latency, spread and port register offsets at each corner, and the RAM
# clock lead, as one table in the log and in the report
proc report_clock_figures {label report} {
  set registers [register_clock_pins]
  set ports [port_register_pins]
  set lines [list [format "%-6s %9s %9s %9s %9s %9s %9s" corner min_ns mean_ns max_ns \
    spread_ns port_lo_ns port_hi_ns]]
  set figures {}
  foreach scene {slow fast} {
    set times [lmap pin $registers {clock_arrival $pin $scene}]
    set average [mean $times]
    set offsets [lmap pin $ports {expr {[clock_arrival $pin $scene] - $average}}]
    set low  [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    lappend lines [format "%-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $scene \
      [tcl::mathfunc::min {*}$times] $average [tcl::mathfunc::max {*}$times] \
      $spread $low $high]
    dict set figures $scene port_offset [expr {max(abs($low), abs($high))}]
    dict set figures $scene spread $spread
  }
  lappend lines "" [format "%-44s %10s" ram lead_ns]
  dict for {ram lead} [ram_clock_leads] {
    lappend lines [format "%-44s %10.3f" $ram $lead]
    dict set figures ram $ram $lead
  }
  lappend lines "" "[llength $registers] registers, [llength $ports] on port paths"
  set channel [open $report a]
  puts $channel "$label\n[join $lines \n]\n"
  close $channel
  puts "clock $label:\n  [join $lines "\n  "]"
  return $figures
}

# ------------------------------------------------------------------------------
# Region gates
# ------------------------------------------------------------------------------

# Region gates go side by side in the first row above the clock pin. The
# detailed placer then legalizes them, and they are fixed there, so that
# every region branch starts at the root.
proc place_region_gates {} {
  global clock_port
  set block [ord::get_db_block]
  set gates [region_gates]
  if {[llength $gates] == 0} {
    error "no region clock gate on the root net"
  }
  set pin  [[$block findBTerm $clock_port] getBBox]
  set core [$block getCoreArea]
  set width 0
  foreach gate $gates {
    incr width [[$gate getMaster] getWidth]
  }
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  foreach gate $gates {
    $gate setPlacementStatus PLACED
    $gate setLocation $x [$core yMin]
    incr x [[$gate getMaster] getWidth]
  }
  detailed_placement
  foreach gate $gates {
    $gate setPlacementStatus FIRM
    lassign [$gate getLocation] gate_x gate_y
    puts [format "region gate %-28s at %8.2f %8.2f" [$gate getName] [microns $gate_x] [microns $gate_y]]
  }
  return $gates
}

# ------------------------------------------------------------------------------
# RAM clock taps
# ------------------------------------------------------------------------------

# Tree nets above a pin, nearest first, as {net driver_output_pin}. The walk
# passes buffers only, so it never leaves the branch of a clock gate.
proc tree_nets_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {1} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend found [list $net [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

# Each RAM's gate is moved up its branch of the tree until the RAM clock leads
# its capture flops by about the target, or held back by a buffer where it
# leads by too much. The tree builder balances the RAMs with the flops and
# ignores latencies set on pins, so the lead is made by hand after the tree.
# Taps share the upper nets of the branch, so the RAMs are measured again and
# stepped once more until all of them lie within the tolerance.
proc tap_ram_clocks {target tolerance buffer_cell} {
  set before [ram_clock_leads]
  set steps {}
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    dict for {name lead} [ram_clock_leads] {
      if {abs($lead - $target) <= $tolerance} {
        continue
      }
      set gate [ram_clock_gate [[ord::get_db_block] findInst $name]]
      set gate_clock [$gate findITerm CLK]
      set gate_pin   [get_pins "[$gate getName]/CLK"]
      if {$lead < $target} {
        set here [clock_arrival $gate_pin slow]
        set chosen {}
        foreach entry [lrange [tree_nets_above $gate_clock] 1 end] {
          lassign $entry net driver
          set chosen $net
          if {$lead + $here - [clock_arrival $driver slow] >= $target} {
            break
          }
        }
        if {$chosen eq ""} {
          continue
        }
        disconnect_pin [[$gate_clock getNet] getName] $gate_pin
        connect_pin [$chosen getName] $gate_pin
        dict lappend steps $name "up"
      } else {
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $gate_pin] \
          -buffer_name ram_clock_delay -net_name ram_clock_delay
        detailed_placement
        dict lappend steps $name "buffer"
      }
      estimate_parasitics -placement
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
  dict for {name lead} [ram_clock_leads] {
    set taken [expr {[dict exists $steps $name] ? [join [dict get $steps $name] ", "] : "none"}]
    puts [format "RAM clock %-44s lead %6.3f ns, was %6.3f ns, steps: %s" \
      $name $lead [dict get $before $name] $taken]
    if {abs($lead - $target) > $tolerance} {
      puts [format "RAM clock %s stays %.3f ns off the %.2f ns lead" $name \
        [expr {$lead - $target}] $target]
    }
  }
}

proc ram_clock_gate {ram} {
  set net [[$ram findITerm A_CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [is_clock_gate [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  error "[$ram getName]/A_CLK is not driven by a clock gate"
}

# Port registers against the mean arrival, at every corner
proc check_port_register_spread {figures limit} {
  dict for {scene values} $figures {
    if {$scene eq "ram"} {
      continue
    }
    set offset [dict get $values port_offset]
    if {$offset > $limit} {
      error [format "port registers lie %.3f ns from the mean arrival at the %s corner, over %.3f ns" \
        $offset $scene $limit]
    }
  }
  puts "port registers: within $limit ns of the mean arrival at every corner"
}

# Spread of the register arrivals that the tree itself leaves, at every corner
proc check_tree_spread {figures limit} {
  dict for {scene values} $figures {
    if {$scene eq "ram"} {
      continue
    }
    set spread [dict get $values spread]
    if {$spread > $limit} {
      error [format "the tree spreads the registers over %.3f ns at the %s corner, over %.3f ns" \
        $spread $scene $limit]
    }
  }
  puts "tree: registers within $limit ns of each other at every corner"
}

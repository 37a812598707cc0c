# ==============================================================================
# ram_taps.tcl    RAM clock trunk of the 148.5 MHz grade
# ==============================================================================
# A lead of over 1 ns takes each RAM's clock gate up its branch to the net of
# the line buffer's region gate, whose output then also carries the long
# wires to the four RAM gates. The region gate is the kit's weakest clock
# gate: its output slew rose to 1.2 ns, and the other registers of the line
# buffer came 2.1 ns later than the rest. One strong buffer beside the
# driver of each such net takes the RAM gates' clock pins off it.
proc buffer_ram_taps {buffer_cell} {
  set block [ord::get_db_block]
  set by_net {}
  foreach ram [ram_instances] {
    set gate [ram_clock_gate $ram]
    dict lappend by_net [[[$gate findITerm CLK] getNet] getName] $gate
  }
  set index 0
  dict for {net_name gates} $by_net {
    set net [$block findNet $net_name]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^sg13g2_buf_16} [[$driver getMaster] getName]]} {
      continue
    }
    set name ram_clock_trunk_$index
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [lmap gate $gates {get_pins "[$gate getName]/CLK"}] \
      -buffer_name $name -net_name $name
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        lassign [$driver getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "RAM clock trunk %s (%s) beside %s, driving %d RAM gates" [$inst getName] \
          $buffer_cell [$driver getName] [llength $gates]]
      }
    }
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
}

# The RAM gates then sit as high as their region allows, and the leads stay
# near 0.8 ns. The rest comes from the other side: the capture flops' own
# clock gate takes buffers at its clock pin until every RAM leads by the
# target less the tolerance. Those flops launch into the window registers,
# paths that kept over 2.5 ns of setup slack at 6.73 ns in the first trial
# (Ossipee-DMS Specification, section 19.3).
proc capture_clock_gates {} {
  set gates {}
  foreach ram [ram_instances] {
    foreach pin [ram_capture_clock_pins $ram] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      set net [[$inst findITerm CLK] getNet]
      while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$driver ne "" && [is_clock_gate $driver] && $driver ni $gates} {
        lappend gates $driver
      }
    }
  }
  return $gates
}

proc delay_capture_clocks {target tolerance buffer_cell} {
  set gates [capture_clock_gates]
  if {[llength $gates] == 0} {
    error "no clock gate found ahead of the RAM capture flops"
  }
  for {set round 0} {$round < 8} {incr round} {
    set leads [dict values [ram_clock_leads]]
    if {[tcl::mathfunc::min {*}$leads] >= $target - $tolerance} {
      break
    }
    foreach gate $gates {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list [get_pins "[$gate getName]/CLK"]] \
        -buffer_name capture_clock_delay -net_name capture_clock_delay
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "capture clocks: %d buffers (%s) ahead of %s; RAM leads %s ns" $round $buffer_cell \
    [join [lmap gate $gates {$gate getName}] ", "] \
    [join [lmap lead [dict values [ram_clock_leads]] {format %.3f $lead}] ", "]]
}

# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by placed location
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Order along a Hilbert curve
# ------------------------------------------------------------------------------

# Index of a point on a Hilbert curve over a square grid of side cells
proc hilbert_index {side x y} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set upper [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# The curve runs from the south-west corner to the south-east one, so the
# last chain ends next to the scan pins.
set scan_masters [dict values $scan_twins]
set die       [$block getDieArea]
set die_x1    [$die xMin]
set die_y1    [$die yMin]
set die_span  [expr {max([$die dx], [$die dy])}]
set grid_side 1024
set keyed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set box [$inst getBBox]
  set grid_x [expr {min($grid_side - 1, \
    int(([$box xCenter] - $die_x1) * double($grid_side) / $die_span))}]
  set grid_y [expr {min($grid_side - 1, \
    int(([$box yCenter] - $die_y1) * double($grid_side) / $die_span))}]
  lappend keyed [list [hilbert_index $grid_side $grid_x $grid_y] [$inst getName] $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {
  lappend ordered [lindex $entry 2]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Consecutive runs of the curve, the first ones one flop longer where the
# count does not divide evenly
set flop_count [llength $ordered]
set base       [expr {$flop_count / $scan_chain_count}]
set longer     [expr {$flop_count % $scan_chain_count}]
set chains     {}
set first      0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  lappend chains [lrange $ordered $first [expr {$first + $length - 1}]]
  incr first $length
}

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# The RTL ties each scan output low. The port net is taken from its driver,
# and the driver, with whatever fed only it, is removed once nothing reads it.
proc net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc free_port_net {net} {
  set unread {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend unread [$iterm getInst]
    }
  }
  while {[llength $unread] > 0} {
    set inst   [lindex $unread 0]
    set unread [lrange $unread 1 end]
    set inputs {}
    set read   0
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal] && [net_is_read $pin_net]} {
        set read 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      }
    }
    if {$read} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[net_is_read $input]} {
        continue
      }
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend unread [$iterm getInst]
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
set buffer_master [$db findMaster $scan_buffer_master]
set channel [open $scan_chain_file w]
puts $channel "# Scan chains of $design_name, shifted while $scan_enable_port is high."
puts $channel "# Lines: chain INDEX IN OUT LENGTH, then flop INDEX POSITION INSTANCE from IN onwards."
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops    [lindex $chains $chain]
  set in_port  "$scan_in_port\[$chain\]"
  set out_port "$scan_out_port\[$chain\]"
  set in_net   [[$block findBTerm $in_port] getNet]
  set out_net  [[$block findBTerm $out_port] getNet]
  puts $channel [format "chain %d %s %s %d" $chain $in_port $out_port [llength $flops]]

  set previous $in_net
  set position 0
  foreach flop $flops {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm Q] getNet]
    puts $channel [format "flop %d %d %s" $chain $position [$flop getName]]
    incr position
  }

  # The output buffer sits by the last flop, so that the long way to the port
  # loads the buffer rather than a functional net.
  free_port_net $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set last_box [[lindex $flops end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
}
close $channel
puts "scan stitch: $flop_count flops in $scan_chain_count chains of $base to\
  [expr {$base + ($longer > 0 ? 1 : 0)}]"

# ==============================================================================
# clock_tree_report.tcl    Clock tree buffers by size and level, and wire
# ==============================================================================

set in_db  $::env(IN_DB)
set report $::env(REPORT)
set label  [expr {[info exists ::env(STAGE_LABEL)] ? $::env(STAGE_LABEL) : [file tail [file dirname $in_db]]}]

read_db $in_db
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Routed length of a net, or its half perimeter before routing
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list routed [microns [$wire getLength]]]
  }
  set box {}
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set pin_box [$pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {$box eq ""} {
        set box [list $x $y $x $y]
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
      }
    }
  }
  if {$box eq ""} {
    return [list estimated 0.0]
  }
  lassign $box x1 y1 x2 y2
  return [list estimated [microns [expr {($x2 - $x1) + ($y2 - $y1)}]]]
}

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Walk from the clock port
# ------------------------------------------------------------------------------
# Level 1 is driven by the port. Buffers, inverters and clock gates pass the
# clock on; every other cell is a sink.
set root [[$block findBTerm core_clk] getNet]
set pending [list [list $root 1]]
set seen [dict create]
set cells [dict create]
set sinks 0
set nets 0
set wire 0.0
set kind ""
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net level
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  incr nets
  lassign [net_length $net] kind length
  set wire [expr {$wire + $length}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
      dict incr cells "$master $level"
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$level + 1}]]
        }
      }
    } else {
      incr sinks
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set masters {}
set levels {}
dict for {key count} $cells {
  lassign $key master level
  if {$master ni $masters} {
    lappend masters $master
  }
  if {$level ni $levels} {
    lappend levels $level
  }
}
set masters [lsort $masters]
set levels [lsort -integer $levels]

set out [open $report w]
puts $out "Clock tree of $in_db ($label): cells by master and level from core_clk"
puts $out ""
set header [format "%-18s" "Master"]
foreach level $levels {
  append header [format " %5s" "L$level"]
}
append header [format " %6s" "Total"]
puts $out $header
set total 0
foreach master $masters {
  set line [format "%-18s" $master]
  set sum 0
  foreach level $levels {
    set count [expr {[dict exists $cells "$master $level"] ? [dict get $cells "$master $level"] : 0}]
    append line [format " %5d" $count]
    incr sum $count
  }
  append line [format " %6d" $sum]
  puts $out $line
  incr total $sum
}
puts $out ""
set buffers 0
dict for {key count} $cells {
  if {![string match sg13g2_slgcp_* [lindex $key 0]]} {
    incr buffers $count
  }
}
puts $out [format "buffers and inverters %d, clock gates %d, sinks %d, clock nets %d" \
  $buffers [expr {$total - $buffers}] $sinks $nets]
puts $out [format "clock wire %.0f um (%s)" $wire $kind]
puts $out "FIGURE tree_buffers $buffers"
puts $out "FIGURE tree_sinks $sinks"
puts $out [format "FIGURE tree_wire_um %.0f" $wire]
close $out

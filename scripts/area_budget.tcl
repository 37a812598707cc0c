# ==============================================================================
# area_budget.tcl    Area of a layout by cell group
# ==============================================================================

source flow/settings.tcl
source flow/spares.tcl

set in_db  $::env(IN_DB)
set report $::env(REPORT)
set label  [expr {[info exists ::env(STAGE_LABEL)] ? $::env(STAGE_LABEL) : [file tail [file dirname $in_db]]}]
file delete -force $report

set block [ord::get_db_block]
set db    [ord::get_db]
set units {u_luma_filter u_chroma u_config u_window u_line_buffer u_direction u_input u_output}

proc cell_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# First hierarchy level of a name, or top for the glue and the top-level gates
proc unit_of {name} {
  global units
  if {[regexp {^\\?([^.\\]+)\.} $name -> head] && $head in $units} {
    return $head
  }
  return top
}

# ==============================================================================
# Groups
# ==============================================================================
# Every instance must match exactly one line, by source, master and name. The
# layout marks what its repair and tree commands add as TIMING, and its decap
# and fill as DIST. The kit has no well-tie or end-cap cell, so no line takes
# tap cells.
set groups {
  ram          NONE    RM_*               {.}
  flop         NONE    sg13g2_*dfr*       {^(?!spare_)}
  clock_gate   NONE    sg13g2_*lgcp_*     {^(?!spare_)}
  logic        NONE    sg13g2_*           {^_[0-9]+_$}
  tree         TIMING  sg13g2_*           {^clk(buf|load)}
  repair       TIMING  sg13g2_*           {^(?!clk)[a-z_]+[0-9]+$}
  tie_copy     TIMING  sg13g2_tie*        {.}
  scan_buffer  NONE    sg13g2_*           {^scan_out_buffer_[0-9]+$}
  spare        NONE    sg13g2_*           {^spare_}
  antenna      *       sg13g2_antenna*    {.}
  decap        DIST    sg13g2_decap_*     {.}
  fill         DIST    sg13g2_fill_*      {.}
}
set titles {
  ram          "RAMs"
  flop         "Flops"
  clock_gate   "Clock gates"
  logic        "Logic"
  tree         "Clock tree buffers"
  repair       "Repair buffers"
  tie_copy     "Tie cells added by repair"
  scan_buffer  "Scan output buffers"
  spare        "Spare cells"
  antenna      "Antenna diodes"
  decap        "Decap cells"
  fill         "Fill cells"
}

set ungrouped {}
set doubled   {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set source [$inst getSourceType]
  set found  {}
  foreach {group source_pattern master_pattern name_pattern} $groups {
    if {[string match $source_pattern $source] && [string match $master_pattern $master] \
        && [regexp $name_pattern $name]} {
      lappend found $group
    }
  }
  if {[llength $found] == 0} {
    lappend ungrouped "$name ($master, $source)"
  } elseif {[llength $found] > 1} {
    lappend doubled "$name ($master, $source) in [join $found {, }]"
  } else {
    set group_of($inst) [lindex $found 0]
  }
}
set faults {}
if {[llength $ungrouped] > 0} {
  lappend faults "instances in no group: [llength $ungrouped], such as\
    [join [lrange $ungrouped 0 9] {; }]"
}
if {[llength $doubled] > 0} {
  lappend faults "instances in more than one group: [llength $doubled], such as\
    [join [lrange $doubled 0 9] {; }]"
}
if {[llength $faults] > 0} {
  error "area budget of $in_db: [join $faults "\n"]"
}

# ==============================================================================
# Logic by unit
# ==============================================================================
# A synthesized cell of the flat netlist has no unit in its name, so it takes
# the unit of the nearest register, clock gate, RAM or output port that it
# feeds. The search runs backward from all of them at once, through the
# buffers that the layout added, and the first to reach a net keeps it.
set queue {}
foreach inst [$block getInsts] {
  if {$group_of($inst) ni {flop clock_gate ram}} {
    continue
  }
  set unit [unit_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] $unit]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend queue [list [$bterm getNet] top]
  }
}

for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net unit
  if {[info exists net_seen($net)]} {
    continue
  }
  set net_seen($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set group  $group_of($driver)
    if {$group eq "logic" && ![info exists unit_of_cell($driver)]} {
      set unit_of_cell($driver) $unit
    } elseif {$group ni {repair scan_buffer}} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [list [$input getNet] $unit]
      }
    }
  }
}

# ==============================================================================
# Sums
# ==============================================================================
# Each group is split into lines: flops, decap and fill by master, logic by
# unit, spares by island, tree and repair cells by their name up to its first
# digit.
set islands [dict keys $spare_islands]
foreach {group source_pattern master_pattern name_pattern} $groups {
  set group_count($group) 0
  set group_area($group)  0.0
  set group_lines($group) {}
}
set unreached   0
set total_count 0
set total_area  0.0
foreach inst [$block getInsts] {
  set group  $group_of($inst)
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  switch $group {
    flop - decap - fill {
      set line $master
    }
    logic {
      if {[info exists unit_of_cell($inst)]} {
        set line $unit_of_cell($inst)
      } else {
        set line top
        incr unreached
      }
    }
    tree - repair {
      regsub {[0-9].*$} $name {} line
      append line *
    }
    spare {
      set line other
      foreach island $islands {
        if {[string match spare_${island}_* $name]} {
          set line $island
        }
      }
    }
    default {
      set line ""
    }
  }
  set area [cell_area [$inst getMaster]]
  if {$line ne ""} {
    if {$line ni $group_lines($group)} {
      lappend group_lines($group) $line
      set line_count($group,$line) 0
      set line_area($group,$line)  0.0
    }
    incr line_count($group,$line)
    set line_area($group,$line) [expr {$line_area($group,$line) + $area}]
  }
  incr group_count($group)
  set group_area($group) [expr {$group_area($group) + $area}]
  incr total_count
  set total_area [expr {$total_area + $area}]
}

# ==============================================================================
# Rows and the area without rows
# ==============================================================================
# The core less the keep-out is split exactly into RAMs, rows and the area
# that neither covers, on the grid of every edge. Area left without rows
# within twice the halo of a RAM is the RAM's halo, and within a row of the
# keep-out is the rows' cut at the keep-out.
proc within {x1 y1 x2 y2 box reach} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$x2 >= $bx1 - $reach && $x1 <= $bx2 + $reach && $y2 >= $by1 - $reach && $y1 <= $by2 + $reach}]
}

set core [$block getCoreArea]
lassign [keepout_box] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout [list [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]]
set ram_boxes {}
foreach ram [ram_instances] {
  set box [$ram getBBox]
  lappend ram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_area 0.0
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

set solid [concat [list $keepout] $ram_boxes $row_boxes]
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach box $solid {
  lassign $box x1 y1 x2 y2
  lappend xs $x1 $x2
  lappend ys $y1 $y2
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]

set halo_reach   [dbu [expr {2 * $ram_halo}]]
set cut_reach    [dbu $row_height]
set halo_area    0.0
set cut_area     0.0
set other_area   0.0
for {set j 0} {$j < [llength $ys] - 1} {incr j} {
  set y1 [lindex $ys $j]
  set y2 [lindex $ys [expr {$j + 1}]]
  if {$y1 < [$core yMin] || $y2 > [$core yMax]} {
    continue
  }
  set band {}
  foreach box $solid {
    lassign $box bx1 by1 bx2 by2
    if {$by1 <= $y1 && $y2 <= $by2} {
      lappend band [list $bx1 $bx2]
    }
  }
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs [expr {$i + 1}]]
    if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
      continue
    }
    set covered 0
    foreach span $band {
      if {[lindex $span 0] <= $x1 && $x2 <= [lindex $span 1]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set area [expr {[microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
    set near_ram 0
    foreach box $ram_boxes {
      if {[within $x1 $y1 $x2 $y2 $box $halo_reach]} {
        set near_ram 1
      }
    }
    if {$near_ram} {
      set halo_area [expr {$halo_area + $area}]
    } elseif {[within $x1 $y1 $x2 $y2 $keepout $cut_reach]} {
      set cut_area [expr {$cut_area + $area}]
    } else {
      set other_area [expr {$other_area + $area}]
    }
  }
}

# Rows, RAMs and the area without rows must make up the usable core, or rows
# overlap a RAM or the keep-out
set usable [usable_core_area]
set ram_area $group_area(ram)
set closure [expr {$usable - $row_area - $ram_area - $halo_area - $cut_area - $other_area}]
if {abs($closure) > 0.01} {
  error [format "area budget of %s: rows, RAMs and the area without rows miss the usable core by %.2f um2" \
    $in_db $closure]
}

# ==============================================================================
# Cells that the layout resized or removed
# ==============================================================================
# Against the synthesized netlist where given. A flop swapped for its own scan
# twin counts as unchanged.
set resized      0
set resize_area  0.0
set removed      0
set removed_area 0.0
if {[info exists ::env(SYNTH_NETLIST)]} {
  set channel [open $::env(SYNTH_NETLIST) r]
  set text [read $channel]
  close $channel
  set synthesized [dict create]
  foreach {match cell name} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\($} $text] {
    dict set synthesized [string map {\\ {}} $name] $cell
  }
  if {[dict size $synthesized] == 0} {
    error "area budget: no cell in $::env(SYNTH_NETLIST)"
  }
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $synthesized $name]} {
      continue
    }
    dict set present $name 1
    set before [dict get $synthesized $name]
    set after  [[$inst getMaster] getName]
    if {$after eq $before || ([dict exists $scan_twins $before] && [dict get $scan_twins $before] eq $after)} {
      continue
    }
    set base $before
    if {[dict exists $scan_twins $before]} {
      set base [dict get $scan_twins $before]
    }
    incr resized
    set resize_area [expr {$resize_area + [cell_area [$inst getMaster]] - [cell_area [$db findMaster $base]]}]
  }
  dict for {name cell} $synthesized {
    if {![dict exists $present $name]} {
      incr removed
      set removed_area [expr {$removed_area + [cell_area [$db findMaster $cell]]}]
    }
  }
}

# ==============================================================================
# Report
# ==============================================================================
set fill_area   $group_area(fill)
set decap_area  $group_area(decap)
set cell_total  [expr {$total_area - $ram_area - $fill_area}]
set logic_total [expr {$cell_total - $decap_area}]
set empty_rows  [expr {$row_area - $cell_total - $fill_area}]
if {abs($empty_rows) < 0.05} {
  set empty_rows 0.0
}

proc row_text {title count area} {
  global usable
  return [format "%-40s %7s %13.1f %7.2f" $title $count $area [expr {100.0 * $area / $usable}]]
}

set out [open $report w]
puts $out "Area budget of $in_db ($label), by scripts/area_budget.tcl"
puts $out [format "Share of the core less the keep-out, %.1f um2" $usable]
puts $out ""
puts $out [format "%-40s %7s %13s %7s" Group Cells "Area um2" "Share %"]
foreach {group source_pattern master_pattern name_pattern} $groups {
  puts $out [row_text [dict get $titles $group] $group_count($group) $group_area($group)]
  if {$group eq "ram"} {
    puts $out [row_text "RAM halos (rows cut around RAMs)" - $halo_area]
  }

  # Units in their order, the glue last
  set keys [lsort -dictionary $group_lines($group)]
  if {$group eq "logic"} {
    set keys {}
    foreach unit [concat $units top] {
      if {$unit in $group_lines($group)} {
        lappend keys $unit
      }
    }
  }
  foreach line $keys {
    set title [expr {$line eq "top" ? "top level glue" : $line}]
    puts $out [row_text "  $title" $line_count($group,$line) $line_area($group,$line)]
  }
}
puts $out [row_text "Tap cells (none in the kit)" 0 0.0]
puts $out [row_text "Rows cut at the keep-out" - $cut_area]
if {$other_area > 0.0} {
  puts $out [row_text "Core without rows elsewhere" - $other_area]
}
puts $out [row_text "Rows left empty" - $empty_rows]
puts $out [row_text "Total" $total_count [expr {$total_area + $halo_area + $cut_area + $other_area + $empty_rows}]]
puts $out ""

puts $out [format "%-40s %13.1f um2" "core less the keep-out" $usable]
puts $out [format "%-40s %13.1f um2" "rows" $row_area]
puts $out [format "%-40s %13.1f um2" "cells in rows without fill" $cell_total]
puts $out [format "%-40s %13.2f %%" "row fill with decap" [expr {100.0 * $cell_total / $row_area}]]
puts $out [format "%-40s %13.2f %%" "row fill without decap" [expr {100.0 * $logic_total / $row_area}]]
puts $out [format "%-40s %13.2f %%" "row fill with decap and fill" \
  [expr {100.0 * ($cell_total + $fill_area) / $row_area}]]
if {$unreached > 0} {
  puts $out "$unreached logic cells reach no register, gate, RAM or output, and count as top level glue"
}
if {[info exists ::env(SYNTH_NETLIST)]} {
  puts $out [format "%-40s %7d %13.1f um2" "resized by the layout (in their groups)" $resized $resize_area]
  puts $out [format "%-40s %7d %13.1f um2" "synthesized cells removed by the layout" $removed $removed_area]
}
puts $out ""

puts $out [format "FIGURE instances %d" $total_count]
puts $out [format "FIGURE usable_core_um2 %.1f" $usable]
puts $out [format "FIGURE row_um2 %.1f" $row_area]
foreach {group source_pattern master_pattern name_pattern} $groups {
  puts $out [format "FIGURE %s_um2 %.1f" $group $group_area($group)]
}
puts $out [format "FIGURE ram_halo_um2 %.1f" $halo_area]
puts $out [format "FIGURE keepout_cut_um2 %.1f" $cut_area]
puts $out [format "FIGURE other_rowless_um2 %.1f" $other_area]
puts $out [format "FIGURE empty_row_um2 %.1f" $empty_rows]
puts $out [format "FIGURE row_fill_pct %.2f" [expr {100.0 * $cell_total / $row_area}]]
puts $out [format "FIGURE row_fill_without_decap_pct %.2f" [expr {100.0 * $logic_total / $row_area}]]
puts $out "FIGURE ungrouped 0"
puts $out "FIGURE counted_twice 0"
close $out

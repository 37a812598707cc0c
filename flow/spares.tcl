# ==============================================================================
# spares.tcl    Spare cell islands for metal-only changes
# ==============================================================================

# ------------------------------------------------------------------------------
# Islands and their cells
# ------------------------------------------------------------------------------

# Island name and the units whose registers set its centre
set spare_islands {
  input_config {u_input u_config}
  window       {u_window}
  luma_filter  {u_luma_filter}
  chroma       {u_chroma}
  output       {u_output}
}

# Cells of every island, then the additions of two of them
set spare_common {
  sdfrbpq_1 4
  nand2_1   4
  nor2_1    4
  nand4_1   2
  and4_1    1
  a21oi_1   2
  o21ai_1   2
  mux2_1    4
  inv_2     4
  buf_4     2
}
set spare_extra {
  input_config {sdfrbpq_1 2 nand4_1 2 and4_1 2 nor4_1 2 mux2_1 2 inv_2 4}
  output       {mux2_1 20 buf_4 3}
}
set spare_flop       sdfrbpq_1
set spare_tie_fanout 8

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

# Each island goes in as a block of rows around the register centre, PLACED,
# for detailed placement to legalize. Gate inputs are tied low through tie
# cells, so that a metal fix can cut a pin free. Gates and tie cells are
# dont_touch. The flops are left free, because a dont_touch flop stops the tree
# builder, and their SCD stays open for the scan stage to stitch.
proc insert_spare_islands {} {
  global spare_islands spare_common spare_extra spare_flop spare_tie_fanout
  global scan_twins scan_enable_port site_width row_height
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set clock_net  [[$block findBTerm core_clk] getNet]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set scan_masters [dict values $scan_twins]

  # Register centres
  set sums {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    if {![regexp {^\\?([^.]+)\.} [$inst getName] -> unit]} {
      continue
    }
    dict for {island units} $spare_islands {
      if {$unit in $units} {
        set box [$inst getBBox]
        if {![dict exists $sums $island]} {
          dict set sums $island {0 0 0}
        }
        lassign [dict get $sums $island] count x y
        dict set sums $island [list [incr count] [expr {$x + [$box xCenter]}] \
          [expr {$y + [$box yCenter]}]]
      }
    }
  }

  # Row orientation by height
  set orients {}
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set core     [$block getCoreArea]
  set site_dbu [dbu $site_width]
  set row_dbu  [dbu $row_height]

  set created 0
  dict for {island units} $spare_islands {
    if {![dict exists $sums $island]} {
      error "spares: no registers of [join $units {, }] for island $island"
    }
    lassign [dict get $sums $island] count x_sum y_sum
    set centre_x [expr {$x_sum / $count}]
    set centre_y [expr {$y_sum / $count}]

    set mix $spare_common
    if {[dict exists $spare_extra $island]} {
      dict for {cell added} [dict get $spare_extra $island] {
        dict incr mix $cell $added
      }
    }

    # Cells in order, each tie cell just ahead of its first load
    set state [dict create island $island ordered {} low {} high {} numbers {}]
    dict for {cell total} $mix {
      set master [$db findMaster sg13g2_$cell]
      if {$master eq "NULL"} {
        error "spares: the kit has no sg13g2_$cell"
      }
      for {set n 0} {$n < $total} {incr n} {
        set name "spare_${island}_${cell}_$n"
        set inst [odb::dbInst_create $block $master $name]
        if {$cell eq $spare_flop} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SCE] connect $enable_net
          [$inst findITerm Q]   connect [odb::dbNet_create $block ${name}_q]
          tie_spare_pin state low  [$inst findITerm D]
          tie_spare_pin state high [$inst findITerm RESET_B]
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              tie_spare_pin state low $iterm
            }
          }
        }
        dict lappend state ordered $inst
      }
    }
    set ordered [dict get $state ordered]

    # Rows of about equal width, stacked into a near square
    set width 0
    foreach inst $ordered {
      incr width [[$inst getMaster] getWidth]
    }
    set rows [expr {max(1, round(sqrt(double($width) / $row_dbu)))}]
    set row_width [expr {$width / $rows}]
    set x1 [expr {[$core xMin] + ($centre_x - $row_width / 2 - [$core xMin]) / $site_dbu * $site_dbu}]
    set y  [expr {[$core yMin] + ($centre_y - $rows * $row_dbu / 2 - [$core yMin]) / $row_dbu * $row_dbu}]
    set x  $x1
    foreach inst $ordered {
      if {$x - $x1 >= $row_width} {
        set x $x1
        incr y $row_dbu
      }
      if {[dict exists $orients $y]} {
        $inst setOrient [dict get $orients $y]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    puts [format "spares: island %-12s at %8.2f %8.2f um, %3d cells in %d rows, from %d registers" \
      $island [microns $centre_x] [microns $centre_y] [llength $ordered] $rows $count]
    incr created [llength $ordered]
  }

  # Supplies of the new cells
  global_connect
  set unpowered {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unpowered] > 0} {
    error "spares: supply pins off VDD and VSS: [join [lrange $unpowered 0 9] {, }]"
  }

  # The database refuses new connections to dont_touch objects, so the marks
  # go on last
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ni $scan_masters} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  puts "spares: $created cells in [dict size $spare_islands] islands, all on VDD and VSS"
  return $created
}

# A tie cell of the level drives the pin, and a new one is made once the last
# has its full fanout
proc tie_spare_pin {state_name level iterm} {
  global spare_tie_fanout
  upvar 1 $state_name state
  set block [ord::get_db_block]
  lassign [dict get $state $level] net loads
  if {$net eq "" || $loads >= $spare_tie_fanout} {
    set cell [expr {$level eq "low" ? "tielo" : "tiehi"}]
    set pin  [expr {$level eq "low" ? "L_LO" : "L_HI"}]
    set numbers [dict get $state numbers]
    dict incr numbers $cell
    dict set state numbers $numbers
    set name "spare_[dict get $state island]_${cell}_[expr {[dict get $numbers $cell] - 1}]"
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_$cell] $name]
    set net [odb::dbNet_create $block ${name}_y]
    [$tie findITerm $pin] connect $net
    dict lappend state ordered $tie
    set loads 0
  }
  $iterm connect $net
  dict set state $level [list $net [incr loads]]
}

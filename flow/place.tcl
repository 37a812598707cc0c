# ==============================================================================
# place.tcl    Timing-driven global placement
# ==============================================================================

source flow/settings.tcl

# The outline was sized for this area, scan flops included
check_utilization "at the start of placement"
check_constraint_coverage

# ==============================================================================
# RAM read capture
# ==============================================================================

# Read data leaves the RAM 6.4 to 6.6 ns after its clock edge, so each capture
# flop is fixed straight across from its A_DOUT pin, in the first rows outside
# the halo, before the rest is placed. A flop that would overlap its neighbour
# goes one row further out.
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set site_dbu [dbu $site_width]
set row_dbu  [dbu $row_height]
set halo_dbu [dbu $ram_halo]
set captured {}
foreach ram [ram_instances] {
  set ram_box [$ram getBBox]
  if {[$ram getOrient] in {R0 MY}} {
    set first_row [expr {([$ram_box yMin] - $halo_dbu - [$core yMin]) / $row_dbu - 1}]
    set row_step  -1
  } else {
    set first_row [expr {([$ram_box yMax] + $halo_dbu - [$core yMin] + $row_dbu - 1) / $row_dbu}]
    set row_step  1
  }
  set flops {}
  foreach iterm [$ram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend flops [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
      [[lindex $loads 0] getInst]]
  }
  set row_ends {}
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry pin_x flop
    set width [[$flop getMaster] getWidth]
    set wanted [expr {[$core xMin] + ($pin_x - $width / 2 - [$core xMin]) / $site_dbu * $site_dbu}]
    set row 0
    while {[dict exists $row_ends $row] && [dict get $row_ends $row] > $wanted} {
      incr row
    }
    set y [expr {[$core yMin] + ($first_row + $row * $row_step) * $row_dbu}]

    # Nearest place inside a row piece at that height
    set best {}
    foreach placement_row [$block getRows] {
      set row_box [$placement_row getBBox]
      if {[$row_box yMin] != $y || [$row_box dx] < $width} {
        continue
      }
      set x [expr {min(max($wanted, [$row_box xMin]), [$row_box xMax] - $width)}]
      set shift [expr {abs($x - $wanted)}]
      if {$best eq "" || $shift < [lindex $best 0]} {
        set best [list $shift $x [$placement_row getOrient]]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best shift x orient
    dict set row_ends $row [expr {$x + $width}]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend captured $flop
  }
}
puts "RAM capture: [llength $captured] read data flops fixed at their pins"

# ==============================================================================
# Global placement
# ==============================================================================

# Cells fill about a third of the channel, so a target density below the
# default keeps the datapath from packing into dense islands.
global_placement -timing_driven -routability_driven -density 0.60

# The capture flops may move again in legalization and repair
foreach flop $captured {
  $flop setPlacementStatus PLACED
}

# ==============================================================================
# Spare cells
# ==============================================================================

# Spare flops must exist before the scan stage, which stitches them by place
source flow/spares.tcl
insert_spare_islands

# ==============================================================================
# Checks and results
# ==============================================================================
estimate_parasitics -placement
report_stage_timing "after global placement"
report_ram_capture "after global placement"
check_macros

write_db  $out_dir/$design_name.odb
write_def $out_dir/$design_name.def

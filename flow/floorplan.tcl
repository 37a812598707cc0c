# ==============================================================================
# floorplan.tcl    Outline, RAM rows, keep-out, pins and scan flops
# ==============================================================================

source flow/settings.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ==============================================================================
# Outline
# ==============================================================================

# Area at the start of placement: every flop as its scan twin, no buffers yet
set figures     [area_figures $scan_twins]
set cell_area   [expr {[dict get $figures cell_area] + [dict get $figures twin_growth]}]
set ram_area    [dict get $figures macro_area]
set needed_area [expr {($cell_area + $ram_area) * 100.0 / $target_utilization}]

# The core starts on whole sites and rows, so the margins are rounded up
set margin_x    [microns [expr {int(ceil([dbu $core_margin] / double([dbu $site_width]))) \
                   * [dbu $site_width]}]]
set margin_y    [microns [expr {int(ceil([dbu $core_margin] / double([dbu $row_height]))) \
                   * [dbu $row_height]}]]

# The keep-out's share of the core is added back, then the die height h solves
# (aspect * h - 2 * margin_x) * (h - 2 * margin_y) = core area.
set keepout_in_core [expr {($keepout_size - $margin_x) * ($keepout_size - $margin_y)}]
set core_needed     [expr {$needed_area + $keepout_in_core}]
set quadratic       $aspect_ratio
set linear          [expr {-2.0 * ($margin_x + $aspect_ratio * $margin_y)}]
set constant        [expr {4.0 * $margin_x * $margin_y - $core_needed}]
set die_estimate_y  [expr {(-$linear + sqrt($linear * $linear - 4.0 * $quadratic * $constant)) \
                          / (2.0 * $quadratic)}]
set die_estimate_x  [expr {$aspect_ratio * $die_estimate_y}]

# Core rounded up to whole sites and rows
set site_dbu        [dbu $site_width]
set row_dbu         [dbu $row_height]
set core_sites      [expr {int(ceil([dbu [expr {$die_estimate_x - 2.0 * $margin_x}]] \
                      / double($site_dbu)))}]
set core_rows       [expr {int(ceil([dbu [expr {$die_estimate_y - 2.0 * $margin_y}]] \
                      / double($row_dbu)))}]
# The outline is frozen with the RTL: the netlist's own figures are still
# derived and reported, and the placement check holds utilization to them
if {[info exists frozen_core_sites]} {
  puts "outline frozen at $frozen_core_sites sites x $frozen_core_rows rows,\
    derived $core_sites x $core_rows"
  set core_sites $frozen_core_sites
  set core_rows  $frozen_core_rows
}
set core_width      [microns [expr {$core_sites * $site_dbu}]]
set core_height     [microns [expr {$core_rows * $row_dbu}]]
set die_width       [expr {$core_width + 2.0 * $margin_x}]
set die_height      [expr {$core_height + 2.0 * $margin_y}]

set derivation [list \
  [format "%-34s %8d" "standard cells" [dict get $figures cells]] \
  [format "%-34s %12.0f um2" "cell area as synthesized" [dict get $figures cell_area]] \
  [format "%-34s %12.0f um2  (%d flops)" "scan twins add" [dict get $figures twin_growth] \
    [dict get $figures flops]] \
  [format "%-34s %12.0f um2  (%d x %s)" "RAMs" $ram_area [dict get $figures macros] $ram_master] \
  [format "%-34s %12.0f um2" "cells and RAMs" [expr {$cell_area + $ram_area}]] \
  [format "%-34s %12.0f um2  (at %.1f %%)" "usable core needed" $needed_area $target_utilization] \
  [format "%-34s %12.2f x %.2f um" "core margins" $margin_x $margin_y] \
  [format "%-34s %12.0f um2" "keep-out inside the core" $keepout_in_core] \
  [format "%-34s %12.1f x %.1f um  (%.2f:1)" "die before rounding" $die_estimate_x \
    $die_estimate_y $aspect_ratio] \
  [format "%-34s %12.2f x %.2f um  (%d sites x %d rows)" "core" $core_width $core_height \
    $core_sites $core_rows] \
  [format "%-34s %12.2f x %.2f um  (%.3f:1)" "die" $die_width $die_height \
    [expr {$die_width / $die_height}]]]
set channel [open $out_dir/outline.rpt w]
puts $channel [join $derivation \n]
close $channel
puts "outline derivation:\n  [join $derivation "\n  "]"

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Tracks run on the cells' own pitch, counted from the core origin where the
# rows start, so that every cell pin sits on a track.
set track_x_offset [microns [expr {[dbu $margin_x] % [dbu 0.48]}]]
set track_y_offset [microns [expr {[dbu $margin_y] % [dbu 0.42]}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $track_x_offset -x_pitch 0.48 \
    -y_offset $track_y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_signal_layer-$max_signal_layer

# ==============================================================================
# Keep-out
# ==============================================================================
set keepout [keepout_box]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
create_blockage -region $keepout
foreach layer $blocked_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]
}

# ==============================================================================
# RAM rows
# ==============================================================================
set rams [ram_instances]
if {[llength $rams] != 4} {
  error "expected 4 instances of $ram_master, found [llength $rams]"
}
set ram_cell   [[ord::get_db] findMaster $ram_master]
set ram_width  [microns [$ram_cell getWidth]]
set ram_height [microns [$ram_cell getHeight]]
set core_x1    $margin_x
set core_y1    $margin_y
set core_x2    [expr {$die_width - $margin_x}]
set core_y2    [expr {$die_height - $margin_y}]
set north_y    [expr {$core_y2 - $ram_height}]
set east_x     [expr {$core_x1 + $ram_width + $ram_gap}]

# The north-east RAM drops below the keep-out where the row cannot clear it
if {$east_x + $ram_width + $keepout_clearance <= $keepout_x1} {
  set north_east_y $north_y
} else {
  set north_east_y [expr {$keepout_y1 - $keepout_clearance - $ram_height}]
  puts "north-east RAM dropped below the keep-out"
}

# An unturned RAM has its pins on the south edge with the used bits 0 to 47
# in its west part, so the west RAM of each row is mirrored in x to bring
# them to the middle of the row.
set ram_places [list \
  [lindex $rams 0] $core_x1 $north_y      MY   \
  [lindex $rams 1] $east_x  $north_east_y R0   \
  [lindex $rams 2] $core_x1 $core_y1      R180 \
  [lindex $rams 3] $east_x  $core_y1      MX]
foreach {inst x y orient} $ram_places {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "RAM %-44s %-4s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}
check_macros

# Rows stop a halo short of each RAM
cut_rows -halo_width_x $ram_halo -halo_width_y $ram_halo

# Rows that reach into the keep-out end at its west side, so that no rail is
# drawn there
foreach row [$block getRows] {
  set box [rect_microns [$row getBBox]]
  if {![boxes_overlap $box $keepout]} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set sites  [expr {([dbu $keepout_x1] - $origin_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL \
      $sites [$site getWidth]
  }
}

# ==============================================================================
# Pins
# ==============================================================================

# Ports evenly spaced between two points of one die edge, in list order
proc spread_pins {ports edge first last layer} {
  global die_width die_height
  set count [llength $ports]
  set step  [expr {($last - $first) / double($count)}]
  set size  {1.0 0.3}
  if {$edge eq "south"} {
    set size {0.3 1.0}
  }
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$first + ($i + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0.0] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    set matches {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matches [$bterm getName]
      }
    }
    if {[llength $matches] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

set west_ports  [port_names s_raw_*]
set east_ports  [port_names m_luma_* m_chroma_*]
set south_ports [port_names ${scan_in_port}* $scan_enable_port core_clk core_rst_n \
  ${scan_out_port}*]
set placed_count [llength [concat $west_ports $east_ports $south_ports]]
if {$placed_count != [llength [$block getBTerms]]} {
  error "$placed_count of [llength [$block getBTerms]] ports have an edge"
}

# Both streams span the channel between the RAM rows, below the keep-out
set channel_bottom [expr {$core_y1 + $ram_height + $ram_halo}]
set channel_top    [expr {min($north_y, $north_east_y, $keepout_y1) - $ram_halo}]
spread_pins $west_ports west $channel_bottom $channel_top $pin_layer_horizontal
spread_pins $east_ports east $channel_bottom $channel_top $pin_layer_horizontal

# Clock, reset and scan share the span east of the south-east RAM
set south_first [expr {$east_x + $ram_width + $ram_halo}]
spread_pins $south_ports south $south_first $core_x2 $pin_layer_vertical

# ==============================================================================
# Scan flops
# ==============================================================================

# Flops become scan flops before placement, so that the outline above and the
# placer count their real size.
source flow/scan_swap.tcl

# ==============================================================================
# Checks and results
# ==============================================================================
check_constraint_coverage
check_macros

write_db  $out_dir/$design_name.odb
write_def $out_dir/$design_name.def

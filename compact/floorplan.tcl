# ==============================================================================
# floorplan.tcl    Compact release outline, RAMs, pins and scan flops
# ==============================================================================

source flow/settings.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ==============================================================================
# Outline
# ==============================================================================

# Cells at the start of placement, every flop as its scan twin
set figures     [area_figures $scan_twins]
set cell_area   [expr {[dict get $figures cell_area] + [dict get $figures twin_growth]}]
set ram_area    [dict get $figures macro_area]
set needed_area [expr {($cell_area + $ram_area) * 100.0 / $target_utilization}]

set site_dbu [dbu $site_width]
set row_dbu  [dbu $row_height]
set margin_x [microns [expr {int(ceil([dbu $core_margin] / double($site_dbu))) * $site_dbu}]]
set margin_y [microns [expr {int(ceil([dbu $core_margin] / double($row_dbu))) * $row_dbu}]]

# The die height h solves (aspect * h - 2 * margin_x) * (h - 2 * margin_y) =
# the usable core plus the keep-out's share of it
set keepout_in_core [expr {($keepout_size - $margin_x) * ($keepout_size - $margin_y)}]
set core_needed     [expr {$needed_area + $keepout_in_core}]
set linear          [expr {-2.0 * ($margin_x + $aspect_ratio * $margin_y)}]
set constant        [expr {4.0 * $margin_x * $margin_y - $core_needed}]
set die_estimate_y  [expr {(-$linear + sqrt($linear * $linear - 4.0 * $aspect_ratio * $constant)) \
                      / (2.0 * $aspect_ratio)}]
set die_estimate_x  [expr {$aspect_ratio * $die_estimate_y}]
set core_sites      [expr {int(ceil([dbu [expr {$die_estimate_x - 2.0 * $margin_x}]] / double($site_dbu)))}]
set core_rows       [expr {int(ceil([dbu [expr {$die_estimate_y - 2.0 * $margin_y}]] / double($row_dbu)))}]

# The release freezes its outline in sites and rows once its netlist is
# final. The netlist's own figures are still derived and reported beside it.
set derived "$core_sites x $core_rows"
if {[info exists ::env(CORE_SITES)]} {
  set core_sites $::env(CORE_SITES)
  set core_rows  $::env(CORE_ROWS)
  puts "outline frozen at $core_sites sites x $core_rows rows, derived $derived"
}
set die_width  [expr {[microns [expr {$core_sites * $site_dbu}]] + 2.0 * $margin_x}]
set die_height [expr {[microns [expr {$core_rows * $row_dbu}]] + 2.0 * $margin_y}]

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
  [format "%-34s %12s" "core derived, sites x rows" $derived] \
  [format "%-34s %12.2f x %.2f um  (%d sites x %d rows)" "core" \
    [expr {$die_width - 2.0 * $margin_x}] [expr {$die_height - 2.0 * $margin_y}] $core_sites $core_rows] \
  [format "%-34s %12.2f x %.2f um  (%.3f:1, %.0f um2)" "die" $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]]
set channel [open $out_dir/outline.rpt w]
puts $channel [join $derivation \n]
close $channel
puts "outline derivation:\n  [join $derivation "\n  "]"

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks on the cells' own pitch from the core origin
set track_x_offset [microns [expr {[dbu $margin_x] % [dbu 0.48]}]]
set track_y_offset [microns [expr {[dbu $margin_y] % [dbu 0.42]}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $track_x_offset -x_pitch 0.48 -y_offset $track_y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# ==============================================================================
# Keep-out
# ==============================================================================
lassign [keepout_box] keepout_x1 keepout_y1 keepout_x2 keepout_y2
create_blockage -region [keepout_box]
foreach layer $blocked_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]
}

# ==============================================================================
# RAMs
# ==============================================================================

# The line buffer's RAM of slot N, found by its master and slot
proc line_ram {slot} {
  global ram_master
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $ram_master && [string first "u_line_buffer.g_ram\[$slot\]." $name] == 0} {
      return $inst
    }
  }
  error "no $ram_master in line buffer slot $slot"
}

set ram_cell   [[ord::get_db] findMaster $ram_master]
set ram_width  [microns [$ram_cell getWidth]]
set ram_height [microns [$ram_cell getHeight]]
set core_x1    $margin_x
set core_y1    $margin_y
set core_x2    [expr {$die_width - $margin_x}]
set core_y2    [expr {$die_height - $margin_y}]
set west_x     $core_x1
set east_x     [expr {$core_x1 + $ram_width + $ram_gap}]
set south_y    $core_y1
set north_y    [expr {$core_y2 - $ram_height}]
set under_keepout_y [expr {$keepout_y1 - $keepout_clearance - $ram_height}]

# Raw pixels enter on the west edge, the window sits where the four RAMs'
# read data meet, and both streams leave east below the keep-out. The RAMs
# stand in two rows with their pins towards the channel between them, the
# west RAM of each row mirrored so that the used bits 0 to 47 of both meet in
# the middle. Where the die leaves no room for the north row beside the
# keep-out, either the north-east RAM drops below it or the whole row does.
if {[info exists ::env(RAM_ARRANGEMENT)]} {
  set ram_arrangement $::env(RAM_ARRANGEMENT)
} else {
  set ram_arrangement north_east_lowered_at_east_edge
}
if {$east_x + $ram_width + $keepout_clearance <= $keepout_x1} {
  set ram_arrangement north_row_at_edge
}
switch $ram_arrangement {
  north_row_at_edge {
    set north_west_y $north_y
    set north_east_y $north_y
  }
  north_east_lowered {
    set north_west_y $north_y
    set north_east_y $under_keepout_y
  }
  north_east_lowered_at_east_edge {
    set north_west_y $north_y
    set north_east_y $under_keepout_y
    set north_east_x [expr {$core_x2 - $ram_width}]
  }
  north_row_lowered {
    set north_west_y $under_keepout_y
    set north_east_y $under_keepout_y
  }
  default {
    error "unknown RAM arrangement $ram_arrangement"
  }
}
puts "RAM arrangement $ram_arrangement"

if {![info exists north_east_x]} {
  set north_east_x $east_x
}
set ram_places [list \
  0 $west_x       $north_west_y MY \
  1 $north_east_x $north_east_y R0 \
  2 $west_x       $south_y      R180 \
  3 $east_x       $south_y      MX]
foreach {slot x y orient} $ram_places {
  set inst [line_ram $slot]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "RAM %-44s %-4s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}
check_macros

cut_rows -halo_width_x $ram_halo -halo_width_y $ram_halo

# Rows that reach into the keep-out end at its west side
foreach row [$block getRows] {
  set box [rect_microns [$row getBBox]]
  if {![boxes_overlap $box [keepout_box]]} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set sites  [expr {([dbu $keepout_x1] - $origin_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# ==============================================================================
# Pins
# ==============================================================================

# Ports of one die edge evenly spaced between two points, in list order
proc spread_pins {ports edge first last layer} {
  global die_width
  set step [expr {($last - $first) / double([llength $ports])}]
  set size [expr {$edge eq "south" ? {0.3 1.0} : {1.0 0.3}}]
  set index 0
  foreach port $ports {
    set along [expr {$first + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0.0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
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
set south_ports [port_names ${scan_in_port}* $scan_enable_port core_clk core_rst_n ${scan_out_port}*]
if {[llength [concat $west_ports $east_ports $south_ports]] != [llength [$block getBTerms]]} {
  error "not every port has an edge"
}

# Both streams span the channel between the RAM rows, below the keep-out,
# and clock, reset and scan the south edge east of the south-east RAM
set channel_bottom [expr {$south_y + $ram_height + $ram_halo}]
set channel_top    [expr {min($north_west_y, $north_east_y, $keepout_y1) - $ram_halo}]
spread_pins $west_ports west $channel_bottom $channel_top $pin_layer_horizontal
spread_pins $east_ports east $channel_bottom $channel_top $pin_layer_horizontal
spread_pins $south_ports south [expr {$east_x + $ram_width + $ram_halo}] $core_x2 $pin_layer_vertical

# ==============================================================================
# Scan flops
# ==============================================================================
source flow/scan_swap.tcl

# ==============================================================================
# Checks and results
# ==============================================================================
check_constraint_coverage
check_macros

write_db  $out_dir/$design_name.odb
write_def $out_dir/$design_name.def

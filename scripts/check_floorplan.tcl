# ==============================================================================
# check_floorplan.tcl    Placed layout held to floorplan and scan targets
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set target_utilization    54.0
set utilization_tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 1.0}]
# A release that removes cells from a frozen outline holds only an upper bound
# on utilization, and the die to that outline
set utilization_max       [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : ""}]
set frozen_die            [expr {[info exists ::env(DIE_SIZE)] ? $::env(DIE_SIZE) : ""}]
set flow_margin_limit     1.0
set aspect_ratio          1.6
set aspect_tolerance      0.01
set core_margin           10.0
set keepout_size          160.0
set keepout_clearance     20.0
set ram_gap               10.08
set capture_distance      30.0
set chain_count           8
set ram_count             4
set ram_master            [expr {[info exists ::env(RAM_MASTER)] ? $::env(RAM_MASTER) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set blocked_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set scan_enable_port      scan_en
set scan_masters          {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set limits_file           [expr {[info exists ::env(LIMITS_FILE)] ? $::env(LIMITS_FILE) : "signoff/ossipee.limits.toml"}]
# The compact release lowers the north-east RAM below the keep-out and puts it
# at the core's east edge
set ram_arrangement       [expr {[info exists ::env(RAM_ARRANGEMENT)] ? $::env(RAM_ARRANGEMENT) : "rows"}]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
proc input_path {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set placed_def    [input_path PLACED_DEF build/scan/ossipee.def]
set start_def     [input_path START_DEF  build/pdn/ossipee.def]
set chain_file    [input_path CHAINS     build/scan/chains.txt]
set settings_file [input_path SETTINGS   flow/settings.tcl]
set platform_dir  [input_path PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]

source flow/checks.tcl

# One line per item, failed where any fault is listed
set failures 0
proc verdict {name faults passed} {
  global failures
  if {[llength $faults] == 0} {
    puts [format "PASS  %-22s %s" $name $passed]
    return
  }
  incr failures
  set shown [lindex $faults 0]
  if {[llength $faults] > 1} {
    set shown "[llength $faults] faults, such as $shown"
  }
  puts [format "FAIL  %-22s %s" $name $shown]
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

foreach path [list $placed_def $start_def $chain_file $limits_file $settings_file] {
  if {![file readable $path]} {
    verdict inputs [list "$path cannot be read"] {}
    exit 1
  }
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$ram_master.lef
read_def $placed_def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
lassign [rect_microns [$block getDieArea]]  die_x1 die_y1 die_x2 die_y2
lassign [rect_microns [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set keepout [keepout_box]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
puts "checking $placed_def"

# ==============================================================================
# Flow settings
# ==============================================================================

# Routing layers come from the specification's locked limits
set limits [read_text $limits_file]
regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp -line {^\s*top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
set top_level        [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

set settings {}
foreach {line name value} [regexp -all -inline -line {^set\s+(\S+)\s+(.+?)\s*$} \
    [read_text $settings_file]] {
  dict set settings $name $value
}
set expected [dict create \
  target_utilization $target_utilization \
  aspect_ratio       $aspect_ratio \
  core_margin        $core_margin \
  keepout_size       $keepout_size \
  keepout_clearance  $keepout_clearance \
  ram_gap            $ram_gap \
  scan_chain_count   $chain_count \
  max_signal_layer   $top_layer \
  top_supply_layer   $top_supply_layer \
  blocked_layers     "{$blocked_layers}"]
set faults {}
dict for {name value} $expected {
  if {![dict exists $settings $name]} {
    lappend faults "$name is not set"
    continue
  }
  set actual [dict get $settings $name]
  if {[string is double -strict $value]} {
    set differs [expr {$actual != $value}]
  } else {
    set differs [expr {$actual ne $value}]
  }
  if {$differs} {
    lappend faults "$name is $actual, not $value"
  }
}
# The flow's own guard may be looser than a derivative's tolerance, which the
# utilization item below holds
if {![dict exists $settings utilization_margin] \
    || [dict get $settings utilization_margin] > $flow_margin_limit} {
  lappend faults "utilization_margin exceeds $flow_margin_limit"
}
verdict "flow settings" $faults "targets as specified"

# ==============================================================================
# Outline and utilization
# ==============================================================================
set die_width  [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set ratio      [expr {$die_width / $die_height}]
set outline    [format "die %.2f x %.2f um, %.3f:1 (%.2f +- %.2f)" $die_width $die_height \
  $ratio $aspect_ratio $aspect_tolerance]
set faults {}
if {abs($ratio - $aspect_ratio) > $aspect_tolerance} {
  lappend faults $outline
}
verdict "aspect ratio" $faults $outline

if {$frozen_die ne ""} {
  lassign $frozen_die frozen_width frozen_height
  set die_text [format "die %.2f x %.2f um, frozen at %.2f x %.2f um" $die_width $die_height \
    $frozen_width $frozen_height]
  set faults {}
  if {abs($die_width - $frozen_width) > 0.005 || abs($die_height - $frozen_height) > 0.005} {
    lappend faults $die_text
  }
  verdict "frozen outline" $faults $die_text
}

# Margins are rounded up to whole sites and rows
set margins [list [expr {$core_x1 - $die_x1}] [expr {$core_y1 - $die_y1}] \
  [expr {$die_x2 - $core_x2}] [expr {$die_y2 - $core_y2}]]
set margin_text [format "%.2f %.2f %.2f %.2f um, at least %.1f" {*}$margins $core_margin]
set faults {}
foreach margin $margins {
  if {$margin < $core_margin - 0.001 || $margin > $core_margin + 3.78} {
    lappend faults $margin_text
    break
  }
}
verdict "core margin" $faults $margin_text

# Start of placement: the cells of the grid stage, scan flops in, no buffers
set start_area     0.0
set start_cells    0
set start_ram_area 0.0
set text [read_text $start_def]
set components [string range $text [string first "\nCOMPONENTS" $text] \
  [string first "\nEND COMPONENTS" $text]]
foreach {line master_name} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
  set master [[ord::get_db] findMaster $master_name]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set start_ram_area [expr {$start_ram_area + $area}]
  } else {
    set start_area [expr {$start_area + $area}]
    incr start_cells
  }
}
set usable            [usable_core_area]
set start_utilization [expr {100.0 * ($start_area + $start_ram_area) / $usable}]
set faults {}
if {$utilization_max ne ""} {
  set utilization_text  [format "%.2f %% (at most %.1f): %d cells %.0f um2, RAMs %.0f um2,\
    core less keep-out %.0f um2" $start_utilization $utilization_max \
    $start_cells $start_area $start_ram_area $usable]
  if {$start_utilization > $utilization_max} {
    lappend faults $utilization_text
  }
} else {
  set utilization_text  [format "%.2f %% (%.1f +- %.1f): %d cells %.0f um2, RAMs %.0f um2,\
    core less keep-out %.0f um2" $start_utilization $target_utilization $utilization_tolerance \
    $start_cells $start_area $start_ram_area $usable]
  if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
    lappend faults $utilization_text
  }
}
verdict "utilization at start" $faults $utilization_text

set placed [area_figures]
puts [format "      %-22s %.2f %% with placement buffers (%d cells)" "utilization placed" \
  [expr {100.0 * ([dict get $placed cell_area] + [dict get $placed macro_area]) / $usable}] \
  [dict get $placed cells]]

# ==============================================================================
# Keep-out
# ==============================================================================
# The keep-out's corner is the die's less 160 um in floating point, so the
# comparison allows half a database unit
proc covers_keepout {box} {
  global keepout_x1 keepout_y1 keepout_x2 keepout_y2
  lassign [rect_microns $box] x1 y1 x2 y2
  set slack 0.0005
  return [expr {$x1 <= $keepout_x1 + $slack && $y1 <= $keepout_y1 + $slack \
    && $x2 >= $keepout_x2 - $slack && $y2 >= $keepout_y2 - $slack}]
}

set faults [list "no placement blockage covers it"]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]} {
    set faults {}
  }
}
verdict "keep-out placement" $faults [format "blockage over %.2f %.2f %.2f %.2f" {*}$keepout]

set faults {}
foreach layer $blocked_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer \
        && [covers_keepout $box]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults "no obstruction on $layer"
  }
}
verdict "keep-out routing" $faults "obstructions on [join $blocked_layers {, }]"

set faults {}
foreach inst [$block getInsts] {
  if {[boxes_overlap [rect_microns [$inst getBBox]] $keepout]} {
    lappend faults "[$inst getName] inside"
  }
}
verdict "keep-out cells" $faults "no instance inside"

# Layers that a via joins, whether the kit or the grid generator made it
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

proc below_top_supply {layer} {
  global top_supply_level
  return [expr {$layer ne "NULL" && [$layer getRoutingLevel] < $top_supply_level}]
}

# Supply wires, signal wires and pins below TopMetal1
set faults {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer [lindex [via_layers $box] 0]
      } else {
        set layer [$box getTechLayer]
      }
      if {[below_top_supply $layer] && [boxes_overlap [rect_microns $box] $keepout]} {
        lappend faults "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      set layer [odb::dbWirePathShape_layer_get $step]
      if {[below_top_supply $layer] && [boxes_overlap [rect_microns [$shape getBox]] $keepout]} {
        lappend faults "[$net getName] on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[below_top_supply [$box getTechLayer]] && [boxes_overlap [rect_microns $box] $keepout]} {
        lappend faults "pin [$bterm getName]"
      }
    }
  }
}
verdict "keep-out wires" $faults "nothing below $top_supply_layer"

# ==============================================================================
# RAMs
# ==============================================================================
set rams [ram_instances]
set faults {}
if {[llength $rams] != $ram_count} {
  lappend faults "[llength $rams] of $ram_master, not $ram_count"
}
verdict "RAM count" $faults "$ram_count of $ram_master"

# West RAMs mirrored in x so that the used data pins of each row meet in its
# middle, both rows with their pins towards the channel. The north-east RAM
# sits below the keep-out only where the die is too narrow for the row.
if {[llength $rams] == $ram_count} {
  lassign $rams north_west north_east south_west south_east
  lassign [rect_microns [$north_west getBBox]] nw_x1 nw_y1 nw_x2 nw_y2
  lassign [rect_microns [$north_east getBBox]] ne_x1 ne_y1 ne_x2 ne_y2
  lassign [rect_microns [$south_west getBBox]] sw_x1 sw_y1 sw_x2 sw_y2
  lassign [rect_microns [$south_east getBBox]] se_x1 se_y1 se_x2 se_y2
  set near 0.001
  set row_fits [expr {$nw_x2 + $ram_gap + ($ne_x2 - $ne_x1) + $keepout_clearance <= $keepout_x1 + $near}]
  if {$row_fits} {
    set north_east_height [expr {abs($ne_y2 - $core_y2) < $near}]
  } else {
    set north_east_height [expr {abs($ne_y2 + $keepout_clearance - $keepout_y1) < $near}]
  }
  set north_east_rule [expr {abs($ne_x1 - $nw_x2 - $ram_gap) < $near && $north_east_height}]
  set north_east_where "one gap east of the north-west RAM, under the keep-out only in a narrow die"
  if {$ram_arrangement eq "north_east_lowered_at_east_edge"} {
    set north_east_rule [expr {abs($ne_x2 - $core_x2) < $near \
      && abs($ne_y2 + $keepout_clearance - $keepout_y1) < $near}]
    set north_east_where "at the core's east edge, its clearance below the keep-out"
  } elseif {$ram_arrangement ne "rows"} {
    error "unknown RAM arrangement $ram_arrangement"
  }
  set placements [list \
    $north_west MY \
      [expr {abs($nw_x1 - $core_x1) < $near && abs($nw_y2 - $core_y2) < $near}] \
      "flush with the core's north and west edges" \
    $north_east R0 $north_east_rule $north_east_where \
    $south_west R180 \
      [expr {abs($sw_x1 - $core_x1) < $near && abs($sw_y1 - $core_y1) < $near}] \
      "flush with the core's south and west edges" \
    $south_east MX \
      [expr {abs($se_x1 - $sw_x2 - $ram_gap) < $near && abs($se_y1 - $core_y1) < $near}] \
      "one gap east of the south-west RAM"]
  foreach {inst orient placed_ok where} $placements {
    set detail [format "%s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
      {*}[lrange [rect_microns [$inst getBBox]] 0 1]]
    set faults {}
    if {[$inst getOrient] ne $orient} {
      lappend faults "$detail, wants $orient"
    }
    verdict "RAM orientation" $faults $detail
    set faults {}
    if {!$placed_ok || ![$inst isFixed]} {
      lappend faults "$detail, not $where"
    }
    verdict "RAM position" $faults "$detail, $where"
  }
}

# Read data is captured in one flop per used A_DOUT pin, next to the pin
set faults {}
set capture_worst 0.0
set capture_count 0
foreach ram $rams {
  foreach iterm [$ram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" \
        || [[[$load getInst] getMaster] getName] ni $scan_masters} {
      lappend faults "[$ram getName]/$pin has logic before its flop"
      continue
    }
    lassign [rect_microns [$iterm getBBox]] px1 py1 px2 py2
    lassign [rect_microns [[$load getInst] getBBox]] fx1 fy1 fx2 fy2
    set distance [expr {abs($px1 + $px2 - $fx1 - $fx2) / 2.0 \
      + abs($py1 + $py2 - $fy1 - $fy2) / 2.0}]
    set capture_worst [expr {max($capture_worst, $distance)}]
    incr capture_count
    if {$distance > $capture_distance} {
      lappend faults [format "%s/%s flop %.1f um away" [$ram getName] $pin $distance]
    }
  }
}
if {$capture_count == 0} {
  lappend faults "no capture flop found"
}
verdict "RAM read capture" $faults [format "%d flops, the farthest %.1f um from its pin\
  (at most %.0f)" $capture_count $capture_worst $capture_distance]

# ==============================================================================
# Pins
# ==============================================================================

# Channel between the RAM rows, and the free span east of the south-east RAM
set channel_bottom $core_y1
set channel_top    $core_y2
set south_first    $core_x1
if {[llength $rams] == $ram_count} {
  set channel_bottom [expr {max($sw_y2, $se_y2)}]
  set channel_top    [expr {min($nw_y1, $ne_y1)}]
  set south_first    $se_x2
}
set sides [list \
  s_raw_*      west  \
  m_luma_*     east  \
  m_chroma_*   east  \
  core_clk     south \
  core_rst_n   south \
  scan_*       south]
set faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          lappend faults "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    lappend faults "$name has no side"
    continue
  }
  incr pin_count
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 1 || $level > $top_level} {
        lappend faults "$name on [[$box getTechLayer] getName]"
      }
      lassign [rect_microns $box] x1 y1 x2 y2
      switch $side {
        west {
          set inside [expr {$x1 <= $die_x1 + 0.001 && $y1 >= $channel_bottom \
            && $y2 <= $channel_top}]
        }
        east {
          set inside [expr {$x2 >= $die_x2 - 0.001 && $y1 >= $channel_bottom \
            && $y2 <= min($channel_top, $keepout_y1)}]
        }
        south {
          set inside [expr {$y1 <= $die_y1 + 0.001 && $x1 >= $south_first && $x2 <= $core_x2}]
        }
      }
      if {!$inside} {
        lappend faults [format "%s at %.2f %.2f is off its %s span" $name $x1 $y1 $side]
      }
    }
  }
}
verdict "pin sides" $faults \
  "$pin_count signal pins on their edges and layers, supply pins on $top_supply_layer"

# ==============================================================================
# Scan
# ==============================================================================
set faults [scan_chain_faults $chain_file $scan_masters $scan_enable_port $chain_count]
set lengths {}
if {[file readable $chain_file]} {
  dict for {chain entry} [read_scan_chains $chain_file] {
    lappend lengths [llength [lindex $entry 2]]
  }
}
verdict "scan chains" $faults \
  "[llength $lengths] chains of [join $lengths {, }] flops, $scan_enable_port at every SE"

# ==============================================================================
# Routing layers
# ==============================================================================
set layers_used {}
set text [read_text $placed_def]
set nets [string range $text [string first "\nNETS" $text] [string first "\nEND NETS" $text]]
foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $nets] {
  dict set layers_used $layer 1
}
set faults {}
foreach layer [dict keys $layers_used] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} {
    lappend faults "signal wires on $layer"
  }
}
set used_text "no signal wires yet"
if {[dict size $layers_used] > 0} {
  set used_text "signal wires on [join [lsort [dict keys $layers_used]] {, }]"
}
verdict "signal layers" $faults $used_text

set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer [lindex [via_layers $box] 1]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_supply_level} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
set faults {}
foreach layer [dict keys $supply_layers] {
  lappend faults "supply wires on $layer"
}
verdict "supply layers" $faults "nothing above $top_supply_layer"

# ==============================================================================
# Verdict
# ==============================================================================
if {$failures > 0} {
  puts "floorplan check: $failures items failed"
  exit 1
}
puts "floorplan check: all items passed"
exit 0

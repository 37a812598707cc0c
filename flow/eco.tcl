# ==============================================================================
# eco.tcl    Timing and rule repair on the routed database
# ==============================================================================

source flow/settings.tcl
source flow/route_checks.tcl
source flow/route_eco.tcl

read_tree_constraints $flow_sdc $out_dir/constraints_tree.log

# Repair settings that only the router's own commands reach
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  eval $::env(FLOW_TOOL_SETTINGS)
}

set rc_rules     $platform_dir/rcx_patterns.rules
set route_report $out_dir/route_drc.rpt
set route_options [list \
  -bottom_routing_layer Metal1 \
  -top_routing_layer    $max_signal_layer \
  -output_drc           $route_report \
  -droute_end_iter      64 \
  -verbose              1]

# Sign-off has read hold up to 25 ps below these extracted wires, so 0.03 ns
# is kept in hand, and repair aims past it for the wires that it changes.
set hold_target  0.03
set hold_margin  0.05

# ==============================================================================
# Findings
# ==============================================================================
extract_parasitics -ext_model_file $rc_rules -for_timing
drt::check_drc -output_file $route_report
set findings [eco_findings $route_report $hold_target]
report_eco_findings "on the routed database" $findings

# ==============================================================================
# Repair
# ==============================================================================
if {[eco_needed $findings]} {
  set before [placement_snapshot]

  global_route -start_incremental
  if {[dict get $findings electrical] > 0} {
    repair_design
  }
  if {[dict get $findings setup_ns] < 0.0} {
    repair_timing -setup
  }
  if {[dict get $findings hold_ns] < $hold_target} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {[dict get $findings antennas] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
  }
  set locked [lock_unchanged $before]
  detailed_placement
  release_locked $locked
  check_placement -verbose
  global_connect

  # The wires of every net whose pins were added, resized or moved are
  # dropped, so that the router draws them again from new guides.
  set touched [touched_nets $before]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}]
  puts "ECO: $added cells added, [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$route_options

  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    check_placement -verbose
    global_connect
    detailed_route {*}$route_options
  }

  extract_parasitics -ext_model_file $rc_rules -for_timing
  drt::check_drc -output_file $route_report
  set findings [eco_findings $route_report $hold_target]
  report_eco_findings "after the ECO" $findings
} else {
  puts "ECO: nothing to fix, the database passes unchanged"
}

# ==============================================================================
# Checks and results
# ==============================================================================
check_placement -verbose
check_supplies
check_constraint_coverage
report_stage_timing "after the ECO"
report_design_area

write_db  $out_dir/$design_name.odb
write_def $out_dir/$design_name.def

set faults [check_routed_design $route_report]
if {[dict get $findings setup_ns] < 0.0} {
  lappend faults [format "setup misses by %.3f ns" [dict get $findings setup_ns]]
}
if {[dict get $findings hold_ns] < 0.0} {
  lappend faults [format "hold misses by %.3f ns" [dict get $findings hold_ns]]
}
if {[llength $faults] > 0} {
  error "the ECO leaves:\n[join $faults \n]"
}

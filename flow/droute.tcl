# ==============================================================================
# droute.tcl    Detailed routing and antenna repair
# ==============================================================================

source flow/settings.tcl
source flow/route_checks.tcl

read_tree_constraints $flow_sdc $out_dir/constraints_tree.log

# ==============================================================================
# Decoupling cells
# ==============================================================================

# Decap goes in before the router, which then keeps Metal1 clear of it. Cells
# put in after routing break the kit's rule M1.b against the drawn wires.
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $decap_target_pf -cells $decap_cells -net VDD
global_connect
check_placement -verbose
report_decap $decap_cells

# ==============================================================================
# Detailed routing
# ==============================================================================
set route_report $out_dir/route_drc.rpt
set route_options [list \
  -bottom_routing_layer Metal1 \
  -top_routing_layer    $max_signal_layer \
  -output_drc           $route_report \
  -droute_end_iter      64 \
  -verbose              1]
detailed_route {*}$route_options

# ==============================================================================
# Antennas
# ==============================================================================

# A diode placed now needs its net routed again, so each round ends with an
# incremental detailed route.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_placement -verbose
  global_connect
  detailed_route {*}$route_options
}

# ==============================================================================
# Checks and results
# ==============================================================================
check_placement -verbose
check_supplies
check_constraint_coverage
set faults [check_routed_design $route_report]
report_wire_length -summary

# Timing on the drawn wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage_timing "on detailed routes"
report_design_area

write_db  $out_dir/$design_name.odb
write_def $out_dir/$design_name.def

# Rule violations and antennas are left to the ECO stage, which mends what
# it can and fails on the rest.
if {[llength $faults] > 0} {
  puts "routing faults for the ECO stage:\n  [join $faults "\n  "]"
}

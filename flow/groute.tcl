# ==============================================================================
# groute.tcl    Global routing, antenna repair and timing
# ==============================================================================

source flow/settings.tcl
source flow/route_checks.tcl

read_tree_constraints $flow_sdc $out_dir/constraints_tree.log

# Repair settings that only the router's own commands reach
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  eval $::env(FLOW_TOOL_SETTINGS)
}

check_track_pitches {Metal1 Metal2 Metal3 Metal4 Metal5} 0.48 0.42

# ==============================================================================
# Global routing
# ==============================================================================

# Crowding Metal2 slows the detailed router most, so the lower layers give
# up more of their capacity to the upper ones.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_signal_layer-$max_signal_layer

global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# ==============================================================================
# Antennas
# ==============================================================================
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
global_connect

# ==============================================================================
# Timing on global routes
# ==============================================================================
estimate_parasitics -global_routing
report_stage_timing "on global routes before repair"

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.10
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# ==============================================================================
# Checks and results
# ==============================================================================
check_placement -verbose
global_connect
check_macros
check_supplies
check_constraint_coverage
check_route_overflow $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing "on global routes"
report_design_area

write_guides $out_dir/$design_name.guide
write_db  $out_dir/$design_name.odb
write_def $out_dir/$design_name.def

# ==============================================================================
# cts.tcl    Tree of the wide-line derivative, with its lead floor
# ==============================================================================

source flow/settings.tcl
source flow/cts_clock.tcl

# Repair settings that only the router's own commands reach
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  eval $::env(FLOW_TOOL_SETTINGS)
}

# ==============================================================================
# Port buffers
# ==============================================================================

# Sign-off wants a buffer between every port and its logic, and the ports
# that synthesis and placement left bare get one here, ahead of the tree.
buffer_ports -inputs -outputs
detailed_placement

# ==============================================================================
# Region gates
# ==============================================================================
place_region_gates

# ==============================================================================
# Clock tree
# ==============================================================================

# The kit's fanout limit of 8 holds on clock nets too. Options from the
# environment are added to these, and may not lift the cluster size.
set cluster_size 8
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
  set given [lsearch -exact $tree_options -sink_clustering_size]
  if {$given >= 0 && [lindex $tree_options $given+1] > $cluster_size} {
    error "CTS_ARGS asks for clusters over the fanout limit of $cluster_size"
  }
}
clock_tree_synthesis \
  -root_buf             sg13g2_buf_16 \
  -sink_clustering_size $cluster_size \
  {*}$tree_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_report $out_dir/clock.rpt
file delete $clock_report
set figures [report_clock_figures "after the tree" $clock_report]
check_tree_spread $figures 0.30

# ==============================================================================
# RAM clock taps
# ==============================================================================

# Read data leaves the 1024 x 64 RAM 7.3 to 7.4 ns after its clock, which
# leaves the read about 0.36 ns without a lead. Each RAM clock keeps release
# 1.1's lead of about 0.5 ns at the slow corner, and a lead below 0.3 ns stops
# the stage, since the read would then keep less than 0.5 ns after OCV.
set ram_clock_lead      0.50
set ram_lead_tolerance  0.10
set ram_lead_floor      0.30
tap_ram_clocks $ram_clock_lead $ram_lead_tolerance sg13g2_buf_2
report_clock_figures "after the RAM taps" $clock_report

proc check_ram_lead_floor {floor label} {
  dict for {ram lead} [ram_clock_leads] {
    if {$lead < $floor} {
      error [format "RAM clock %s leads its capture flops by %.3f ns %s, below %.2f ns" \
        $ram $lead $label $floor]
    }
  }
  puts [format "RAM clock leads %s: every one at %.2f ns or more" $label $floor]
}
check_ram_lead_floor $ram_lead_floor "after the taps"

# ==============================================================================
# Constraints on the built tree
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_flow_constraints $flow_sdc $out_dir/constraints_tree.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing "after the tree"

# ==============================================================================
# Timing repair
# ==============================================================================

# Both corners are loaded and scan_en is free, so the shift paths get hold
# repair too. The RAM inputs ask up to 1.05 ns of hold at the slow corner,
# and repair keeps 0.1 ns in hand for the wires still to be drawn.
set hold_margin 0.10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect

# ==============================================================================
# Checks and results
# ==============================================================================
check_macros
check_supplies
check_scan_chains $scan_chain_file
check_constraint_coverage
estimate_parasitics -placement
set figures [report_clock_figures "after repair" $clock_report]
check_port_register_spread $figures 0.50
check_ram_lead_floor $ram_lead_floor "after repair"
report_stage_timing "after the tree and repair"
report_ram_capture "after the tree"
report_design_area

write_db  $out_dir/$design_name.odb
write_def $out_dir/$design_name.def

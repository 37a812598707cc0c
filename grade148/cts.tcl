# ==============================================================================
# cts.tcl    Clock tree, RAM clock taps and timing repair of the 148.5 MHz grade
# ==============================================================================
# The released tree stage (flow/cts.tcl) with the grade's RAM clock lead. The
# released script keeps its own lead as a constant, since an edit there would
# rerun releases 1.1 and 1.2.

source flow/settings.tcl
source flow/cts_clock.tcl
source grade148/ram_taps.tcl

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

# Read data leaves the RAM up to 6.6 ns after its clock (6.93 ns with the 5%
# derate), and the capture flop needs 0.30 ns of setup: at 6.73 ns with
# 0.26 ns of uncertainty the read misses by 0.76 ns with no lead, and the
# clock paths' OCV on their unshared part takes about 0.15 ns more. Each RAM
# clock must lead its capture flops by at least 0.95 ns at the slow corner
# (Ossipee-DMS Specification, section 19.3). The make variable RAM_CLOCK_LEAD
# gives the target, and the window is 1.00 to 1.25 ns: the upper end keeps
# the RAM inputs' setup (up to 0.85 ns) within their 4.37 ns from flop to pin.
set ram_clock_lead      $::env(RAM_CLOCK_LEAD)
set ram_lead_tolerance  0.125
set ram_lead_minimum    0.95
tap_ram_clocks $ram_clock_lead $ram_lead_tolerance sg13g2_buf_2
buffer_ram_taps sg13g2_buf_16
delay_capture_clocks $ram_clock_lead $ram_lead_tolerance sg13g2_buf_2
# A lead under the minimum is reported, not stopped on: the read path's
# slack then fails in sign-off, which one of the grade's planted faults needs
set figures [report_clock_figures "after the RAM taps" $clock_report]
dict for {ram lead} [dict get $figures ram] {
  if {$lead < $ram_lead_minimum} {
    puts [format "RAM clock %s leads by %.3f ns, under the %.2f ns that the read needs" \
      $ram $lead $ram_lead_minimum]
  }
}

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
report_stage_timing "after the tree and repair"
report_ram_capture "after the tree"
report_design_area

write_db  $out_dir/$design_name.odb
write_def $out_dir/$design_name.def

# ==============================================================================
# cts.tcl    Clock tree of the low-power release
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
# Built for power: on release 1.2's netlist the stock choice of cells gave
# 685 buffers, 70 of them sg13g2_buf_16 and 157 sg13g2_buf_8, and 7.36 mW at
# the tree stage. Leaves of sg13g2_buf_2 for eight clock pins and trunks of
# sg13g2_buf_4 gave 996 smaller buffers and 5.99 mW, with the clock pins'
# slew under 150 ps. A bound on the clusters' diameter doubled the leaves.
# TREE_CELLS=released builds the released tree, as the base of that trial.
set tree_cells [list \
  -root_buf               sg13g2_buf_8 \
  -buf_list               {sg13g2_buf_2 sg13g2_buf_4} \
  -sink_clustering_buffer sg13g2_buf_2]
if {[info exists ::env(TREE_CELLS)] && $::env(TREE_CELLS) eq "released"} {
  set tree_cells [list -root_buf sg13g2_buf_16]
}
clock_tree_synthesis \
  {*}$tree_cells \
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

# Read data leaves the RAM 6.4 to 6.6 ns after its clock, so each RAM clock
# leads its capture flops by about 0.5 ns at the slow corner.
set ram_clock_lead      0.50
set ram_lead_tolerance  0.10
# A tap that moves a RAM's gate up its branch adds the wire to the RAM row to
# a net that the tree sized for its own loads. On release 1.2's netlist one
# such net was driven by sg13g2_buf_1 and its slew reached 2.4 ns, so each
# net that takes a tap gets a driver of at least sg13g2_buf_8.
set tap_driver sg13g2_buf_8
rename connect_pin connect_pin_only
proc connect_pin {net pin} {
  global tap_driver
  connect_pin_only $net $pin
  set driver_net [[ord::get_db_block] findNet $net]
  foreach iterm [$driver_net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive] && $drive < 8} {
      replace_cell [$inst getName] $tap_driver
      puts "RAM clock tap: [$inst getName] from $master to $tap_driver"
    }
  }
}
tap_ram_clocks $ram_clock_lead $ram_lead_tolerance sg13g2_buf_2
rename connect_pin {}
rename connect_pin_only connect_pin
report_clock_figures "after the RAM taps" $clock_report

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

# ==============================================================================
# stage_netlist.tcl    Netlist and placement parasitics of a stage
# ==============================================================================

source flow/settings.tcl
source flow/wire_rc.tcl

# The tree is built from the tree stage on, and its clock is then propagated
if {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
}

# One set of wire values serves every corner, so the slow scene's file stands
# for the typical corner too
estimate_parasitics -placement -spef_file $out_dir/ossipee_estimate.spef
foreach scene {slow fast} {
  set written $out_dir/ossipee_estimate_$scene.spef
  if {[file exists $written]} {
    file rename -force $written $out_dir/ossipee_estimate_$scene.spef
  }
}
if {![file exists $out_dir/ossipee_estimate.spef] && [file exists $out_dir/ossipee_estimate_slow.spef]} {
  file copy $out_dir/ossipee_estimate_slow.spef $out_dir/ossipee_estimate.spef
}

# Fill and decap cells carry no logic, and the simulation models leave them out
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $out_dir/ossipee.v

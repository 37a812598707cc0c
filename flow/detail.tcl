# ==============================================================================
# detail.tcl    Design repair and detailed placement
# ==============================================================================

source flow/settings.tcl

# ==============================================================================
# Repair
# ==============================================================================

# Slew, capacitance and fanout repair also takes in the stitched scan nets
# and the long way from each chain's last flop to its scan output.
estimate_parasitics -placement
repair_design
check_scan_enable_slew $scan_enable_slew

# ==============================================================================
# Detailed placement
# ==============================================================================
detailed_placement
optimize_mirroring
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
report_stage_timing "after detailed placement"
report_ram_capture "after detailed placement"
report_design_area

write_db  $out_dir/$design_name.odb
write_def $out_dir/$design_name.def

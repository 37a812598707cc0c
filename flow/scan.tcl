# ==============================================================================
# scan.tcl    Scan chain stitching after global placement
# ==============================================================================

source flow/settings.tcl

source flow/scan_stitch.tcl
global_connect

# ==============================================================================
# Checks and results
# ==============================================================================
check_scan_chains $scan_chain_file
check_constraint_coverage
estimate_parasitics -placement
report_stage_timing "after scan stitching"

write_verilog $out_dir/$design_name.v
write_db      $out_dir/$design_name.odb
write_def     $out_dir/$design_name.def

# ==============================================================================
# handoff_sdc.tcl    Self-contained SDC of one mode for integration
# ==============================================================================

set design_name ossipee
set_thread_count $::env(THREADS)

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists ::env(RAM_MASTER)]} {
  set ram_master $::env(RAM_MASTER)
} else {
  set ram_master RM_IHPSG13_1P_512x64_c2_bm_bist
}
read_liberty $platform_dir/lib/${ram_master}_slow_1p08V_125C.lib
read_db $::env(IN_DB)

# The mode's own constraints, read on the built tree, so that every port
# delay is resolved against the mean clock arrival at the registers and the
# written file needs no helper
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT_SDC)
puts "constraints of $::env(MODE_SDC) written to $::env(OUT_SDC)"

# ==============================================================================
# final.tcl    Fill, netlist, GDS and hand-off views of the 148.5 MHz grade
# ==============================================================================
# The released final stage (flow/final.tcl), with the timing views written
# from the grade's functional constraints at 6.73 ns.

source flow/settings.tcl
source flow/route_checks.tcl

read_tree_constraints $flow_sdc $out_dir/constraints_tree.log

# ==============================================================================
# Fill
# ==============================================================================

# Plain fill cells only: decap placed after routing breaks the kit's rule M1.b,
# so it went in ahead of the router. The keep-out has no rows and stays empty.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_keepout_empty

# ==============================================================================
# Checks
# ==============================================================================
set route_report $out_dir/route_drc.rpt
drt::check_drc -output_file $route_report
set faults [check_routed_design $route_report]
if {[llength $faults] > 0} {
  error "the final layout has:\n[join $faults \n]"
}
check_macros
check_constraint_coverage

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage_timing "final"
check_scan_enable_slew $scan_enable_slew
report_design_area
report_wire_length -summary

# ==============================================================================
# Database, netlist and constraints
# ==============================================================================
write_db      $out_dir/$design_name.odb
write_def     $out_dir/$design_name.def
write_verilog -remove_cells $fill_cells $out_dir/$design_name.v
write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef
open_keepout_in_abstract $out_dir/$design_name.lef

# ==============================================================================
# GDS
# ==============================================================================
set gds_files [list \
  $platform_dir/gds/sg13g2_stdcell.gds \
  $platform_dir/gds/$ram_master.gds]
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/$ram_master.lef]
puts [exec klayout -zz -r flow/final_gds.py \
  -rd def_file=$out_dir/$design_name.def \
  -rd lef_files=[join $lef_files ,] \
  -rd gds_files=[join $gds_files ,] \
  -rd map_file=$platform_dir/sg13g2.map \
  -rd gds_out=$out_dir/$design_name.gds 2>@1]

# Nothing below TopMetal1 in the keep-out of the GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python scripts/check_keepout_gds.py $out_dir/$design_name.gds 2>@1]

# ==============================================================================
# Timing views
# ==============================================================================

# Each corner's Liberty view and SPEF come from a session of its own with
# only that corner loaded. With both loaded, the fast view would take the
# slow corner's clock to output and hide hold misses at the top level.
set view_sdc $out_dir/${design_name}_views.sdc
write_view_constraints constraints/ossipee_148_func.sdc $view_sdc
foreach corner {slow fast typ} {
  set log $out_dir/view_$corner.log
  set env(VIEW_CORNER) $corner
  set env(VIEW_SDC)    $view_sdc
  set env(IN_DB)       $out_dir/$design_name.odb
  exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) \
    -log $log flow/final_view.tcl >& /dev/null
  puts "view $corner: $out_dir/${design_name}_$corner.lib, $out_dir/${design_name}_$corner.spef"
}

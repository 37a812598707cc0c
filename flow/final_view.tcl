# ==============================================================================
# final_view.tcl    Liberty view and SPEF of one corner
# ==============================================================================

set design_name ossipee
set out_dir     $::env(OUT_DIR)
set corner      $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
if {[info exists ::env(RAM_MASTER)]} {
  set ram_master $::env(RAM_MASTER)
} else {
  set ram_master RM_IHPSG13_1P_512x64_c2_bm_bist
}

# ==============================================================================
# Libraries of the corner
# ==============================================================================
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C 1.12}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C 0.88}
  typ  {sg13g2_stdcell_typ_1p20V_25C   _typ_1p20V_25C   1}
}
lassign [dict get $views $corner] cell_view ram_suffix cap_scale
read_liberty $platform_dir/lib/$cell_view.lib

# The RAM view states the A_DOUT load limit in farads under a pF unit, so the
# view is read from a copy with the limit in pF, as in every stage.
set channel [open $platform_dir/lib/$ram_master$ram_suffix.lib r]
set text [read $channel]
close $channel
regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text
set ram_view $out_dir/view_$corner$ram_suffix.lib
set channel [open $ram_view w]
puts -nonewline $channel $text
close $channel
read_liberty $ram_view

# ==============================================================================
# Design, constraints and parasitics
# ==============================================================================
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Cut resistances from the technology LEF, as the sign-off extraction takes
# them
set cut_count 0
set channel [open $platform_dir/lef/sg13g2_tech.lef r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} continue
  if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {[$layer getType] eq "CUT"} {
      $layer setResistance $ohms
      incr cut_count
    }
  }
}
close $channel
if {$cut_count == 0} {
  error "no cut resistance in the technology LEF"
}

set spef $out_dir/${design_name}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef

# The kit's rules are nominal only. Sign-off takes max and min RC as the
# nominal capacitance times 1.12 and 0.88 through the SPEF's C_UNIT, so the
# view carries the same scale before it is timed.
set channel [open $spef r]
set text [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT\s+\S+\s+PF\s*$} $text "*C_UNIT $cap_scale PF" text]} {
  error "no *C_UNIT line in $spef"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
unset text
read_spef $spef

# ==============================================================================
# Views
# ==============================================================================
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $out_dir/${design_name}_$corner.lib

# ==============================================================================
# eco_paths.tcl    Slack of the paths that ECO 1 drew
# ==============================================================================

set top        ossipee
set ram_master [expr {[info exists ::env(RAM_MASTER)] ? $::env(RAM_MASTER) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]

set views {
  slow {sg13g2_stdcell_slow_1p08V_125C ${ram_master}_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   ${ram_master}_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C ${ram_master}_fast_1p32V_m55C}
}

set corner  $::env(CORNER)
set netlist $::env(NETLIST)
set spef    $::env(SPEF)
set sdc     $::env(SDC)
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set report [open $::env(REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc give_up {reason} {
  say "FAIL  ECO paths ($::corner): $reason"
  close $::report
  exit 1
}

# ------------------------------------------------------------------------------
# Design, parasitics and functional constraints
# ------------------------------------------------------------------------------
lassign [subst [dict get $views $corner]] cell_view ram_view
foreach file [list $netlist $spef $sdc $platform_dir/lib/$cell_view.lib $platform_dir/lib/$ram_view.lib] {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "cannot read $file"
  }
}
if {[catch {
  read_liberty $platform_dir/lib/$cell_view.lib
  read_liberty $platform_dir/lib/$ram_view.lib
  read_verilog $netlist
  link_design  $top
  read_spef    $spef
  set ::clock_tree_built 1
  read_sdc     $sdc
  set_propagated_clock [all_clocks]
} message]} {
  give_up "design not loaded: $message"
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
# Each group by its end or start pins: the decode ends at the shadow bit, the
# copy crosses the die to the active bit, and the select starts at the active
# bit and ends at the FIFO entries
set shadow spare_input_config_sdfrbpq_1_0
set active spare_output_sdfrbpq_1_0
set groups [list \
  "decode to shadow bit"       [list -through [get_nets eco1_hit_order] -to $shadow/D] \
  "shadow to active bit"       [list -from $shadow/CLK -to $active/D] \
  "select to chroma bits"      [list -from $active/CLK -through [get_nets eco1_chroma_select_*]]]

foreach {name selection} $groups {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1]
    if {[llength $paths] == 0} {
      give_up "no $delay path for $name"
    }
    set slack [get_property [lindex $paths 0] slack]
    say [format "%-24s %-5s %s  slack %8.3f ns  from %s" $name $delay $corner $slack \
      [get_full_name [get_property [lindex $paths 0] startpoint]]]
    set key [string map {" " _} $name]
    say "FIGURE eco_${key}_[expr {$delay eq "max" ? "setup" : "hold"}]_${corner}_ns [format %.3f $slack]"
  }
}
close $report

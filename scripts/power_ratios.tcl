# ==============================================================================
# power_ratios.tcl    Idle and one-stream power against full load
# ==============================================================================

set idle_limit_pct       15.0
set one_stream_limit_pct 42.0
set annotated_min_pct    95.0
set top                  ossipee
set ram_master           RM_IHPSG13_1P_512x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set netlist    $::env(NETLIST)
set saif_dir   $::env(SAIF_DIR)
set sdc        $::env(SDC)
set spef       [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set scope      [expr {[info exists ::env(SAIF_SCOPE)] ? $::env(SAIF_SCOPE) : "ossipee_tb/dut"}]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

set report [open $::env(REPORT) w]

# Result lines go to the report as well as the log
proc say {line} {
  puts $line
  puts $::report $line
}

set runs {idle one_stream workload}
foreach run $runs {
  if {![file exists $saif_dir/$run.saif]} {
    say "FAIL  power ratios: no activity for the $run run ($saif_dir/$run.saif)"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------------------
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/${ram_master}_typ_1p20V_25C.lib
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$ram_master.lef
read_verilog $netlist
link_design $top
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  set parasitics "none, pin loads only"
}

set macros      [get_cells -quiet -hierarchical -filter "ref_name == $ram_master"]
set macro_names [lmap cell $macros {get_full_name $cell}]
set macro_pins  [llength [get_pins -quiet -of_objects $macros]]
set cell_pins   [expr {[llength [get_pins -hierarchical *]] - $macro_pins}]

# ------------------------------------------------------------------------------
# Power of each run
# ------------------------------------------------------------------------------
# Standard-cell power is the total less the macro and pad groups. Pins with
# no activity of their own would fall back to a default toggle rate, so a run
# that leaves more than a few cells unannotated is refused.
proc group_total {groups group} {
  if {![regexp "\"$group\":\\s*\\{\[^\\}\]*\"total\":\\s*(\[-+0-9.eE\]+)" $groups -> watts]} {
    error "no $group group in the power report"
  }
  return $watts
}

set failed 0
foreach run $runs {
  set channel [open $saif_dir/$run.saif r]
  set head [read $channel 2000]
  close $channel
  if {![regexp {\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns)\)} $head -> scale unit]
      || ![regexp {\(DURATION\s+([0-9.]+)\)} $head -> duration]} {
    say "FAIL  power ratios: $saif_dir/$run.saif gives no time scale or duration"
    exit 1
  }
  set window_ns [expr {$duration * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]

  unset_power_activity -pins [get_pins -hierarchical *] -input_ports [get_ports *]
  read_saif -scope $scope $saif_dir/$run.saif

  with_output_to_variable annotation {report_activity_annotation -report_unannotated}
  set unannotated 0
  foreach line [split $annotation \n] {
    set pin [string map {\\ {}} [string trim $line]]
    if {![string match */* $pin]} {
      continue
    }
    if {[string range $pin 0 [expr {[string last / $pin] - 1}]] ni $macro_names} {
      incr unannotated
    }
  }
  set annotated_pct [expr {100.0 * ($cell_pins - $unannotated) / $cell_pins}]

  with_output_to_variable groups {report_power -format json}
  set total [group_total $groups Total]
  set macro [group_total $groups Macro]
  set pad   [group_total $groups Pad]
  set cells_mw [expr {1000.0 * ($total - $macro - $pad)}]
  dict set power $run $cells_mw

  say [format "%-11s %8.3f mW  cells, %7.3f mW macros, %8.1f ns, %5.1f%% of pins annotated" \
    $run $cells_mw [expr {1000.0 * $macro}] $window_ns $annotated_pct]
  if {$annotated_pct < $annotated_min_pct} {
    say [format "FAIL  %s run annotates %.1f%% of the cells' pins, under %.0f%%" \
      $run $annotated_pct $annotated_min_pct]
    set failed 1
  }
}
say "netlist     $netlist"
say "parasitics  $parasitics"

# ------------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------------
set full [dict get $power workload]
if {$full <= 0.0} {
  say "FAIL  power ratios: no full-load power"
  exit 1
}
foreach {run limit} [list idle $idle_limit_pct one_stream $one_stream_limit_pct] {
  set ratio [expr {100.0 * [dict get $power $run] / $full}]
  say [format "FIGURE power_%s_mw %.3f" $run [dict get $power $run]]
  say [format "FIGURE power_%s_pct %.1f" $run $ratio]
  if {$ratio > $limit} {
    say [format "FAIL  %s power is %.1f%% of full load, over %.0f%%" $run $ratio $limit]
    set failed 1
  } else {
    say [format "PASS  %s power is %.1f%% of full load, at most %.0f%%" $run $ratio $limit]
  }
}
say [format "FIGURE power_workload_mw %.3f" $full]
close $report
exit $failed

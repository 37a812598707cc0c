# ==============================================================================
# power_ratios.tcl    Idle and one-stream power against full load
# ==============================================================================

set idle_limit_pct       15.0
set one_stream_limit_pct 42.0
set annotated_min_pct    95.0
set top                  ossipee
set ram_master           RM_IHPSG13_1P_512x64_c2_bm_bist
set runs                 {idle one_stream workload}

# Corner, cell view, RAM view suffix, name, conditions
set corners {
  typ  {sg13g2_stdcell_typ_1p20V_25C   _typ_1p20V_25C   typical "1.20 V, 25 C"}
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C slow    "1.08 V, 125 C"}
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set netlist  $::env(NETLIST)
set saif_dir $::env(SAIF_DIR)
set sdc      $::env(SDC)
set scope    [expr {[info exists ::env(SAIF_SCOPE)] ? $::env(SAIF_SCOPE) : "ossipee_tb/dut"}]
set target   [expr {[info exists ::env(MAKE_TARGET)] ? $::env(MAKE_TARGET) : ""}]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

set report_dir [file dirname $::env(REPORT)]
set report     [open $::env(REPORT) w]

# Result lines go to the report as well as the log
proc say {line} {
  puts $line
  puts $::report $line
}

foreach run $runs {
  if {![file exists $saif_dir/$run.saif]} {
    say "FAIL  power ratios: no activity for the $run run ($saif_dir/$run.saif)"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Libraries and parasitics of each corner
# ------------------------------------------------------------------------------
define_corners {*}[dict keys $corners]
foreach {corner view} $corners {
  lassign $view cell_view ram_suffix
  set cell_lib $platform_dir/lib/$cell_view.lib
  set ram_lib  $platform_dir/lib/$ram_master$ram_suffix.lib

  # The RAM view states the A_DOUT load limit in farads under a pF unit, so
  # the view is read from a copy with the limit in pF, as in the flow.
  set channel [open $ram_lib r]
  set text [read $channel]
  close $channel
  regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text
  set ram_copy $report_dir/$ram_master$ram_suffix.lib
  set channel [open $ram_copy w]
  puts -nonewline $channel $text
  close $channel

  read_liberty -corner $corner $cell_lib
  read_liberty -corner $corner $ram_copy
  dict set liberty $corner [list $cell_lib $ram_lib]
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$ram_master.lef
read_verilog $netlist
link_design $top
read_sdc $sdc

# An empty or missing SPEF_<CORNER> leaves that corner on pin loads alone
foreach corner [dict keys $corners] {
  set variable SPEF_[string toupper $corner]
  set spef [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  dict set spef_file $corner $spef
  if {$spef eq ""} {
    dict set parasitics $corner "none, pin loads only"
    continue
  }
  set channel [open $spef r]
  set head [read $channel 2000]
  close $channel
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $head -> c_scale c_unit]} {
    say "FAIL  power ratios: $spef gives no capacitance unit"
    exit 1
  }
  read_spef -corner $corner $spef
  dict set parasitics $corner "extracted, [file tail $spef] (C_UNIT $c_scale $c_unit)"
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
set kinds {internal switching leakage total}

proc group_power {groups group} {
  if {![regexp [format {"%s":\s*\{([^\}]*)\}} $group] $groups -> body]} {
    error "no $group group in the power report"
  }
  foreach kind $::kinds {
    if {![regexp [format {"%s":\s*([-+0-9.eE]+)} $kind] $body -> watts]} {
      error "no $kind power in the $group group of the power report"
    }
    dict set values $kind $watts
  }
  return $values
}

# Window figures of the testbench, in its log beside the SAIF
proc bench_window {log} {
  if {![file exists $log]} {
    return {}
  }
  set channel [open $log r]
  set text [read $channel]
  close $channel
  if {[regexp -line {^FIGURE power_from_ns\s+([0-9.]+)} $text -> from]
      && [regexp -line {^FIGURE power_to_ns\s+([0-9.]+)} $text -> to]} {
    return [list $from $to]
  }
  return {}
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
  dict set window_ns $run [expr {$duration * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]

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
  dict set annotated $run $annotated_pct
  if {$annotated_pct < $annotated_min_pct} {
    say [format "FAIL  %s run annotates %.1f%% of the cells' pins, under %.0f%%" \
      $run $annotated_pct $annotated_min_pct]
    set failed 1
  }

  foreach corner [dict keys $corners] {
    with_output_to_variable groups {report_power -corner $corner -format json -digits 6}
    foreach group {Clock Sequential Combinational Macro Pad Total} {
      dict set power $run $corner $group [group_power $groups $group]
    }
    foreach kind $kinds {
      set cells [expr {[dict get $power $run $corner Total $kind]
                       - [dict get $power $run $corner Macro $kind]
                       - [dict get $power $run $corner Pad $kind]}]
      dict set power $run $corner Cells $kind $cells
    }
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
proc mw {run corner group kind} {
  return [expr {1000.0 * [dict get $::power $run $corner $group $kind]}]
}

say [format "%-11s %-6s %10s %10s %8s %11s %10s" \
  run corner "cells mW" "RAMs mW" leakage "window ns" annotated]
foreach run $runs {
  foreach corner [dict keys $corners] {
    set cells [mw $run $corner Cells total]
    set leakage_pct [expr {$cells > 0.0 ? 100.0 * [mw $run $corner Cells leakage] / $cells : 0.0}]
    say [format "%-11s %-6s %10.3f %10.3f %7.1f%% %11.1f %9.1f%%" \
      $run $corner $cells [mw $run $corner Macro total] $leakage_pct \
      [dict get $window_ns $run] [dict get $annotated $run]]
  }
}
say "netlist     $netlist"
foreach corner [dict keys $corners] {
  say [format "%-11s %s" "$corner RC" [dict get $parasitics $corner]]
}

# ------------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------------
set limits [list idle $idle_limit_pct one_stream $one_stream_limit_pct]
foreach corner [dict keys $corners] {
  set name [lindex [dict get $corners $corner] 2]
  set full [mw workload $corner Cells total]
  if {$full <= 0.0} {
    say "FAIL  power ratios: no full-load power at the $name corner"
    exit 1
  }
  dict set ratio workload $corner 100.0
  foreach {run limit} $limits {
    set run_mw [mw $run $corner Cells total]
    set run_pct [expr {100.0 * $run_mw / $full}]
    dict set ratio $run $corner $run_pct
    say [format "FIGURE power_%s_mw_%s %.3f" $run $corner $run_mw]
    say [format "FIGURE power_%s_pct_%s %.1f" $run $corner $run_pct]
    if {$run_pct > $limit} {
      say [format "FAIL  %s power at the %s corner is %.1f%% of full load, over %.0f%%" \
        $run $name $run_pct $limit]
      set failed 1
    } else {
      say [format "PASS  %s power at the %s corner is %.1f%% of full load, at most %.0f%%" \
        $run $name $run_pct $limit]
    }
  }
  say [format "FIGURE power_workload_mw_%s %.3f" $corner $full]
}

# ------------------------------------------------------------------------------
# Report of each run and corner
# ------------------------------------------------------------------------------
set generator "scripts/power_ratios.tcl"
if {$target ne ""} {
  append generator " (make $target)"
}
set group_rows {
  Clock         "Clock tree"
  Sequential    "Registers"
  Combinational "Combinational logic"
}

foreach run $runs {
  set window [bench_window $saif_dir/$run.log]
  set length [dict get $window_ns $run]
  if {$window ne ""} {
    lassign $window from to
    set window_line [format "%.1f ns to %.1f ns of simulated time, %.1f ns long (SAIF duration)" \
      $from [expr {$from + $length}] $length]
    set bench_line "power_from_ns $from, power_to_ns $to ([file tail $saif_dir/$run.log])"
  } elseif {[file exists $saif_dir/$run.log]} {
    set window_line [format "0.0 ns to %.1f ns of simulated time, the whole run (SAIF duration)" $length]
    set bench_line "none, [file tail $saif_dir/$run.log] prints no power_from_ns and power_to_ns"
  } else {
    set window_line [format "%.1f ns long (SAIF duration), start not known" $length]
    set bench_line "not known, no testbench log beside the SAIF"
  }

  foreach corner [dict keys $corners] {
    lassign [dict get $liberty $corner] cell_lib ram_lib
    set spef [dict get $spef_file $corner]
    set cells_mw [mw $run $corner Cells total]
    set channel [open $report_dir/${run}_$corner.rpt w]

    puts $channel "Generated by $generator from netlist $netlist,\
      SPEF [expr {$spef eq "" ? "none" : $spef}], Liberty $cell_lib and $ram_lib,\
      SAIF $saif_dir/$run.saif"
    puts $channel ""
    puts $channel [format "%-20s %s" Run $run]
    lassign [dict get $corners $corner] cell_view ram_suffix name conditions
    puts $channel [format "%-20s %s" Corner "$name ($conditions)"]
    puts $channel [format "%-20s %s" Window $window_line]
    puts $channel [format "%-20s %s" "Testbench window" $bench_line]
    puts $channel [format "%-20s %s" Parasitics [dict get $parasitics $corner]]
    puts $channel [format "%-20s %.1f%% of the standard cells' pins" Annotated [dict get $annotated $run]]
    puts $channel ""

    puts $channel [format "%-20s %10s %10s %10s %10s %7s" Group Internal Switching Leakage Total Share]
    puts $channel [format "%-20s %10s %10s %10s %10s %7s" "" (mW) (mW) (mW) (mW) (%)]
    puts $channel [string repeat - 72]
    foreach {group label} $group_rows {
      set values {}
      foreach kind $kinds {
        lappend values [mw $run $corner $group $kind]
      }
      set share [expr {$cells_mw > 0.0 ? 100.0 * [lindex $values end] / $cells_mw : 0.0}]
      puts $channel [format "%-20s %10.4f %10.4f %10.4f %10.4f %7.1f" $label {*}$values $share]
    }
    puts $channel [string repeat - 72]
    set values [lmap kind $kinds {mw $run $corner Cells $kind}]
    puts $channel [format "%-20s %10.4f %10.4f %10.4f %10.4f %7.1f" "Standard cells" {*}$values \
      [expr {$cells_mw > 0.0 ? 100.0 : 0.0}]]
    set values [lmap kind $kinds {mw $run $corner Macro $kind}]
    puts $channel [format "%-20s %10.4f %10.4f %10.4f %10.4f" "RAMs, apart" {*}$values]
    puts $channel ""

    set leakage_pct [expr {$cells_mw > 0.0 ? 100.0 * [mw $run $corner Cells leakage] / $cells_mw : 0.0}]
    set full [mw workload $corner Cells total]
    if {$run eq "workload"} {
      set limit_text "the full-load run"
    } else {
      set limit_text [format "limit %.0f%%" [dict get $limits $run]]
    }
    puts $channel [format "%-20s %.1f%% of standard-cell power" "Leakage share" $leakage_pct]
    puts $channel [format "%-20s %.4f mW of standard cells (workload run, same corner)" "Full load" $full]
    puts $channel [format "%-20s %.1f%% (%s)" "Ratio to full load" [dict get $ratio $run $corner] $limit_text]
    puts $channel ""

    puts $channel "Clock tree           report_power's Clock group, the cells whose outputs all lie"
    puts $channel "                     on the clock network (clock buffers, inverters and the"
    puts $channel "                     sg13g2_slgcp_1 gates)"
    puts $channel "Registers            report_power's Sequential group, the flops with their clock pins"
    puts $channel "Combinational logic  report_power's Combinational group, every other standard cell"
    puts $channel "RAMs                 report_power's Macro group, the $ram_master"
    puts $channel "                     macros, left out of the standard cells and the ratio"
    puts $channel ""
    puts $channel "The switching power of a net is counted with the cell that drives it, and"
    puts $channel "nets driven by the block's input ports are left out. The SAIF names no RAM"
    puts $channel "pin, so the RAMs' inputs take the activity of the nets that drive them and"
    puts $channel "their outputs take none."
    close $channel
  }
}

close $report
exit $failed

# ==============================================================================
# power_ratios.tcl    Idle and one-stream power against full load
# ==============================================================================

set idle_limit_pct       15.0
set one_stream_limit_pct 42.0
set annotated_min_pct    95.0
set parasitics_min_pct   [expr {[info exists ::env(PARASITICS_MIN_PCT)] ? $::env(PARASITICS_MIN_PCT) : 99.0}]
set top                  ossipee
set ram_master           [expr {[info exists ::env(RAM_MASTER)] ? $::env(RAM_MASTER) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set decap_cells          sg13g2_decap_*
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

set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set report_dir [file dirname $::env(REPORT)]
set report     [open $::env(REPORT) w]

# Result lines go to the report as well as the log
proc say {line} {
  puts $line
  puts $::report $line
}

proc fail {message} {
  say "FAIL  power ratios: $message"
  close $::report
  exit 1
}

foreach run $runs {
  if {![file exists $saif_dir/$run.saif] || [file size $saif_dir/$run.saif] == 0} {
    fail "no activity for the $run run ($saif_dir/$run.saif)"
  }
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# OpenSTA 3.1.0 reported zero power for the second scene asked for in one
# session, so this session takes the first corner and starts one session for
# each other corner, which hands its results back in a Tcl file.
set all_corners $corners
if {[info exists ::env(POWER_CORNER)]} {
  set corners [dict filter $all_corners key $::env(POWER_CORNER)]
} else {
  set corners [dict filter $all_corners key [lindex [dict keys $all_corners] 0]]
}

# ------------------------------------------------------------------------------
# Libraries of each corner
# ------------------------------------------------------------------------------
# The RAM views state the A_DOUT load limit in farads under a pF unit. Power
# takes no limit from them, so OpenSTA reads the kit's views unchanged.
define_corners {*}[dict keys $corners]
foreach {corner view} $corners {
  lassign $view cell_view ram_suffix
  set cell_lib $platform_dir/lib/$cell_view.lib
  set ram_lib  $platform_dir/lib/$ram_master$ram_suffix.lib
  read_liberty -corner $corner $cell_lib
  read_liberty -corner $corner $ram_lib
  dict set liberty $corner [list $cell_lib $ram_lib]
}

read_verilog $netlist
link_design $top
read_sdc $sdc

# ------------------------------------------------------------------------------
# Parasitics of each corner
# ------------------------------------------------------------------------------
# An empty SPEF_<CORNER> leaves that corner on pin loads alone. A named SPEF
# must be read and cover the driven nets, to avoid figures that quietly fall
# back to pin loads.
foreach corner [dict keys $corners] {
  set variable SPEF_[string toupper $corner]
  set spef [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  dict set spef_file $corner $spef
  if {$spef eq ""} {
    dict set parasitics $corner "none, pin loads only"
    continue
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    fail "no parasitics for the $corner corner ($spef)"
  }

  if {![info exists loaded_drivers]} {
    set loaded_drivers 0
    foreach pin [get_pins -quiet -hierarchical * -filter "direction == output"] {
      if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
                      -filter "direction == input"]] > 0} {
        incr loaded_drivers
      }
    }
  }

  set channel [open $spef r]
  set head [read $channel 2000]
  close $channel
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $head -> c_scale c_unit]} {
    fail "$spef gives no capacitance unit"
  }
  if {[catch {read_spef -corner $corner $spef} message]} {
    fail "$spef could not be read ($message)"
  }

  # Drivers without a load are left out of the SPEF
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [split $text \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
                                  -filter "direction == input"]] > 0} {
      incr missing
    }
  }
  set covered_pct [expr {$loaded_drivers > 0 ? 100.0 * ($loaded_drivers - $missing) / $loaded_drivers : 0.0}]
  if {$covered_pct < $parasitics_min_pct} {
    fail [format "%s covers %.1f%% of the driven nets, under %.0f%%" $spef $covered_pct $parasitics_min_pct]
  }
  dict set parasitics $corner [format "extracted, %s (C_UNIT %s %s), %.1f%% of driven nets" \
    [file tail $spef] $c_scale $c_unit $covered_pct]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set macros      [get_cells -quiet -hierarchical -filter "ref_name == $ram_master"]
set macro_names [lmap cell $macros {string map {\\ {}} [get_full_name $cell]}]
set decaps      [get_cells -quiet -hierarchical -filter "ref_name =~ $decap_cells"]
set all_pins    [get_pins -hierarchical *]

set cell_pins 0
foreach pin $all_pins {
  set name [string map {\\ {}} [get_full_name $pin]]
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  if {$instance ni $macro_names} {
    dict incr pin_count $instance
    incr cell_pins
  }
}
set cell_count [expr {[llength [get_cells -hierarchical *]] - [llength $macros]}]

# ------------------------------------------------------------------------------
# Power of each run
# ------------------------------------------------------------------------------
# Standard-cell power is the total less the macro and pad groups. Pins with
# no activity of their own would fall back to a default toggle rate, so a run
# that leaves more than a few cells unannotated is refused.
set kinds {internal switching leakage total}

# OpenSTA writes the JSON form with puts, which with_output_to_variable
# does not catch, so it goes through a file
proc power_json {args} {
  set file $::report_dir/power.json
  report_power {*}$args -format json -digits 6 > $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

proc group_power {groups group} {
  if {![regexp [format {"%s":\s*\{([^\}]*)\}} $group] $groups -> body]} {
    fail "no $group group in the power report"
  }
  foreach kind $::kinds {
    if {![regexp [format {"%s":\s*([-+0-9.eE]+)} $kind] $body -> watts]
        || ![string is double -strict $watts]} {
      fail "no $kind power in the $group group of the power report"
    }
    dict set values $kind $watts
  }
  return $values
}

# Leakage of the decoupling cells, from their own rows
proc decap_leakage {corner} {
  if {[llength $::decaps] == 0} {
    return 0.0
  }
  set rows [power_json -instances $::decaps -scene $corner]
  set watts 0.0
  set count 0
  foreach {-> value} [regexp -all -inline {"leakage":\s*([-+0-9.eE]+)} $rows] {
    set watts [expr {$watts + $value}]
    incr count
  }
  if {$count != [llength $::decaps]} {
    fail "$count of [llength $::decaps] decoupling cells in the power report"
  }
  return $watts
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
  set text [read $channel]
  close $channel
  if {![regexp {\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns)\)} $text -> scale unit]
      || ![regexp {\(DURATION\s+([0-9.]+)\)} $text -> duration]} {
    fail "$saif_dir/$run.saif gives no time scale or duration"
  }
  dict set window_ns $run [expr {$duration * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]

  # OpenSTA keeps an escaped character other than a bracket, slash or
  # backslash as two characters, so the registers (u_name\.field\[3\]\$_DFF_P_)
  # go unannotated and their pins fall back to propagated activity. It reads
  # a copy with those escapes removed.
  regsub -all {\\([^][/\\])} $text {\1} text
  set saif_copy $report_dir/$run.names.saif
  set channel [open $saif_copy w]
  puts -nonewline $channel $text
  close $channel
  unset text

  unset_power_activity -pins $all_pins -input_ports [get_ports *]
  if {[catch {read_saif -scope $scope $saif_copy} message] || !$message} {
    fail "$saif_dir/$run.saif could not be read"
  }
  file delete $saif_copy

  with_output_to_variable annotation {report_activity_annotation -report_unannotated}
  set unannotated 0
  set open_pins {}
  foreach line [split $annotation \n] {
    set pin [string map {\\ {}} [string trim $line]]
    if {![string match */* $pin] || [string match "* *" $pin]} {
      continue
    }
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[dict exists $pin_count $instance]} {
      incr unannotated
      dict incr open_pins $instance
    }
  }
  set bare 0
  dict for {instance count} $open_pins {
    if {$count == [dict get $pin_count $instance]} {
      incr bare
    }
  }
  dict set annotated $run [expr {$cell_pins > 0 ? 100.0 * ($cell_pins - $unannotated) / $cell_pins : 0.0}]
  dict set bare_cells $run $bare
  dict set partial_cells $run [expr {[dict size $open_pins] - $bare}]

  foreach corner [dict keys $corners] {
    set groups [power_json -scene $corner]
    foreach group {Clock Sequential Combinational Macro Pad Total} {
      dict set power $run $corner $group [group_power $groups $group]
    }
    foreach kind $kinds {
      set cells [expr {[dict get $power $run $corner Total $kind]
                       - [dict get $power $run $corner Macro $kind]
                       - [dict get $power $run $corner Pad $kind]}]
      dict set power $run $corner Cells $kind $cells
    }
    dict set power $run $corner Decap leakage [decap_leakage $corner]
  }
}
set macro_count [llength $macros]
set decap_count [llength $decaps]

# ------------------------------------------------------------------------------
# Other corners
# ------------------------------------------------------------------------------
if {[info exists ::env(POWER_CORNER)]} {
  set corner $::env(POWER_CORNER)
  set channel [open $report_dir/power_$corner.data w]
  foreach run $runs {
    puts $channel [list dict set power $run $corner [dict get $power $run $corner]]
  }
  foreach name {parasitics spef_file liberty} {
    puts $channel [list dict set $name $corner [dict get [set $name] $corner]]
  }
  close $channel
  close $report
  exit 0
}

foreach corner [lrange [dict keys $all_corners] 1 end] {
  set part $report_dir/power_$corner.part
  file delete $part $report_dir/power_$corner.data
  set ::env(POWER_CORNER) $corner
  set ::env(REPORT) $part
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads \
                       -exit [info script] >@ stdout 2>@ stderr}]
  unset ::env(POWER_CORNER)
  set lines {}
  if {[file exists $part]} {
    set channel [open $part r]
    set lines [split [read $channel] \n]
    close $channel
  }
  foreach line $lines {
    if {[string match FAIL* $line]} {
      puts $report $line
    }
  }
  if {$status || ![file exists $report_dir/power_$corner.data]} {
    if {[lsearch -glob $lines FAIL*] < 0} {
      say "FAIL  power ratios: the session of the $corner corner stopped"
    }
    close $report
    exit 1
  }
  source $report_dir/power_$corner.data
  file delete $part $report_dir/power_$corner.data
}
set corners $all_corners

# Activity is the same at every corner
foreach run $runs {
  if {[dict get $annotated $run] < $annotated_min_pct} {
    say [format "FAIL  %s run annotates %.1f%% of the cells' pins, under %.0f%%" \
      $run [dict get $annotated $run] $annotated_min_pct]
    set failed 1
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
proc mw {run corner group kind} {
  return [expr {1000.0 * [dict get $::power $run $corner $group $kind]}]
}

proc uw {run corner group kind} {
  return [expr {1e6 * [dict get $::power $run $corner $group $kind]}]
}

say [format "%-11s %-6s %9s %9s %10s %9s %11s %10s %9s" \
  run corner "cells mW" "RAMs mW" "leakage uW" "decap uW" "window ns" annotated "no pins"]
foreach run $runs {
  foreach corner [dict keys $corners] {
    say [format "%-11s %-6s %9.3f %9.3f %10.3f %9.3f %11.1f %9.1f%% %9d" \
      $run $corner [mw $run $corner Cells total] [mw $run $corner Macro total] \
      [uw $run $corner Total leakage] [uw $run $corner Decap leakage] \
      [dict get $window_ns $run] [dict get $annotated $run] [dict get $bare_cells $run]]
  }
}
say "netlist     $netlist, $cell_count standard cells, $macro_count RAMs,\
  $decap_count decoupling cells"
foreach corner [dict keys $corners] {
  say [format "%-11s %s" "$corner RC" [dict get $parasitics $corner]]
}
say "engine      OpenSTA [sta::version], report_power"

# ------------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------------
set limits [list idle $idle_limit_pct one_stream $one_stream_limit_pct]
foreach corner [dict keys $corners] {
  set name [lindex [dict get $corners $corner] 2]
  set full [mw workload $corner Cells total]
  if {$full <= 0.0} {
    fail "no full-load power at the $name corner"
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
  say [format "FIGURE power_leakage_uw_%s %.3f" $corner [uw workload $corner Total leakage]]
  say [format "FIGURE power_decap_leakage_uw_%s %.3f" $corner [uw workload $corner Decap leakage]]
}

# ------------------------------------------------------------------------------
# Report of each run and corner
# ------------------------------------------------------------------------------
set generator "scripts/power_ratios.tcl in OpenSTA [sta::version]"
if {$target ne ""} {
  append generator " (make $target)"
}
set group_rows {
  Clock         "Clock tree"
  Sequential    "Registers"
  Combinational "Combinational logic"
}
set rule [string repeat - 72]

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
    puts $channel [format "%-20s %d of %d standard cells with no pin annotated, %d with some" \
      Unannotated [dict get $bare_cells $run] $cell_count [dict get $partial_cells $run]]
    puts $channel ""

    puts $channel [format "%-20s %10s %10s %10s %10s %7s" Group Internal Switching Leakage Total Share]
    puts $channel [format "%-20s %10s %10s %10s %10s %7s" "" (mW) (mW) (mW) (mW) (%)]
    puts $channel $rule
    foreach {group label} $group_rows {
      set values [lmap kind $kinds {mw $run $corner $group $kind}]
      set share [expr {$cells_mw > 0.0 ? 100.0 * [lindex $values end] / $cells_mw : 0.0}]
      puts $channel [format "%-20s %10.4f %10.4f %10.4f %10.4f %7.1f" $label {*}$values $share]
    }
    puts $channel $rule
    set values [lmap kind $kinds {mw $run $corner Cells $kind}]
    puts $channel [format "%-20s %10.4f %10.4f %10.4f %10.4f %7.1f" "Standard cells" {*}$values \
      [expr {$cells_mw > 0.0 ? 100.0 : 0.0}]]
    set values [lmap kind $kinds {mw $run $corner Macro $kind}]
    puts $channel [format "%-20s %10.4f %10.4f %10.4f %10.4f" "RAMs, apart" {*}$values]
    puts $channel $rule
    set values [lmap kind $kinds {mw $run $corner Total $kind}]
    puts $channel [format "%-20s %10.4f %10.4f %10.4f %10.4f" "Block" {*}$values]
    puts $channel ""

    set leakage_pct [expr {$cells_mw > 0.0 ? 100.0 * [mw $run $corner Cells leakage] / $cells_mw : 0.0}]
    set full [mw workload $corner Cells total]
    if {$run eq "workload"} {
      set limit_text "the full-load run"
    } else {
      set limit_text [format "limit %.0f%%" [dict get $limits $run]]
    }
    puts $channel [format "%-20s %.3f uW of the block, %.3f uW of it in %d decoupling cells" \
      Leakage [uw $run $corner Total leakage] [uw $run $corner Decap leakage] $decap_count]
    puts $channel [format "%-20s %.1f%% of standard-cell power" "Leakage share" $leakage_pct]
    puts $channel [format "%-20s %.4f mW of standard cells (workload run, same corner)" "Full load" $full]
    puts $channel [format "%-20s %.1f%% (%s)" "Ratio to full load" [dict get $ratio $run $corner] $limit_text]
    puts $channel ""

    puts $channel "Clock tree           report_power's Clock group, the cells whose outputs all lie"
    puts $channel "                     on the clock network (clock buffers, inverters and the"
    puts $channel "                     sg13g2_slgcp_1 gates), and the cells with no output, such"
    puts $channel "                     as the $decap_cells decoupling cells"
    puts $channel "Registers            report_power's Sequential group, the flops with their clock pins"
    puts $channel "Combinational logic  report_power's Combinational group, every other standard cell"
    puts $channel "RAMs                 report_power's Macro group, the $ram_master"
    puts $channel "                     macros, left out of the standard cells and the ratio"
    puts $channel "Block                standard cells and RAMs"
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

# ==============================================================================
# path_classes.tcl    Worst slack of each path class at one stage
# ==============================================================================

source flow/settings.tcl
source flow/route_checks.tcl
source flow/cts_clock.tcl

set stage_label $::env(STAGE_LABEL)
set wires       $::env(WIRES)
set report      $::env(REPORT)

# ==============================================================================
# Constraints and parasitics
# ==============================================================================

# Before the tree the clock is ideal, as the placement stage sees it
if {$::env(TREE) eq "1"} {
  read_tree_constraints $flow_sdc $out_dir/classes_constraints.log
} else {
  read_flow_constraints $flow_sdc $out_dir/classes_constraints.log
}

# Global routes are not kept in the database, so they are built again here
# with the global route stage's layer adjustments
switch $wires {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    set_routing_layers -signal $min_signal_layer-$max_signal_layer \
      -clock $min_signal_layer-$max_signal_layer
    global_route
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  }
  signoff {
    set signoff_dir $::env(SIGNOFF_DIR)
    foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
      set spef $signoff_dir/parasitics/$name.spef
      if {![file readable $spef]} {
        error "no sign-off parasitics $spef"
      }
      set log $out_dir/classes_parasitics_$corner.log
      tee -file $log [list read_spef -corner $corner $spef]
      set channel [open $log r]
      set warnings [regexp -all -inline -line {^.*WARNING.*$} [read $channel]]
      close $channel
      if {[llength $warnings] > 0} {
        error "$spef does not fit this layout: [llength $warnings] warnings\n[join [lrange $warnings 0 9] \n]"
      }
    }
    # Sign-off reads its parasitics ahead of the constraints. The port budgets
    # take as reference the register nearest the mean clock arrival at the
    # time they are read, so they are read again here on sign-off's wires.
    read_tree_constraints $flow_sdc $out_dir/classes_signoff_constraints.log
  }
  default {
    error "WIRES is placement, global_routing, extracted or signoff, not $wires"
  }
}

# ==============================================================================
# Classes
# ==============================================================================
set rams  [get_cells -filter "ref_name == $ram_master"]
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1"]
set classes [list \
  ram_to_window       [list -from [get_cells u_line_buffer.*] -to [get_cells u_window.*]] \
  window_to_direction [list -from [get_cells u_window.*] -to [get_cells u_direction.*]] \
  filter_lanes        [list -to [get_cells u_luma_filter.*]] \
  ram_read            [list -from $rams] \
  ram_inputs          [list -to $rams] \
  gate_enables        [list -to $gates] \
  input_ports         [list -from [all_inputs -no_clocks]] \
  output_ports        [list -to [all_outputs]] \
  all                 {}]

# Slack of the first endpoint of an end-format report, or "none"
proc first_slack {text} {
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      return $slack
    }
  }
  if {[string match "*No paths found*" $text] || [string trim $text] eq ""} {
    return none
  }
  error "path classes: cannot read a slack from:\n$text"
}

set lines [list [format "%-22s %-20s %10s %10s %10s %10s" stage class \
  setup_slow setup_fast hold_slow hold_fast]]
set class_exact {}
set class_paths {}
foreach {class selection} $classes {
  # A class whose start or end cells a release has dropped (release 1.6 keeps
  # no register in u_direction) has no path, and the timer refuses an empty
  # -from or -to, so its slacks are reported as none.
  set members 1
  foreach {option objects} $selection {
    if {[llength $objects] == 0} {
      set members 0
    }
  }
  set slacks {}
  foreach {delay corner} {max slow max fast min slow min fast} {
    set text ""
    if {$members} {
      with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner {*}$selection -format end -digits 3
      }
    }
    set slack [first_slack $text]
    lappend slacks $slack
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts "FIGURE ${class}_${check}_$corner $slack"
    if {$slack ne "none"} {
      set worst [find_timing_paths -path_delay $delay -corner $corner {*}$selection]
      set path "[get_full_name [[lindex $worst 0] startpoint]] -> [get_full_name [[lindex $worst 0] endpoint]]"
      dict set class_paths $class ${check}_$corner $path
      dict set class_exact $class ${check}_$corner [get_property [lindex $worst 0] slack]
      puts [format "worst %-20s %-5s %-4s %8s  %s" $class $check $corner $slack $path]
    }
  }
  lappend lines [format "%-22s %-20s %10s %10s %10s %10s" $stage_label $class {*}$slacks]
}

# ==============================================================================
# RAM clock lead at both corners
# ==============================================================================
if {$::env(TREE) eq "1"} {
  lappend lines "" [format "%-22s %-44s %10s %10s" stage ram lead_slow lead_fast]
  foreach ram [ram_instances] {
    set flops [ram_capture_clock_pins $ram]
    set leads {}
    foreach scene {slow fast} {
      set flop_time [mean [lmap pin $flops {clock_arrival $pin $scene}]]
      lappend leads [expr {$flop_time - [clock_arrival [get_pins "[$ram getName]/A_CLK"] $scene]}]
    }
    lappend lines [format "%-22s %-44s %10.3f %10.3f" $stage_label [$ram getName] {*}$leads]
  }
}

# ==============================================================================
# Sign-off's worst slacks against the classes
# ==============================================================================
# Each worst slack of sign-off's functional mode at the slow and fast corners
# must be a named class's worst slack, so that its path lies in that class.
# The classes time neither the typical corner nor the shift mode, so the
# design's overall worst setup and hold slack must come from these four.
proc signoff_figure {figures key} {
  if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $figures -> value]} {
    error "no $key in the sign-off figures"
  }
  return $value
}

if {$wires eq "signoff"} {
  # Both timers read the same parasitics and constraints, and agreed within
  # 1 ps on releases 1.5 and 1.6
  set tolerance 0.003
  set figures_file $signoff_dir/report.json
  if {![file readable $figures_file]} {
    error "no sign-off figures $figures_file"
  }
  set channel [open $figures_file r]
  set figures [read $channel]
  close $channel

  lappend lines "" [format "%-22s %-10s %9s  %-20s %9s %13s  %s" stage figure signoff class slack \
    difference_ps path]
  set misses {}
  set found {setup {} hold {}}
  foreach {check corner name} {setup slow slow_1p08V_125C setup fast fast_1p32V_m40C \
      hold slow slow_1p08V_125C hold fast fast_1p32V_m40C} {
    set figure ${check}_$corner
    set signoff [signoff_figure $figures ${check}_slack_func_${name}_ns]
    dict lappend found $check $signoff
    set worst_class ""
    dict for {class slacks} $class_exact {
      if {$class eq "all" || ![dict exists $slacks $figure]} continue
      if {$worst_class eq "" || [dict get $slacks $figure] < [dict get $class_exact $worst_class $figure]} {
        set worst_class $class
      }
    }
    if {$worst_class eq ""} {
      lappend misses "$figure: sign-off $signoff ns, no named class has a path"
      continue
    }
    set slack [dict get $class_exact $worst_class $figure]
    set difference [expr {$slack - $signoff}]
    lappend lines [format "%-22s %-10s %9.4f  %-20s %9.4f %13.1f  %s" $stage_label $figure $signoff \
      $worst_class $slack [expr {1000 * $difference}] [dict get $class_paths $worst_class $figure]]
    if {abs($difference) > $tolerance} {
      lappend misses [format "%s: sign-off %s ns, worst class %s %.4f ns" $figure $signoff $worst_class $slack]
    }
  }
  foreach check {setup hold} {
    set overall [signoff_figure $figures ${check}_slack_ns]
    if {abs($overall - [tcl::mathfunc::min {*}[dict get $found $check]]) > 1e-6} {
      lappend misses "$check: sign-off's worst $overall ns is set at a corner or mode the classes do not time"
    }
  }
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$wires eq "signoff" && [llength $misses] > 0} {
  error "path classes: sign-off's worst slack lies in no class\n[join $misses \n]"
}

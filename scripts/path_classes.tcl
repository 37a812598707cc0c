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
  default {
    error "WIRES is placement, global_routing or extracted, not $wires"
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
foreach {class selection} $classes {
  set slacks {}
  foreach {delay corner} {max slow max fast min slow min fast} {
    with_output_to_variable text {
      report_checks -path_delay $delay -corner $corner {*}$selection -format end -digits 3
    }
    set slack [first_slack $text]
    lappend slacks $slack
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts "FIGURE ${class}_${check}_$corner $slack"
    if {$slack ne "none"} {
      set worst [find_timing_paths -path_delay $delay -corner $corner {*}$selection]
      puts [format "worst %-20s %-5s %-4s %8s  %s -> %s" $class $check $corner $slack \
        [get_full_name [[lindex $worst 0] startpoint]] [get_full_name [[lindex $worst 0] endpoint]]]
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

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

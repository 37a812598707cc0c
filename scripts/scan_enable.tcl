# ==============================================================================
# scan_enable.tcl    Timing, slew and buffers of the scan enable tree
# ==============================================================================

set top         ossipee
set ram_master  [expr {[info exists ::env(RAM_MASTER)] ? $::env(RAM_MASTER) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]

# Cell view and RAM view of each corner
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C ${ram_master}_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   ${ram_master}_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C ${ram_master}_fast_1p32V_m55C}
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set corner  $::env(CORNER)
set netlist $::env(NETLIST)
set spef    $::env(SPEF)
set sdc     $::env(SDC)
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]

# Result lines go to the report as well as the log
proc say {line} {
  puts $line
  puts $::report $line
}

proc give_up {reason} {
  say "FAIL  scan enable ($::corner): $reason"
  close $::report
  exit 1
}

if {![dict exists $views $corner]} {
  give_up "no views for corner '$corner'"
}
lassign [subst [dict get $views $corner]] cell_view ram_view
set cell_lib $platform_dir/lib/$cell_view.lib
set ram_lib  $platform_dir/lib/$ram_view.lib
foreach file [list $netlist $spef $sdc $cell_lib $ram_lib] {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "cannot read $file"
  }
}

# ------------------------------------------------------------------------------
# Design, parasitics and shift constraints
# ------------------------------------------------------------------------------
if {[catch {
  read_liberty $cell_lib
  read_liberty $ram_lib
  read_verilog $netlist
  link_design  $top
} message]} {
  give_up "design not loaded: $message"
}

if {[catch {read_spef $spef} message]} {
  give_up "parasitics not read: $message"
}

# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "constraints not read: $message"
}
set_propagated_clock [all_clocks]

set port [get_ports -quiet $enable_port]
if {[llength $port] != 1} {
  give_up "no port $enable_port"
}

# ------------------------------------------------------------------------------
# Tree from the port to the scan flops and clock gates
# ------------------------------------------------------------------------------
# Buffers and inverters are followed, a test enable pin ends a branch, and any
# other load is counted as foreign. An odd number of inverters on the way to a
# test enable pin is a fault of its own.
set port_net [get_nets -quiet $enable_port]
if {[llength $port_net] != 1} {
  give_up "no net on port $enable_port"
}

set sinks      {}
set inverted   {}
set buffers    {}
set inverters  0
set foreign    {}
set tree_pins  {}
set max_fanout 0
set fanout_net ""
set pending    [list [list $port_net 0]]
set visited    {}
set drivers    [dict create $enable_port $enable_port]

while {[llength $pending]} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  set name    [get_full_name $net]
  if {[dict exists $visited $name]} continue
  dict set visited $name 1

  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > $max_fanout} {
    set max_fanout [llength $loads]
    set fanout_net $name
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend tree_pins $pin
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name $pin] $name
    }
  }

  foreach pin $loads {
    set instance [get_cells -of_objects $pin]
    set cell     [get_lib_cells -of_objects $instance]
    if {[get_property $pin lib_pin_name] eq "SCE"} {
      lappend sinks $pin
      if {$parity} {
        lappend inverted $pin
      }
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      lappend buffers $instance
      set next $parity
      if {[$cell is_inverter]} {
        incr inverters
        set next [expr {!$parity}]
      }
      set output [get_pins -of_objects $instance -filter "direction == output"]
      lappend pending [list [get_nets -of_objects $output] $next]
    } else {
      lappend foreign $pin
    }
  }
}

if {![llength $sinks]} {
  give_up "no test enable pin reached from $enable_port"
}
foreach pin $foreign {
  say "foreign load [get_full_name $pin] ([get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]])"
}
foreach pin $inverted {
  say "inverted enable at [get_full_name $pin]"
}

set flops 0
set gates 0
foreach pin $sinks {
  if {[string match *lgcp* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
    incr gates
  } else {
    incr flops
  }
}

# ------------------------------------------------------------------------------
# Parasitics on the tree
# ------------------------------------------------------------------------------
# The SPEF must cover every net of the tree, or the slews below are those of
# estimated wires
set missing 0
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {[dict exists $drivers $name]} {
    say "unannotated net [dict get $drivers $name]"
    incr missing
  }
}
if {$missing} {
  give_up "$missing nets of the tree have no parasitics in $spef"
}

# ------------------------------------------------------------------------------
# Slack, insertion and slew
# ------------------------------------------------------------------------------
# Slack and end pin of the worst path, or nothing where no path is timed
proc worst_path {port delay} {
  set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]
}

lassign [worst_path $port max] setup_slack setup_pin
lassign [worst_path $port min] hold_slack hold_pin
if {$setup_slack eq "" || $hold_slack eq ""} {
  give_up "no timed path from $enable_port, which may be held by case analysis"
}

proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    give_up "no $property at [get_full_name $pin]"
  }
  return $value
}

set port_pin   [sta::get_port_pin $port]
set port_late  [expr {max([pin_time $port_pin arrival_max_rise], [pin_time $port_pin arrival_max_fall])}]
set port_early [expr {min([pin_time $port_pin arrival_min_rise], [pin_time $port_pin arrival_min_fall])}]

set insertion_min 1e9
set insertion_max -1e9
foreach pin $sinks {
  set late  [expr {max([pin_time $pin arrival_max_rise], [pin_time $pin arrival_max_fall]) - $port_late}]
  set early [expr {min([pin_time $pin arrival_min_rise], [pin_time $pin arrival_min_fall]) - $port_early}]
  if {$late > $insertion_max} {
    set insertion_max $late
    set latest_pin [get_full_name $pin]
  }
  if {$early < $insertion_min} {
    set insertion_min $early
  }
}

set max_slew 0.0
foreach pin $tree_pins {
  set slew [pin_time $pin slew_max]
  if {$slew > $max_slew} {
    set max_slew $slew
    set slew_pin [get_full_name $pin]
  }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
say [format "%-28s %s" "corner"             "$corner ($cell_view)"]
say [format "%-28s %d scan flops, %d clock gates" "test enable pins" $flops $gates]
say [format "%-28s %d" "foreign loads"      [llength $foreign]]
say [format "%-28s %d" "inverted enables"   [llength $inverted]]
say [format "%-28s %d, %d of them inverters" "buffers" [llength $buffers] $inverters]
say [format "%-28s %d on %s" "max fanout"   $max_fanout $fanout_net]
say [format "%-28s %.3f ns at %s" "worst setup slack" $setup_slack $setup_pin]
say [format "%-28s %.3f ns at %s" "worst hold slack"  $hold_slack $hold_pin]
say [format "%-28s %.3f to %.3f ns, latest at %s" "insertion" $insertion_min $insertion_max $latest_pin]
say [format "%-28s %.3f ns at %s" "worst slew" $max_slew $slew_pin]

say [format "FIGURE scan_en_setup_slack_ns_%s %.3f"   $corner $setup_slack]
say [format "FIGURE scan_en_hold_slack_ns_%s %.3f"    $corner $hold_slack]
say [format "FIGURE scan_en_insertion_min_ns_%s %.3f" $corner $insertion_min]
say [format "FIGURE scan_en_insertion_max_ns_%s %.3f" $corner $insertion_max]
say [format "FIGURE scan_en_max_slew_ns_%s %.3f"      $corner $max_slew]
say [format "FIGURE scan_en_buffers_%s %d"            $corner [llength $buffers]]
say [format "FIGURE scan_en_max_fanout_%s %d"         $corner $max_fanout]
say [format "FIGURE scan_en_sinks_%s %d"              $corner [llength $sinks]]

close $report
exit [expr {[llength $foreign] || [llength $inverted] ? 1 : 0}]

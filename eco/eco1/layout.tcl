# ==============================================================================
# layout.tcl    Chroma order in metal on the release 1.1 spares
# ==============================================================================

source flow/settings.tcl
source flow/route_checks.tcl
source flow/route_eco.tcl

read_tree_constraints $flow_sdc $out_dir/constraints_tree.log

set block      [ord::get_db_block]
set max_fanout 8
set edits      {}

# ==============================================================================
# Queries
# ==============================================================================

# Free spare of the island with the lowest number. A gate is free while every
# input sits on a tie net and its output drives nothing, a flop while its D
# does.
proc take_spare {island cell} {
  global block used_spares
  set candidates {}
  foreach inst [$block getInsts] {
    if {[regexp "^spare_${island}_${cell}_(\[0-9\]+)\$" [$inst getName] -> number]} {
      lappend candidates [list $number $inst]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    if {[info exists used_spares([$inst getName])] || ![spare_is_free $inst]} {
      continue
    }
    set used_spares([$inst getName]) 1
    $inst setDoNotTouch 0
    return $inst
  }
  error "ECO: no free $cell left in the $island island"
}

proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net  [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![string match spare_*_q [$net getName]]} {
        return 0
      }
    } elseif {$name in {A A0 A1 B C D S}} {
      if {$net eq "NULL" || ![string match spare_*_tie*_y [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# The net of a register's output, as synthesis named it
proc register_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getMaster]
    }
  }
  if {[llength $drivers] != 1 || ![[lindex $drivers 0] isSequential]} {
    error "ECO: $name is not driven by one register"
  }
  return $net
}

# Loads of a net, its output ports counted
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nets that carry the same value as the root, through buffers and inverter
# pairs
proc equal_nets {root} {
  set found   {}
  set pending [list $root 0]
  while {[llength $pending] > 0} {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
    if {$parity == 0} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set step 0
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        set step 1
      } else {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$parity ^ $step}]
        }
      }
    }
  }
  return $found
}

# The copy of a signal nearest to a cell that can take one more load
proc tap {root inst} {
  global max_fanout
  set box  [$inst getBBox]
  set best ""
  foreach net [equal_nets $root] {
    if {[load_count $net] >= $max_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      set other    [[$iterm getInst] getBBox]
      set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: every copy of [$root getName] drives $max_fanout loads"
  }
  return [lindex $best 1]
}

# ==============================================================================
# Edits
# ==============================================================================

# A pin leaves its tie or old net for another. Tie nets are dont_touch, so the
# mark is lifted for the move and put back.
proc move_pin {inst pin net} {
  global edits
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  lappend edits [list [$inst getName] $pin $old_name [$net getName]]
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# Output of a spare onto a new net
proc drive {inst pin name} {
  set net [new_net $name]
  move_pin $inst $pin $net
  return $net
}

set before [placement_snapshot]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Decode of 0x08 with the write strobe, input and configuration island
# ------------------------------------------------------------------------------
set nor_high [take_spare input_config nor4_1]
set nor_low  [take_spare input_config nor4_1]
set decode   [take_spare input_config and4_1]

set address_high_clear [drive $nor_high Y eco1_address_high_clear]
foreach pin {A B C D} bit {7 6 5 4} {
  move_pin $nor_high $pin [tap [register_net u_config.write_address\[$bit\]] $nor_high]
}

# The fourth input stays on its tie cell
set address_low_clear [drive $nor_low Y eco1_address_low_clear]
foreach pin {A B C} bit {2 1 0} {
  move_pin $nor_low $pin [tap [register_net u_config.write_address\[$bit\]] $nor_low]
}

set hit_order [drive $decode X eco1_hit_order]
move_pin $decode A $address_high_clear
move_pin $decode B $address_low_clear
move_pin $decode C [tap [register_net u_config.write_address\[3\]] $decode]
move_pin $decode D [tap [register_net u_config.write_pending] $decode]

# ------------------------------------------------------------------------------
# Register bits
# ------------------------------------------------------------------------------

# Next state is the reset multiplexer over the load multiplexer. The reset
# multiplexer's 1 input stays on its tie-low cell, and RESET_B of the flop on
# its tie-high cell: the block's reset is synchronous.
proc register_bit {island name select_root value_root} {
  set flop      [take_spare $island sdfrbpq_1]
  set load_mux  [take_spare $island mux2_1]
  set reset_mux [take_spare $island mux2_1]
  set output    [[$flop findITerm Q] getNet]

  set load [drive $load_mux X eco1_${name}_load]
  move_pin $load_mux S  [tap $select_root $load_mux]
  move_pin $load_mux A0 $output
  move_pin $load_mux A1 [tap $value_root $load_mux]

  set next [drive $reset_mux X eco1_${name}_next]
  move_pin $reset_mux S  [tap [register_net rst] $reset_mux]
  move_pin $reset_mux A0 $load
  move_pin $flop D $next
  puts "ECO: $name on [$flop getName]"
  return $output
}

set shadow [register_bit input_config shadow_order $hit_order \
  [register_net u_config.write_value\[0\]]]
set active [register_bit output chroma_order [register_net u_config.load_pending] $shadow]

# The four-state reset check reads both bits at their flops' outputs
proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "ECO: [$net getName] has no driver"
}
set channel [open $out_dir/reset_registers.svh w]
puts $channel "// Written by the ECO stage (eco/eco1/layout.tcl): the chroma order bits"
puts $channel "localparam int    REGISTERS = 2;"
puts $channel "localparam string REGISTER_NAMES \[REGISTERS\] = '{\"shadow chroma order\", \"active chroma order\"};"
puts $channel "wire \[REGISTERS-1:0\] registers = {dut.[driver_name $active].Q, dut.[driver_name $shadow].Q};"
close $channel

# ------------------------------------------------------------------------------
# Selection of the chroma word ahead of the output FIFO, output island
# ------------------------------------------------------------------------------
set word_bits 20
set half      10

# The FIFO's loads of each chroma bit move to the selected bit, and the scan
# link stays. Loads are gathered first, before the multiplexers join the nets.
set fifo_loads {}
for {set bit 0} {$bit < $word_bits} {incr bit} {
  set data [register_net u_chroma.chroma_data\[$bit\]]
  set loads {}
  foreach iterm [$data getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      error "ECO: chroma bit $bit reaches the FIFO through $master"
    }
    lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  if {[llength $loads] == 0} {
    error "ECO: chroma bit $bit has no FIFO load"
  }
  lappend fifo_loads $loads
}

# Each select buffer drives at most 8 multiplexers
set select_nets {}
set buffer_count [expr {($word_bits + $max_fanout - 1) / $max_fanout}]
for {set index 0} {$index < $buffer_count} {incr index} {
  set buffer [take_spare output buf_4]
  lappend select_nets [drive $buffer X eco1_chroma_select_$index]
  move_pin $buffer A $active
}
set per_buffer [expr {($word_bits + $buffer_count - 1) / $buffer_count}]

for {set bit 0} {$bit < $word_bits} {incr bit} {
  set mux  [take_spare output mux2_1]
  set word [drive $mux X eco1_chroma_word_$bit]
  foreach load [lindex $fifo_loads $bit] {
    move_pin {*}$load $word
  }
  move_pin $mux A0 [register_net u_chroma.chroma_data\[$bit\]]
  move_pin $mux A1 [register_net u_chroma.chroma_data\[[expr {($bit + $half) % $word_bits}]\]]
  move_pin $mux S  [lindex $select_nets [expr {$bit / $per_buffer}]]
}

# ==============================================================================
# Routing of the touched nets
# ==============================================================================

# Every net that gained or lost a pin is drawn again from a new guide
set touched {}
foreach edit $edits {
  lassign $edit cell pin left joined
  foreach name [list $left $joined] {
    if {$name ne "-"} {
      dict set touched $name 1
    }
  }
}
set faults {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[load_count $net] > $max_fanout} {
    lappend faults "$name drives [load_count $net] loads"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength $faults] > 0} {
  error "ECO: over the fanout limit:\n[join $faults \n]"
}
puts "ECO: [llength [array names used_spares]] spares used, [llength $edits] pins moved,\
  [dict size $touched] nets routed again"
foreach edit $edits {
  puts [format "ECO edit  %-36s %-3s %-40s -> %s" {*}$edit]
}
global_route -end_incremental

# New paths at global route, before the detailed router spends its time
estimate_parasitics -global_routing
report_stage_timing "at global route"

# No diode can be added, so antennas may be cured only by a change of layer.
# The router's own option for that comes in ECO_ROUTE_ARGS.
set rc_rules     $platform_dir/rcx_patterns.rules
set route_report $out_dir/route_drc.rpt
set route_args   [expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]
detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer    $max_signal_layer \
  -output_drc           $route_report \
  -droute_end_iter      64 \
  -verbose              1 \
  {*}$route_args
global_connect

# ==============================================================================
# Checks
# ==============================================================================

# Metal only: no cell added, removed, moved or resized
set after [placement_snapshot]
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend faults "$name removed"
  } elseif {[lrange [dict get $after $name] 0 2] ne [lrange $state 0 2]} {
    lappend faults "$name moved or resized"
  }
}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend faults "$name added"
  }
}

extract_parasitics -ext_model_file $rc_rules -for_timing
set findings [eco_findings $route_report 0.0]
report_eco_findings "after the ECO" $findings
lappend faults {*}[check_routed_design $route_report]
if {[dict get $findings setup_ns] < 0.0} {
  lappend faults [format "setup misses by %.3f ns" [dict get $findings setup_ns]]
}
if {[dict get $findings hold_ns] < 0.0} {
  lappend faults [format "hold misses by %.3f ns" [dict get $findings hold_ns]]
}
if {[dict get $findings electrical] > 0} {
  lappend faults "[dict get $findings electrical] slew, load or fanout misses"
}
check_placement -verbose
check_supplies
check_keepout_empty
check_constraint_coverage
check_scan_enable_slew $scan_enable_slew
report_stage_timing "after the ECO"
report_wire_length -summary

if {[llength $faults] > 0} {
  write_db $out_dir/${design_name}_failed.odb
  error "the ECO leaves:\n[join $faults \n]"
}

# ==============================================================================
# Database, netlist, GDS and views of release 1.2
# ==============================================================================
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db      $out_dir/$design_name.odb
write_def     $out_dir/$design_name.def
write_verilog -remove_cells $fill_cells $out_dir/$design_name.v

# Paths of the change at each corner
set paths_report $out_dir/eco_paths.rpt
file delete $paths_report
foreach name {eco1_hit_order eco1_shadow_order_next eco1_chroma_order_load eco1_chroma_order_next \
              eco1_chroma_select_0 eco1_chroma_word_0} {
  set net [get_nets $name]
  tee -file $paths_report -append -quiet [list report_checks -path_delay max -corner slow \
    -through $net -digits 3 -fields {slew cap fanout}]
  tee -file $paths_report -append -quiet [list report_checks -path_delay min -corner fast \
    -through $net -digits 3]
}
write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef
open_keepout_in_abstract $out_dir/$design_name.lef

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

set view_sdc $out_dir/${design_name}_views.sdc
write_view_constraints constraints/ossipee_func.sdc $view_sdc
foreach corner {slow fast typ} {
  set env(VIEW_CORNER) $corner
  set env(VIEW_SDC)    $view_sdc
  set env(IN_DB)       $out_dir/$design_name.odb
  exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) \
    -log $out_dir/view_$corner.log flow/final_view.tcl >& /dev/null
  puts "view $corner: $out_dir/${design_name}_$corner.lib, $out_dir/${design_name}_$corner.spef"
}

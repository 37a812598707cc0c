# ==============================================================================
# gating_share.tcl    Share of flops clocked through a clock gate
# ==============================================================================

set target_pct  90.0
set clock_port  core_clk
set gate_master sg13g2_slgcp_1
set top         ossipee

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set design $::env(DESIGN)
set report [open $::env(REPORT) w]

# Result lines go to the report as well as the log
proc say {line} {
  puts $line
  puts $::report $line
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/[expr {[info exists ::env(RAM_MASTER)] ? $::env(RAM_MASTER) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}].lef
  if {[file extension $design] eq ".def"} {
    read_def $design
  } else {
    read_verilog $design
    link_design $top
  }
}
set block [ord::get_db_block]

set clock_term [$block findBTerm $clock_port]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
  say "FAIL  gating share: no net on $clock_port"
  exit 1
}
set root_net [$clock_term getNet]

# ------------------------------------------------------------------------------
# Clock source of each net
# ------------------------------------------------------------------------------
# A net is "free" when core_clk reaches it through buffers and inverters only,
# "gated" when at least one clock gate lies on the way, and "none" otherwise.
set source [dict create [$root_net getId] free]

proc net_source {net} {
  global source gate_master
  set id [$net getId]
  if {[dict exists $source $id]} {
    return [dict get $source $id]
  }
  dict set source $id none

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return none
  }

  set inst   [$driver getInst]
  set master [$inst getMaster]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }

  set result none
  if {[$master getName] eq $gate_master} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [net_source $clock_net] ne "none"} {
      set result gated
    }
  } elseif {[llength $inputs] == 1} {
    set result [net_source [[lindex $inputs 0] getNet]]
  }
  dict set source $id $result
  return $result
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------
set flops    0
set gated    0
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $gate_master || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  incr flops
  set clock_net [$clock_pin getNet]
  set kind none
  if {$clock_net ne "NULL"} {
    set kind [net_source $clock_net]
  }
  switch $kind {
    gated   { incr gated }
    none    { lappend unclocked [$inst getName] }
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
if {$flops == 0} {
  say "FAIL  gating share: no flops in $design"
  exit 1
}
set share [expr {100.0 * $gated / $flops}]
say "design           $design"
say [format "gated flops      %6d" $gated]
say [format "all flops        %6d" $flops]
say [format "not from %s %6d" $clock_port [llength $unclocked]]
foreach name [lrange $unclocked 0 9] {
  say "  $name"
}
say [format "FIGURE gating_share_pct %.1f" $share]

if {$share < $target_pct} {
  say [format "FAIL  gating share %.1f%% is below %.0f%%" $share $target_pct]
  exit 1
}
say [format "PASS  gating share %.1f%%, at least %.0f%%" $share $target_pct]
close $report

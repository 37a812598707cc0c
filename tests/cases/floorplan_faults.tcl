# ==============================================================================
# floorplan_faults.tcl    Placed layout with one fault per floorplan rule
# ==============================================================================

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set ram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set expected {}

# ------------------------------------------------------------------------------
# Flow settings: keep-out shrunk
# ------------------------------------------------------------------------------
set channel [open flow/settings.tcl r]
set settings [read $channel]
close $channel
regsub -line {^set keepout_size\s+\S+} $settings {set keepout_size         150.0} settings
set channel [open $out_dir/settings.tcl w]
puts -nonewline $channel $settings
close $channel
lappend expected "flow settings"

# ------------------------------------------------------------------------------
# Start of placement: a fifth of the cells dropped
# ------------------------------------------------------------------------------
set channel [open $::env(START_DEF) r]
set start [read $channel]
close $channel
set lines {}
set count 0
set in_components 0
foreach line [split $start \n] {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+sg13g2_} $line]} {
    if {[incr count] % 5 == 0} {
      continue
    }
  }
  lappend lines $line
}
set channel [open $out_dir/start.def w]
puts -nonewline $channel [join $lines \n]
close $channel
lappend expected "utilization at start"

# ------------------------------------------------------------------------------
# RAM: the north-east one turned to face north
# ------------------------------------------------------------------------------
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    lappend rams [$inst getName]
  }
}
set north_east [$block findInst [lindex [lsort -dictionary $rams] 1]]
$north_east setPlacementStatus PLACED
$north_east setOrient MX
$north_east setPlacementStatus FIRM
lappend expected "RAM orientation"

# ------------------------------------------------------------------------------
# Keep-out: one cell and one signal wire inside it
# ------------------------------------------------------------------------------
set keepout_x [expr {[$die xMax] - 80000}]
set keepout_y [expr {[$die yMax] - 80000}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    $inst setLocation $keepout_x $keepout_y
    break
  }
}
lappend expected "keep-out cells"

set signal_net [[$block findBTerm m_luma_tvalid] getNet]
set wire       [odb::dbWire_create $signal_net]
set encoder    [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint [expr {$keepout_x - 20000}] $keepout_y
$encoder addPoint [expr {$keepout_x + 20000}] $keepout_y
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint $keepout_x [expr {$keepout_y - 40000}]
$encoder addPoint $keepout_x [expr {$keepout_y - 20000}]
$encoder end
lappend expected "keep-out wires" "signal layers"

# ------------------------------------------------------------------------------
# Pins: one raw input on the north edge
# ------------------------------------------------------------------------------
place_pin -pin_name s_raw_tvalid -layer Metal4 \
  -location [list 400.0 [expr {[$die yMax] / 1000.0}]] -pin_size {0.3 1.0} \
  -force_to_die_boundary
lappend expected "pin sides"

# ------------------------------------------------------------------------------
# Supply: a TopMetal2 strap
# ------------------------------------------------------------------------------
set strap [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $strap [$tech findLayer TopMetal2] 100000 100000 900000 104000 STRIPE
lappend expected "supply layers"

# ------------------------------------------------------------------------------
# Scan: one link of a chain cut
# ------------------------------------------------------------------------------
set broken 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm Q] getNet]
    set broken 1
    break
  }
}
lappend expected "scan chains"

write_def $out_dir/ossipee.def
set channel [open $out_dir/expected.txt w]
puts $channel [join $expected \n]
close $channel
puts "faults planted: [join $expected {, }]"

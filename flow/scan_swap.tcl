# ==============================================================================
# scan_swap.tcl    Flops replaced by their scan twins
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Every edge-triggered register but the RAMs must have a twin, or the scan
# would be partial
set scan_masters [dict values $scan_twins]
set orphans {}
foreach register [all_registers -edge_triggered -cells] {
  set master [get_property $register ref_name]
  if {[[$db findMaster $master] isBlock]} {
    continue
  }
  if {![dict exists $scan_twins $master] && $master ni $scan_masters} {
    lappend orphans "[get_full_name $register] ($master)"
  }
}
if {[llength $orphans] > 0} {
  error "[llength $orphans] registers have no scan twin, such as\
    [join [lrange $orphans 0 9] {, }]"
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# The twin keeps the name and every connection. SE goes to the enable port,
# and SI to the flop's own output until the chains are stitched, so that no
# open input shows up as an unconstrained endpoint.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable_net
  set output [$twin findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_scan_q]
  }
  [$twin findITerm SCD] connect [$output getNet]
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"

# ==============================================================================
# placement_fault.tcl    Placed layout with one floorplan fault planted
# ==============================================================================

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
set die   [$block getDieArea]
set scale [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
  pin_north {
    # One raw data pin on the north edge, west of the keep-out
    place_pin -pin_name {s_raw_tdata[0]} -layer Metal4 -pin_size {0.3 1.0} -force_to_die_boundary \
      -location [list 100.0 [expr {double([$die yMax]) / $scale}]]
  }
  cell_in_keepout {
    # The first logic cell moved to the middle of the keep-out
    foreach inst [$block getInsts] {
      if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - 80 * $scale}] [expr {[$die yMax] - 80 * $scale}]
        break
      }
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_def $::env(OUT_DEF)

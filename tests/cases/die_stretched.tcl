# ==============================================================================
# die_stretched.tcl    Placed layout with its die widened east
# ==============================================================================

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set widen [expr {round($::env(WIDEN_UM) * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $widen}] [$die yMax]]
write_def $::env(OUT_DEF)

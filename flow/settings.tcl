# ==============================================================================
# settings.tcl    Kit, corners, design and targets of every stage
# ==============================================================================

set design_name  ossipee
set out_dir      $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# ==============================================================================
# Kit
# ==============================================================================
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
# The line store's RAM master and its views. The defaults are the released
# 512 x 64 part; a derivative names its own master in the environment.
if {[info exists ::env(RAM_MASTER)]} {
  set ram_master $::env(RAM_MASTER)
} else {
  set ram_master RM_IHPSG13_1P_512x64_c2_bm_bist
}
set ram_lef      $platform_dir/lef/$ram_master.lef
set ram_liberty  [dict create \
  slow $platform_dir/lib/${ram_master}_slow_1p08V_125C.lib \
  fast $platform_dir/lib/${ram_master}_fast_1p32V_m55C.lib]
set site_name    CoreSite
set site_width   0.48
set row_height   3.78

# Slow and fast corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The RAM views give A_DOUT a limit of 6.4e-14 under a pF unit, the farad
# value of the 0.064 pF that ends the pin's own load table. Repair would put a
# buffer between every read pin and its capture flop, so each stage reads a
# copy with the limit in pF.
dict for {corner view} $ram_liberty {
  set channel [open $view r]
  set text [read $channel]
  close $channel
  regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text
  set copy $out_dir/[file tail $view]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty -corner $corner $copy
}

# ==============================================================================
# Design and constraints
# ==============================================================================
source flow/checks.tcl

if {[info exists ::env(NETLIST)]} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $ram_lef
  read_verilog $::env(NETLIST)
  link_design $design_name
} else {
  read_db $::env(IN_DB)
}

if {[info exists ::env(SDC_FILE)]} {
  set flow_sdc $::env(SDC_FILE)
} else {
  set flow_sdc constraints/ossipee_flow.sdc
}
read_flow_constraints $flow_sdc $out_dir/constraints.log

# ==============================================================================
# Floorplan
# ==============================================================================
set target_utilization   54.0
set utilization_margin   1.0
set aspect_ratio         1.6
set core_margin          10.0
set keepout_size         160.0
set keepout_clearance    20.0
set ram_halo             5.0
# Outline frozen with the RTL: core 1,803.36 x 1,118.88 um, die 1,823.52 x
# 1,141.56 um, from 27,941 cells at 54% net of the keep-out. A derivative
# gives its own outline, fixed from its own synthesis, in the environment.
if {[info exists ::env(CORE_SITES)]} {
  set frozen_core_sites  $::env(CORE_SITES)
  set frozen_core_rows   $::env(CORE_ROWS)
} else {
  set frozen_core_sites  3757
  set frozen_core_rows   296
}
# The kit's RAM puts Metal1 and NWell too close to its edge for two RAMs to
# abut (M1.b and NW.b1 fire along the shared edge), so the RAMs of a row stand
# 21 sites apart
set ram_gap              10.08
set blocked_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3

# ==============================================================================
# Power grid
# ==============================================================================
set top_supply_layer     TopMetal1

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Placement and repair
# ==============================================================================
set min_signal_layer     Metal2
set max_signal_layer     Metal5

source flow/wire_rc.tcl

# Layer settings need tracks, which the floorplan stage makes
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer \
    -clock $min_signal_layer-$max_signal_layer
}

# Cells that the platform bars
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ==============================================================================
# Decoupling
# ==============================================================================

# Capacitance of each decap cell at the slow corner, the lowest of the three
# in ngspice (make decap-capacitance), and the total that the specification
# sizes from the switched charge per cycle at full load. A derivative sizes
# its own total from its own power.
set decap_cells     {sg13g2_decap_8 0.0338 sg13g2_decap_4 0.0171}
if {[info exists ::env(DECAP_TARGET_PF)]} {
  set decap_target_pf $::env(DECAP_TARGET_PF)
} else {
  set decap_target_pf 1600.0
}

# ==============================================================================
# Scan
# ==============================================================================
set scan_chain_count     8
set scan_enable_port     scan_en
# Every SCE pin's max_transition at the slow corner, and the last slew index
# of the kit's tables
set scan_enable_slew     2.5074
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_buffer_master   sg13g2_buf_2
set scan_chain_file      [file join [file dirname $out_dir] scan chains.txt]

# Each flop's scan twin keeps its reset and outputs
set scan_twins [dict create \
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1  \
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2]

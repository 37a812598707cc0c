# =============================================================================
# synth.tcl    gatesyn script for the ossipee netlist
# =============================================================================

set out_dir $env(OUT_DIR)
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries, slow corner
# -----------------------------------------------------------------------------
# The standard cells come first, since the first library sets the units.
read_liberty $env(CELL_LIB)
read_liberty $env(RAM_LIB)
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)

# Scan flops are swapped in at the floorplan, and clock gates stand only where
# the RTL instantiates its wrapper. The other cells are those the platform bars.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set_thread_count $env(THREADS)

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Keep every register of the RTL under its own name and polarity, constant and
# duplicate ones too, so that the layout and the checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set parameters {}
if {$env(TAPS) ne ""} {
    lappend parameters -parameter TAPS=$env(TAPS)
}
read_rtl -top $env(TOP) {*}$parameters {*}$env(RTL_FILES)
read_sdc -read_dir $env(SDC_HELPERS) $env(SDC)

synthesize -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results                                  > $out_dir/results.rpt
report_cell_usage -flat                         > $out_dir/cells.rpt
report_estimate -path_count 4                   > $out_dir/estimate.rpt
report_checks -path_count 20 -format end        > $out_dir/endpoints.rpt
report_checks -path_count 5                     > $out_dir/paths.rpt
report_memories                                 > $out_dir/memories.rpt
report_self_check                               > $out_dir/self_check.rpt

# Standard cells, and those left without buffers and ties as the size check
# counts them
set counts [dict create cells 0 buffers 0 ties 0 registers 0 gates 0 macros 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[string match sg13g2_*gcp* $master]} {
        dict incr counts gates
    } elseif {[string match sg13g2_df* $master]} {
        dict incr counts registers
    }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] \
                                   - [dict get $counts ties]}]
set report [open $out_dir/counts.rpt w]
foreach name {cells logic_cells buffers ties registers gates macros} {
    puts $report [format "%-12s %8d" $name [dict get $counts $name]]
}
close $report

write_netlist $out_dir/$env(TOP).v

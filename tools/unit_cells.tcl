# =============================================================================
# unit_cells.tcl    gatesyn script for the cell count of each unit
# =============================================================================

set out_dir $env(OUT_DIR)
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries, slow corner
# -----------------------------------------------------------------------------
read_liberty $env(CELL_LIB)
read_liberty $env(RAM_LIB)
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)

set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set_thread_count $env(THREADS)

# -----------------------------------------------------------------------------
# Registers and hierarchy
# -----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised over the module borders as in the flat netlist, and each
# cell is then put into a module. The sum is therefore close to the flat count,
# but not equal to it.
set_keep_hierarchy -all -across

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set parameters {}
if {$env(TAPS) ne ""} {
    lappend parameters -parameter TAPS=$env(TAPS)
}
read_rtl -top $env(TOP) {*}$parameters {*}$env(RTL_FILES)
read_sdc -read_dir $env(SDC_HELPERS) $env(SDC)

synthesize

report_cell_usage                               > $out_dir/modules.rpt
report_results                                  > $out_dir/results.rpt
write_netlist $out_dir/$env(TOP)_units.v

# -----------------------------------------------------------------------------
# Kind of each library cell
# -----------------------------------------------------------------------------
set kinds [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[dict exists $kinds $master]} {
        continue
    }
    if {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } elseif {[string match sg13g2_tie* $master]} {
        set kind ties
    } elseif {[string match sg13g2_*gcp* $master]} {
        set kind gates
    } elseif {[string match sg13g2_df* $master]} {
        set kind registers
    } else {
        set kind other
    }
    dict set kinds $master $kind
}

# -----------------------------------------------------------------------------
# Instances of each module in the written netlist
# -----------------------------------------------------------------------------
set modules [dict create]
set netlist [open $out_dir/$env(TOP)_units.v r]
while {[gets $netlist line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> module]} {
        dict set modules $module {}
    } elseif {[regexp {^\s+\\?([^\s\\]+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        dict lappend modules $module [list $master $name]
    }
}
close $netlist

# Variants of a module (name$1, name__hash) count under the module's own name
proc base_name {module} {
    regsub {(\$v?[0-9]+|__[0-9a-f]+)$} $module {} module
    return $module
}

# Clock gates and RAM wrappers are counted apart from the unit that holds them
set apart {ossipee_clock_gate ossipee_line_ram}
set rows [dict create]

proc add_cells {module row} {
    global modules kinds apart rows
    foreach item [dict get $modules $module] {
        lassign $item master name
        if {[dict exists $modules $master]} {
            set child_row $row
            if {[base_name $master] in $apart || $row eq "glue"} {
                set child_row [base_name $master]
                dict incr rows $child_row.instances
            }
            add_cells $master $child_row
            continue
        }
        if {![dict exists $kinds $master]} {
            error "no kind for cell $master of module $module"
        }
        set kind [dict get $kinds $master]
        dict incr rows $row.$kind
        if {$kind ne "macros"} {
            dict incr rows $row.cells
        }
    }
}

add_cells $env(TOP) glue

# -----------------------------------------------------------------------------
# Registers of each unit in the flat netlist
# -----------------------------------------------------------------------------
# Register names keep the instance path of their unit (u_window.name), so
# the flat netlist gives an exact count for each unit.
set units [dict create]
foreach item [dict get $modules $env(TOP)] {
    lassign $item master name
    if {[dict exists $modules $master] && [base_name $master] ni $apart} {
        dict set units $name [base_name $master]
    }
}

set flat [dict create cells 0 registers 0]
set netlist [open $env(FLAT_NETLIST) r]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sg13g2_\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        continue
    }
    dict incr flat cells
    if {![string match sg13g2_df* $master]} {
        continue
    }
    dict incr flat registers
    set row glue
    set instance [lindex [split $name .] 0]
    if {[dict exists $units $instance]} {
        set row [dict get $units $instance]
    }
    dict incr flat $row
    if {[regexp {^u_luma_filter\.g_lane\[([0-9]+)\]\.} $name -> lane]} {
        dict incr flat lane$lane
    }
}
close $netlist
if {[dict get $flat registers] == 0} {
    error "no register found in $env(FLAT_NETLIST)"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
proc figure {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return 0
}

set columns {cells logic buffers ties registers gates macros}
set order   [list {*}[lsort -unique [dict values $units]] {*}$apart glue]
set report [open $out_dir/units.rpt w]
set taps "TAPS=$env(TAPS)"
if {$env(TAPS) eq ""} {
    set taps "the RTL's default TAPS"
}
puts $report "# Cells of each unit at $taps, [clock format [clock seconds] -format {%Y-%m-%d}]"
puts $report "# Standard cells as the hierarchical run puts them into modules. Logic leaves out"
puts $report "# buffers and ties. Flat registers are counted by name in $env(FLAT_NETLIST)."
puts $report ""
puts $report [format "%-22s %9s %8s %8s %8s %6s %9s %9s %6s %6s" \
    unit instances cells logic buffers ties registers flat_regs gates macros]

proc format_row {name instances values flat_registers} {
    lassign $values cells logic buffers ties registers gates macros
    return [format "%-22s %9s %8d %8d %8d %6d %9d %9d %6d %6d" $name $instances \
        $cells $logic $buffers $ties $registers $flat_registers $gates $macros]
}

set totals [dict create]
foreach row $order {
    dict set rows $row.logic [expr {[figure $rows $row.cells] - [figure $rows $row.buffers] \
                                    - [figure $rows $row.ties]}]
    set values {}
    foreach column $columns {
        lappend values [figure $rows $row.$column]
        dict incr totals $column [figure $rows $row.$column]
    }
    set instances [expr {max(1, [figure $rows $row.instances])}]
    puts $report [format_row $row $instances $values [figure $flat $row]]
}
puts $report [format_row total "" [lmap column $columns {dict get $totals $column}] \
    [dict get $flat registers]]
puts $report ""
puts $report [format "%-36s %8d" "flat netlist, standard cells" [dict get $flat cells]]
puts $report [format "%-36s %8d" "hierarchical run, standard cells" [dict get $totals cells]]
puts $report [format "%-36s %+8d" "difference" [expr {[dict get $totals cells] - [dict get $flat cells]}]]
foreach lane {0 1} {
    puts $report [format "%-36s %8d" "flat registers, luma lane $lane" [figure $flat lane$lane]]
}
close $report

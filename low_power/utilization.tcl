# ==============================================================================
# utilization.tcl    Upper bound on utilization at the start of placement
# ==============================================================================

# The outline is release 1.2's, so a netlist with fewer cells starts below its
# 54%. Only the upper bound of 55% holds, and no cell is added to reach a size.
set utilization_max 55.0
set figures [area_figures]
set used [expr {[dict get $figures cell_area] + [dict get $figures macro_area]}]
set utilization [expr {100.0 * $used / [usable_core_area]}]
puts [format "utilization at the start of placement: %.2f %% (cells %.0f um2, RAMs %.0f um2, usable core %.0f um2), at most %.1f %%" \
  $utilization [dict get $figures cell_area] [dict get $figures macro_area] [usable_core_area] $utilization_max]
if {$utilization > $utilization_max} {
  error [format "utilization %.2f %% is over %.1f %%" $utilization $utilization_max]
}

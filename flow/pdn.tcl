# ==============================================================================
# pdn.tcl    Metal1 rails, RAM straps and TopMetal1 supply pins
# ==============================================================================

source flow/settings.tcl

global_connect

# ==============================================================================
# Core grid
# ==============================================================================

# The TopMetal1 straps are the block's supply pins. The SoC's TopMetal2 straps
# cross them from above, and the block draws nothing on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ==============================================================================
# RAM grid
# ==============================================================================

# Each RAM brings VDD!, VDDARRAY! and VSS! as upright Metal4 bars, with VDD!
# only in the 39 um periphery band at the pin edge. Metal5 straps across every
# bar, at a pitch that puts two VDD straps in that band whichever way the RAM
# is turned, and TopMetal1 lands on them.
define_pdn_grid -name ram -macro -cells $ram_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe  -grid ram -layer Metal5 -width 2.50 -pitch 16.00 -offset 2.00
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}

pdngen

# ==============================================================================
# Checks and results
# ==============================================================================
check_supplies 1
check_macros

write_db  $out_dir/$design_name.odb
write_def $out_dir/$design_name.def

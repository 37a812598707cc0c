# ==============================================================================
# power_units.tcl    Power of every instance in one bench run
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set ram_master   [expr {[info exists ::env(RAM_MASTER)] ? $::env(RAM_MASTER) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set scope        [expr {[info exists ::env(SAIF_SCOPE)] ? $::env(SAIF_SCOPE) : "ossipee_tb/dut"}]

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/${ram_master}_typ_1p20V_25C.lib
read_verilog $::env(NETLIST)
link_design ossipee
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The same escapes as the power ratio check removes, so that the registers
# are annotated by name
set channel [open $::env(SAIF) r]
set text [read $channel]
close $channel
regsub -all {\\([^][/\\])} $text {\1} text
set copy $::env(OUT).saif
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
unset text
if {![read_saif -scope $scope $copy]} {
  puts "power units: $::env(SAIF) annotated nothing"
  exit 1
}
file delete $copy

report_power -instances [get_cells *] -digits 9 > $::env(OUT)
report_power -digits 6 >> $::env(OUT)

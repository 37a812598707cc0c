# =============================================================================
# glitch_power.tcl    laypnr power of a layout with and without glitches
# =============================================================================

# The bench's ports from a VCD drive the netlist: once without delays, as the
# sign-off command counts power, and once with the cells' and wires' delays
# played, so that glitches count. laypnr plays up to 4,096 clock edges of the
# run with delays. The groups of report_power follow each replay.
set platform_dir $::env(PLATFORM_DIR)
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(IN_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

report_power_profile -input_vcd $::env(VCD) -scope ossipee_tb/dut > $::env(OUT_DIR)/zero_delay.rpt
report_power >> $::env(OUT_DIR)/zero_delay.rpt
report_power_profile -input_vcd $::env(VCD) -scope ossipee_tb/dut -glitch > $::env(OUT_DIR)/glitch.rpt
report_power >> $::env(OUT_DIR)/glitch.rpt

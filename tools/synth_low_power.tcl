# =============================================================================
# synth_low_power.tcl    gatesyn script of the low-power release
# =============================================================================

# The released script, with switching and leakage priced by the ports'
# activity in the bench's workload run, where 1% of power is worth 1% of area.
# Clock gating stays off, since the register policy keeps every register.
rename synthesize released_synthesize
proc synthesize {args} {
    read_activity -scope ossipee_tb/dut $::env(ACTIVITY_VCD)
    released_synthesize {*}$args -power 1
}

source [file join [file dirname [info script]] synth.tcl]

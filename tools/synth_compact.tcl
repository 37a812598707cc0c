# =============================================================================
# synth_compact.tcl    gatesyn script of the compact release
# =============================================================================

# Release 1.5's script, with two settings of its own. Synthesis builds no
# buffer trees for a fan-out limit (hand_over 0): the layout keeps every
# buffer it is given, and its repair builds the trees it needs after
# placement has started, so these only added area to the outline. The price
# of power against area is POWER_WEIGHT (1% of power worth that many % of
# area) in place of release 1.5's 1.
rename synthesize built_in_synthesize
proc synthesize {args} {
    set_layout_estimate -figures {hand_over 0}
    set weight [lsearch -exact $args -power]
    if {$weight < 0} {
        error "synth_compact.tcl: release 1.5's script gave no -power"
    }
    lset args [expr {$weight + 1}] $::env(POWER_WEIGHT)
    built_in_synthesize {*}$args
}

source [file join [file dirname [info script]] synth_low_power.tcl]

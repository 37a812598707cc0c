# =============================================================================
# compact.mk    Synthesis command of the compact release
# =============================================================================

# Release 1.5's synthesis script, priced by the workload's port activity.
# CP_SYNTH_AREA=1 takes the release's own settings, with CP_POWER_WEIGHT as
# the price of power against area.
CP_SYNTH_AREA    ?= 1
CP_POWER_WEIGHT  ?= 0.3
CP_SYNTH          = POWER_WEIGHT=$(CP_POWER_WEIGHT) \
                    gatesyn tools/$(if $(filter 1,$(CP_SYNTH_AREA)),synth_compact.tcl,synth_low_power.tcl)
CP_SYNTH_INPUTS   = tools/synth.tcl tools/synth_low_power.tcl tools/synth_compact.tcl
CP_SYNTH_SETTINGS = area=$(CP_SYNTH_AREA) power_weight=$(CP_POWER_WEIGHT)

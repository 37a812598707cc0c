# ==============================================================================
# ossipee.toml    Sign-off configuration of the Ossipee-DMS macro
# ==============================================================================

include = "signoff/ossipee.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/ossipee.v"
def   = "build/final/ossipee.def"
gds   = "build/final/ossipee.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/ossipee_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ossipee_shift.sdc"]

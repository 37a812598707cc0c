# ==============================================================================
# ossipee.toml    Sign-off configuration of the Ossipee-DMS macro
# ==============================================================================

include = ["signoff/ossipee.limits.toml", "signoff/ossipee_common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes, each configuration its own: an included file cannot be overridden
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ossipee_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ossipee_shift.sdc"]

[files]
synth = "build/synth/ossipee.v"
def   = "build/final/ossipee.def"
gds   = "build/final/ossipee.gds"

# ------------------------------------------------------------------------------
# Faults of the block
# ------------------------------------------------------------------------------
# Last pair of a 4k+2 line through its RAM
[[fault]]
patch = "tests/faults/line_tail_collision.patch"
fails = "bench"

# End step held for the next beat
[[fault]]
patch = "tests/faults/window_end_step.patch"
fails = "bench"

# Reset masks at the pins
[[fault]]
patch = "tests/faults/reset_ready_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_luma_valid_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_chroma_valid_mask.patch"
fails = "bench"

# Reset term of the gate enables
[[fault]]
patch = "tests/faults/stage_gate_reset.patch"
fails = "bench"

# The bench misses this one, because a gate with an unknown enable still gives
# the RTL registers an edge in the simulator. The four-state reset check of the
# synthesized netlist sees the control outputs stay unknown.
[[fault]]
patch   = "tests/faults/region_gate_reset.patch"
build   = "make synth"
command = "make reset-four-state-synth"
says    = "RESET CHECK FAIL"

# Line and frame rules
[[fault]]
patch = "tests/faults/early_tlast_padding.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_frame_three_lines.patch"
fails = "bench"

# Metal2 in the keep-out of the final GDS. The GDS is taken as built, so that
# make does not rerun the flow in the copy.
[[fault]]
name    = "keepout_metal2"
build   = "python3 tests/faults/keepout_metal2.py"
command = "make -o build/final/ossipee.gds keepout-gds"
says    = "FAIL layer 10/0"
needs   = ["build/final/ossipee.gds"]

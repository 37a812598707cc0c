# ==============================================================================
# ossipee_eco1.toml    Sign-off of release 1.2, metal-only chroma order
# ==============================================================================

include = ["signoff/ossipee.limits.toml", "signoff/ossipee_common.toml"]
design  = "build/eco1/src/design.json"

# ------------------------------------------------------------------------------
# Modes, each configuration its own: an included file cannot be overridden
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ossipee_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ossipee_shift.sdc"]

# The patched RTL's synthesis is the reference for equivalence, and the layout
# is release 1.1's final database with the change drawn on its spares
[files]
synth = "build/eco1/synth/ossipee.v"
def   = "build/eco1/final/ossipee.def"
gds   = "build/eco1/final/ossipee.gds"

# ------------------------------------------------------------------------------
# Metal only
# ------------------------------------------------------------------------------
# Wiring may change only on the nets that the change joins or leaves, and on
# three neighbours that detailed routing moved aside to make room for them
[frozen]
start  = "build/final/ossipee.def"
keep   = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
except = [
  "eco1_*", "spare_input_config_sdfrbpq_1_0_q", "spare_output_sdfrbpq_1_0_q",
  "spare_input_config_tielo_0_y", "spare_input_config_tielo_4_y", "spare_input_config_tielo_5_y",
  "spare_input_config_tielo_7_y", "spare_input_config_tielo_8_y", "spare_input_config_tielo_10_y",
  "spare_input_config_tielo_11_y", "spare_input_config_tielo_12_y",
  "spare_output_tielo_0_y", "spare_output_tielo_5_y", "spare_output_tielo_6_y", "spare_output_tielo_7_y",
  "spare_output_tielo_8_y", "spare_output_tielo_9_y", "spare_output_tielo_10_y", "spare_output_tielo_11_y",
  "spare_output_tielo_12_y", "spare_output_tielo_13_y", "spare_output_tielo_15_y",
  "u_config.write_address*", "u_config.write_pending", "u_config.write_value[0]",
  "u_config.load_pending", "u_chroma.chroma_data*", "net3310", "net3667",
  "_19516_", "_24116_", "net3226",
]
reason = "the nets of the change (its new nets, the spare flops' outputs, the tie nets that lost pins, the taps of the address, strobe, value, load and reset nets, net3310 and net3667 being copies of the reset, and the chroma bits) and three neighbours that detailed routing moved aside"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Recorded only
[[goal]]
figure = "nets_rerouted"

# ------------------------------------------------------------------------------
# Faults of the change
# ------------------------------------------------------------------------------
# In the RTL patch, each caught by the patched bench
[[fault]]
patch = "tests/faults/eco1_select_from_shadow.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_decode_0x09.patch"
build = "make eco-sources"
fails = "bench"

# In the layout, each drawn again on release 1.1 as built and caught by
# equivalence with the patched RTL's synthesis. No port shows the second.
[[fault]]
patch = "tests/faults/eco1_bit3_inputs_swapped.patch"
build = "make -o build/eco1/base.pass -o build/final/ossipee.odb eco-layout"
fails = "equiv"
needs = ["build/final/ossipee.odb", "build/eco1/base.pass", "build/eco1/synth/ossipee.v"]

[[fault]]
patch = "tests/faults/eco1_active_without_reset.patch"
build = "make -o build/eco1/base.pass -o build/final/ossipee.odb eco-layout"
fails = "equiv"
needs = ["build/final/ossipee.odb", "build/eco1/base.pass", "build/eco1/synth/ossipee.v"]

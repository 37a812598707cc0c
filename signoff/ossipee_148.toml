# ==============================================================================
# ossipee_148.toml    Sign-off of the 148.5 MHz grade of Ossipee-DMS
# ==============================================================================

include = ["signoff/ossipee_148.limits.toml", "signoff/ossipee_common.toml"]
design  = "grade148/design.json"

# ------------------------------------------------------------------------------
# Modes: functional at 6.73 ns, shift with the released constraints
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ossipee_148_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ossipee_shift.sdc"]

# Release 1.2's RTL synthesized at 6.73 ns, and the grade's own layout
[files]
synth = "build/g148/synth/ossipee.v"
def   = "build/g148/final/ossipee.def"
gds   = "build/g148/final/ossipee.gds"

# ------------------------------------------------------------------------------
# Drop-in for release 1.2
# ------------------------------------------------------------------------------
# A new layout on every mask, with release 1.2's ports, signal pins, pin order
# and outline. The supply pins and obstructions of the abstract are compared
# by the project's LEF check, and the feed points are release 1.2's.
[frozen]
start = "build/eco1/final/ossipee.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Faults of the grade
# ------------------------------------------------------------------------------
# The RAM clock lead of releases 1.1 and 1.2, 0.50 ns: the read misses 6.73 ns
[[fault]]
patch = "tests/faults/g148_release_ram_lead.patch"
build = "make g148-layout"
fails = "slack"

# One raw data pin moved along its edge in the final stage
[[fault]]
patch = "tests/faults/g148_pin_moved.patch"
build = "make g148-layout"
fails = "frozen"
needs = ["build/eco1/final/ossipee.def"]

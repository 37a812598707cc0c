# ==============================================================================
# ossipee_low_power.toml    Sign-off of the low-power release of Ossipee-DMS
# ==============================================================================

include = ["signoff/ossipee_low_power.limits.toml", "signoff/ossipee_common.toml"]
design  = "low_power/design.json"

# ------------------------------------------------------------------------------
# Modes: the released constraints at 8.70 ns
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ossipee_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ossipee_shift.sdc"]

# Release 1.2's RTL with the low-power patch, release 1.2's bench, and the
# release's own layout on release 1.2's outline
[files]
synth = "build/low_power/synth/ossipee.v"
def   = "build/low_power/final/ossipee.def"
gds   = "build/low_power/final/ossipee.gds"

# The line store's RAM
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
# Feed points: scripts/feed_points.py on the final DEF writes this table
sources.VDD = [
  ["TopMetal1", 61.48, 37.50], ["TopMetal1", 61.48, 187.50], ["TopMetal1", 61.48, 337.50], ["TopMetal1", 61.48, 487.50],
  ["TopMetal1", 61.48, 637.50], ["TopMetal1", 61.48, 787.50], ["TopMetal1", 61.48, 937.50], ["TopMetal1", 61.48, 1087.50],
  ["TopMetal1", 137.08, 37.50], ["TopMetal1", 137.08, 187.50], ["TopMetal1", 137.08, 337.50], ["TopMetal1", 137.08, 487.50],
  ["TopMetal1", 137.08, 637.50], ["TopMetal1", 137.08, 787.50], ["TopMetal1", 137.08, 937.50], ["TopMetal1", 137.08, 1087.50],
  ["TopMetal1", 212.68, 37.50], ["TopMetal1", 212.68, 187.50], ["TopMetal1", 212.68, 337.50], ["TopMetal1", 212.68, 487.50],
  ["TopMetal1", 212.68, 637.50], ["TopMetal1", 212.68, 787.50], ["TopMetal1", 212.68, 937.50], ["TopMetal1", 212.68, 1087.50],
  ["TopMetal1", 288.28, 37.50], ["TopMetal1", 288.28, 187.50], ["TopMetal1", 288.28, 337.50], ["TopMetal1", 288.28, 487.50],
  ["TopMetal1", 288.28, 637.50], ["TopMetal1", 288.28, 787.50], ["TopMetal1", 288.28, 937.50], ["TopMetal1", 288.28, 1087.50],
  ["TopMetal1", 363.88, 37.50], ["TopMetal1", 363.88, 187.50], ["TopMetal1", 363.88, 337.50], ["TopMetal1", 363.88, 487.50],
  ["TopMetal1", 363.88, 637.50], ["TopMetal1", 363.88, 787.50], ["TopMetal1", 363.88, 937.50], ["TopMetal1", 363.88, 1087.50],
  ["TopMetal1", 439.48, 37.50], ["TopMetal1", 439.48, 187.50], ["TopMetal1", 439.48, 337.50], ["TopMetal1", 439.48, 487.50],
  ["TopMetal1", 439.48, 637.50], ["TopMetal1", 439.48, 787.50], ["TopMetal1", 439.48, 937.50], ["TopMetal1", 439.48, 1087.50],
  ["TopMetal1", 515.08, 37.50], ["TopMetal1", 515.08, 187.50], ["TopMetal1", 515.08, 337.50], ["TopMetal1", 515.08, 487.50],
  ["TopMetal1", 515.08, 637.50], ["TopMetal1", 515.08, 787.50], ["TopMetal1", 515.08, 937.50], ["TopMetal1", 515.08, 1087.50],
  ["TopMetal1", 590.68, 37.50], ["TopMetal1", 590.68, 187.50], ["TopMetal1", 590.68, 337.50], ["TopMetal1", 590.68, 487.50],
  ["TopMetal1", 590.68, 637.50], ["TopMetal1", 590.68, 787.50], ["TopMetal1", 590.68, 937.50], ["TopMetal1", 590.68, 1087.50],
  ["TopMetal1", 666.28, 37.50], ["TopMetal1", 666.28, 187.50], ["TopMetal1", 666.28, 337.50], ["TopMetal1", 666.28, 487.50],
  ["TopMetal1", 666.28, 637.50], ["TopMetal1", 666.28, 787.50], ["TopMetal1", 666.28, 937.50], ["TopMetal1", 666.28, 1087.50],
  ["TopMetal1", 741.88, 37.50], ["TopMetal1", 741.88, 187.50], ["TopMetal1", 741.88, 337.50], ["TopMetal1", 741.88, 487.50],
  ["TopMetal1", 741.88, 637.50], ["TopMetal1", 741.88, 787.50], ["TopMetal1", 741.88, 937.50], ["TopMetal1", 741.88, 1087.50],
  ["TopMetal1", 817.48, 37.50], ["TopMetal1", 817.48, 187.50], ["TopMetal1", 817.48, 337.50], ["TopMetal1", 817.48, 487.50],
  ["TopMetal1", 817.48, 637.50], ["TopMetal1", 817.48, 787.50], ["TopMetal1", 817.48, 937.50], ["TopMetal1", 817.48, 1087.50],
  ["TopMetal1", 893.08, 37.50], ["TopMetal1", 893.08, 187.50], ["TopMetal1", 893.08, 337.50], ["TopMetal1", 893.08, 487.50],
  ["TopMetal1", 893.08, 637.50], ["TopMetal1", 893.08, 787.50], ["TopMetal1", 893.08, 937.50], ["TopMetal1", 893.08, 1087.50],
  ["TopMetal1", 968.68, 37.50], ["TopMetal1", 968.68, 187.50], ["TopMetal1", 968.68, 337.50], ["TopMetal1", 968.68, 487.50],
  ["TopMetal1", 968.68, 637.50], ["TopMetal1", 968.68, 787.50], ["TopMetal1", 968.68, 937.50], ["TopMetal1", 968.68, 1087.50],
  ["TopMetal1", 1044.28, 37.50], ["TopMetal1", 1044.28, 187.50], ["TopMetal1", 1044.28, 337.50], ["TopMetal1", 1044.28, 487.50],
  ["TopMetal1", 1044.28, 637.50], ["TopMetal1", 1044.28, 787.50], ["TopMetal1", 1044.28, 937.50], ["TopMetal1", 1044.28, 1087.50],
  ["TopMetal1", 1119.88, 37.50], ["TopMetal1", 1119.88, 187.50], ["TopMetal1", 1119.88, 337.50], ["TopMetal1", 1119.88, 487.50],
  ["TopMetal1", 1119.88, 637.50], ["TopMetal1", 1119.88, 787.50], ["TopMetal1", 1119.88, 937.50], ["TopMetal1", 1119.88, 1087.50],
  ["TopMetal1", 1195.48, 37.50], ["TopMetal1", 1195.48, 187.50], ["TopMetal1", 1195.48, 337.50], ["TopMetal1", 1195.48, 487.50],
  ["TopMetal1", 1195.48, 637.50], ["TopMetal1", 1195.48, 787.50], ["TopMetal1", 1195.48, 937.50], ["TopMetal1", 1195.48, 1087.50],
  ["TopMetal1", 1271.08, 37.50], ["TopMetal1", 1271.08, 187.50], ["TopMetal1", 1271.08, 337.50], ["TopMetal1", 1271.08, 487.50],
  ["TopMetal1", 1271.08, 637.50], ["TopMetal1", 1271.08, 787.50], ["TopMetal1", 1271.08, 937.50], ["TopMetal1", 1271.08, 1087.50],
  ["TopMetal1", 1346.68, 37.50], ["TopMetal1", 1346.68, 187.50], ["TopMetal1", 1346.68, 337.50], ["TopMetal1", 1346.68, 487.50],
  ["TopMetal1", 1346.68, 637.50], ["TopMetal1", 1346.68, 787.50], ["TopMetal1", 1346.68, 937.50], ["TopMetal1", 1346.68, 1087.50],
  ["TopMetal1", 1422.28, 37.50], ["TopMetal1", 1422.28, 187.50], ["TopMetal1", 1422.28, 337.50], ["TopMetal1", 1422.28, 487.50],
  ["TopMetal1", 1422.28, 637.50], ["TopMetal1", 1422.28, 787.50], ["TopMetal1", 1422.28, 937.50], ["TopMetal1", 1422.28, 1087.50],
  ["TopMetal1", 1497.88, 37.50], ["TopMetal1", 1497.88, 187.50], ["TopMetal1", 1497.88, 337.50], ["TopMetal1", 1497.88, 487.50],
  ["TopMetal1", 1497.88, 637.50], ["TopMetal1", 1497.88, 787.50], ["TopMetal1", 1497.88, 937.50], ["TopMetal1", 1497.88, 1087.50],
  ["TopMetal1", 1573.48, 37.50], ["TopMetal1", 1573.48, 187.50], ["TopMetal1", 1573.48, 337.50], ["TopMetal1", 1573.48, 487.50],
  ["TopMetal1", 1573.48, 637.50], ["TopMetal1", 1573.48, 787.50], ["TopMetal1", 1573.48, 937.50], ["TopMetal1", 1573.48, 1087.50],
  ["TopMetal1", 1649.08, 37.50], ["TopMetal1", 1649.08, 187.50], ["TopMetal1", 1649.08, 337.50], ["TopMetal1", 1649.08, 487.50],
  ["TopMetal1", 1649.08, 637.50], ["TopMetal1", 1649.08, 787.50], ["TopMetal1", 1649.08, 937.50], ["TopMetal1", 1649.08, 1087.50],
  ["TopMetal1", 1724.68, 37.50], ["TopMetal1", 1724.68, 187.50], ["TopMetal1", 1724.68, 337.50], ["TopMetal1", 1724.68, 487.50],
  ["TopMetal1", 1724.68, 637.50], ["TopMetal1", 1724.68, 787.50], ["TopMetal1", 1724.68, 937.50], ["TopMetal1", 1724.68, 1087.50],
  ["TopMetal1", 1800.28, 37.50], ["TopMetal1", 1800.28, 187.50], ["TopMetal1", 1800.28, 337.50], ["TopMetal1", 1800.28, 487.50],
  ["TopMetal1", 1800.28, 637.50], ["TopMetal1", 1800.28, 787.50], ["TopMetal1", 1800.28, 937.50], ["TopMetal1", 1800.28, 1087.50],
]
sources.VSS = [
  ["TopMetal1", 23.68, 112.50], ["TopMetal1", 23.68, 262.50], ["TopMetal1", 23.68, 412.50], ["TopMetal1", 23.68, 562.50],
  ["TopMetal1", 23.68, 712.50], ["TopMetal1", 23.68, 862.50], ["TopMetal1", 23.68, 1012.50], ["TopMetal1", 99.28, 112.50],
  ["TopMetal1", 99.28, 262.50], ["TopMetal1", 99.28, 412.50], ["TopMetal1", 99.28, 562.50], ["TopMetal1", 99.28, 712.50],
  ["TopMetal1", 99.28, 862.50], ["TopMetal1", 99.28, 1012.50], ["TopMetal1", 174.88, 112.50], ["TopMetal1", 174.88, 262.50],
  ["TopMetal1", 174.88, 412.50], ["TopMetal1", 174.88, 562.50], ["TopMetal1", 174.88, 712.50], ["TopMetal1", 174.88, 862.50],
  ["TopMetal1", 174.88, 1012.50], ["TopMetal1", 250.48, 112.50], ["TopMetal1", 250.48, 262.50], ["TopMetal1", 250.48, 412.50],
  ["TopMetal1", 250.48, 562.50], ["TopMetal1", 250.48, 712.50], ["TopMetal1", 250.48, 862.50], ["TopMetal1", 250.48, 1012.50],
  ["TopMetal1", 326.08, 112.50], ["TopMetal1", 326.08, 262.50], ["TopMetal1", 326.08, 412.50], ["TopMetal1", 326.08, 562.50],
  ["TopMetal1", 326.08, 712.50], ["TopMetal1", 326.08, 862.50], ["TopMetal1", 326.08, 1012.50], ["TopMetal1", 401.68, 112.50],
  ["TopMetal1", 401.68, 262.50], ["TopMetal1", 401.68, 412.50], ["TopMetal1", 401.68, 562.50], ["TopMetal1", 401.68, 712.50],
  ["TopMetal1", 401.68, 862.50], ["TopMetal1", 401.68, 1012.50], ["TopMetal1", 477.28, 112.50], ["TopMetal1", 477.28, 262.50],
  ["TopMetal1", 477.28, 412.50], ["TopMetal1", 477.28, 562.50], ["TopMetal1", 477.28, 712.50], ["TopMetal1", 477.28, 862.50],
  ["TopMetal1", 477.28, 1012.50], ["TopMetal1", 552.88, 112.50], ["TopMetal1", 552.88, 262.50], ["TopMetal1", 552.88, 412.50],
  ["TopMetal1", 552.88, 562.50], ["TopMetal1", 552.88, 712.50], ["TopMetal1", 552.88, 862.50], ["TopMetal1", 552.88, 1012.50],
  ["TopMetal1", 628.48, 112.50], ["TopMetal1", 628.48, 262.50], ["TopMetal1", 628.48, 412.50], ["TopMetal1", 628.48, 562.50],
  ["TopMetal1", 628.48, 712.50], ["TopMetal1", 628.48, 862.50], ["TopMetal1", 628.48, 1012.50], ["TopMetal1", 704.08, 112.50],
  ["TopMetal1", 704.08, 262.50], ["TopMetal1", 704.08, 412.50], ["TopMetal1", 704.08, 562.50], ["TopMetal1", 704.08, 712.50],
  ["TopMetal1", 704.08, 862.50], ["TopMetal1", 704.08, 1012.50], ["TopMetal1", 779.68, 112.50], ["TopMetal1", 779.68, 262.50],
  ["TopMetal1", 779.68, 412.50], ["TopMetal1", 779.68, 562.50], ["TopMetal1", 779.68, 712.50], ["TopMetal1", 779.68, 862.50],
  ["TopMetal1", 779.68, 1012.50], ["TopMetal1", 855.28, 112.50], ["TopMetal1", 855.28, 262.50], ["TopMetal1", 855.28, 412.50],
  ["TopMetal1", 855.28, 562.50], ["TopMetal1", 855.28, 712.50], ["TopMetal1", 855.28, 862.50], ["TopMetal1", 855.28, 1012.50],
  ["TopMetal1", 930.88, 112.50], ["TopMetal1", 930.88, 262.50], ["TopMetal1", 930.88, 412.50], ["TopMetal1", 930.88, 562.50],
  ["TopMetal1", 930.88, 712.50], ["TopMetal1", 930.88, 862.50], ["TopMetal1", 930.88, 1012.50], ["TopMetal1", 1006.48, 112.50],
  ["TopMetal1", 1006.48, 262.50], ["TopMetal1", 1006.48, 412.50], ["TopMetal1", 1006.48, 562.50], ["TopMetal1", 1006.48, 712.50],
  ["TopMetal1", 1006.48, 862.50], ["TopMetal1", 1006.48, 1012.50], ["TopMetal1", 1082.08, 112.50], ["TopMetal1", 1082.08, 262.50],
  ["TopMetal1", 1082.08, 412.50], ["TopMetal1", 1082.08, 562.50], ["TopMetal1", 1082.08, 712.50], ["TopMetal1", 1082.08, 862.50],
  ["TopMetal1", 1082.08, 1012.50], ["TopMetal1", 1157.68, 112.50], ["TopMetal1", 1157.68, 262.50], ["TopMetal1", 1157.68, 412.50],
  ["TopMetal1", 1157.68, 562.50], ["TopMetal1", 1157.68, 712.50], ["TopMetal1", 1157.68, 862.50], ["TopMetal1", 1157.68, 1012.50],
  ["TopMetal1", 1233.28, 112.50], ["TopMetal1", 1233.28, 262.50], ["TopMetal1", 1233.28, 412.50], ["TopMetal1", 1233.28, 562.50],
  ["TopMetal1", 1233.28, 712.50], ["TopMetal1", 1233.28, 862.50], ["TopMetal1", 1233.28, 1012.50], ["TopMetal1", 1308.88, 112.50],
  ["TopMetal1", 1308.88, 262.50], ["TopMetal1", 1308.88, 412.50], ["TopMetal1", 1308.88, 562.50], ["TopMetal1", 1308.88, 712.50],
  ["TopMetal1", 1308.88, 862.50], ["TopMetal1", 1308.88, 1012.50], ["TopMetal1", 1384.48, 112.50], ["TopMetal1", 1384.48, 262.50],
  ["TopMetal1", 1384.48, 412.50], ["TopMetal1", 1384.48, 562.50], ["TopMetal1", 1384.48, 712.50], ["TopMetal1", 1384.48, 862.50],
  ["TopMetal1", 1384.48, 1012.50], ["TopMetal1", 1460.08, 112.50], ["TopMetal1", 1460.08, 262.50], ["TopMetal1", 1460.08, 412.50],
  ["TopMetal1", 1460.08, 562.50], ["TopMetal1", 1460.08, 712.50], ["TopMetal1", 1460.08, 862.50], ["TopMetal1", 1460.08, 1012.50],
  ["TopMetal1", 1535.68, 112.50], ["TopMetal1", 1535.68, 262.50], ["TopMetal1", 1535.68, 412.50], ["TopMetal1", 1535.68, 562.50],
  ["TopMetal1", 1535.68, 712.50], ["TopMetal1", 1535.68, 862.50], ["TopMetal1", 1535.68, 1012.50], ["TopMetal1", 1611.28, 112.50],
  ["TopMetal1", 1611.28, 262.50], ["TopMetal1", 1611.28, 412.50], ["TopMetal1", 1611.28, 562.50], ["TopMetal1", 1611.28, 712.50],
  ["TopMetal1", 1611.28, 862.50], ["TopMetal1", 1611.28, 1012.50], ["TopMetal1", 1686.88, 112.50], ["TopMetal1", 1686.88, 262.50],
  ["TopMetal1", 1686.88, 412.50], ["TopMetal1", 1686.88, 562.50], ["TopMetal1", 1686.88, 712.50], ["TopMetal1", 1686.88, 862.50],
  ["TopMetal1", 1686.88, 1012.50], ["TopMetal1", 1762.48, 112.50], ["TopMetal1", 1762.48, 262.50], ["TopMetal1", 1762.48, 412.50],
  ["TopMetal1", 1762.48, 562.50], ["TopMetal1", 1762.48, 712.50], ["TopMetal1", 1762.48, 862.50], ["TopMetal1", 1762.48, 1012.50],
]

# ------------------------------------------------------------------------------
# Drop-in for release 1.2
# ------------------------------------------------------------------------------
# A new layout on every mask, with release 1.2's outline, ports, pin shapes
# and their order along each edge
[frozen]
start = "build/eco1/final/ossipee.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Faults of the release
# ------------------------------------------------------------------------------
# The coefficient operand gates open in every cycle: no port shows it, and
# the gating check fails on the synthesized netlist
[[fault]]
name    = "lp_coefficient_gate_high"
build   = "make lp-sources && patch -d build/low_power/src -p1 --batch --fuzz=0 < tests/faults/lp_coefficient_gate_high.patch && make lp-synth"
command = "make lp-gating-check"
says    = "GATING CHECK FAIL"

# One more output stage in both streams: the bench passes, with a latency of
# 12 cycles. A goal cannot be the check that catches a fault, so the
# project's check of the bench's latency against the same goal stands in.
[[fault]]
name    = "lp_output_stage"
build   = "make lp-sources && patch -d build/low_power/src -p1 --batch --fuzz=0 < tests/faults/lp_output_stage.patch"
command = "make lp-latency"
says    = "FAIL  bench_latency_cycles is 12, outside 11 to 11"

# One raw data pin moved along its edge in the final stage
[[fault]]
patch = "tests/faults/lp_pin_moved.patch"
build = "make lp-layout"
fails = "frozen"
needs = ["build/eco1/final/ossipee.def", "build/low_power/eco/ossipee.odb"]

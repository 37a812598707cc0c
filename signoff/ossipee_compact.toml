# ==============================================================================
# ossipee_compact.toml    Sign-off of the compact release of Ossipee-DMS
# ==============================================================================

include = ["signoff/ossipee_compact.limits.toml", "signoff/ossipee_common.toml"]
design  = "compact/design.json"

# ------------------------------------------------------------------------------
# Modes: the released constraints at 8.70 ns
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ossipee_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ossipee_shift.sdc"]

# Release 1.5's RTL with the compact patch, release 1.2's bench, and the
# release's own layout on its own outline
[files]
synth = "build/compact/synth/ossipee.v"
def   = "build/compact/final/ossipee.def"
gds   = "build/compact/final/ossipee.gds"

# The line store's RAM
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------
# Release 1.5's workload run, window, mode and corner, with the feed points of
# the release's own grid
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
# Feed points: scripts/feed_points.py on the final DEF writes this table
sources.VDD = [
  ["TopMetal1", 61.48, 37.50], ["TopMetal1", 61.48, 187.50], ["TopMetal1", 61.48, 337.50], ["TopMetal1", 61.48, 487.50],
  ["TopMetal1", 61.48, 637.50], ["TopMetal1", 61.48, 787.50], ["TopMetal1", 61.48, 937.50], ["TopMetal1", 137.08, 37.50],
  ["TopMetal1", 137.08, 187.50], ["TopMetal1", 137.08, 337.50], ["TopMetal1", 137.08, 487.50], ["TopMetal1", 137.08, 637.50],
  ["TopMetal1", 137.08, 787.50], ["TopMetal1", 137.08, 937.50], ["TopMetal1", 212.68, 37.50], ["TopMetal1", 212.68, 187.50],
  ["TopMetal1", 212.68, 337.50], ["TopMetal1", 212.68, 487.50], ["TopMetal1", 212.68, 637.50], ["TopMetal1", 212.68, 787.50],
  ["TopMetal1", 212.68, 937.50], ["TopMetal1", 288.28, 37.50], ["TopMetal1", 288.28, 187.50], ["TopMetal1", 288.28, 337.50],
  ["TopMetal1", 288.28, 487.50], ["TopMetal1", 288.28, 637.50], ["TopMetal1", 288.28, 787.50], ["TopMetal1", 288.28, 937.50],
  ["TopMetal1", 363.88, 37.50], ["TopMetal1", 363.88, 187.50], ["TopMetal1", 363.88, 337.50], ["TopMetal1", 363.88, 487.50],
  ["TopMetal1", 363.88, 637.50], ["TopMetal1", 363.88, 787.50], ["TopMetal1", 363.88, 937.50], ["TopMetal1", 439.48, 37.50],
  ["TopMetal1", 439.48, 187.50], ["TopMetal1", 439.48, 337.50], ["TopMetal1", 439.48, 487.50], ["TopMetal1", 439.48, 637.50],
  ["TopMetal1", 439.48, 787.50], ["TopMetal1", 439.48, 937.50], ["TopMetal1", 515.08, 37.50], ["TopMetal1", 515.08, 187.50],
  ["TopMetal1", 515.08, 337.50], ["TopMetal1", 515.08, 487.50], ["TopMetal1", 515.08, 637.50], ["TopMetal1", 515.08, 787.50],
  ["TopMetal1", 515.08, 937.50], ["TopMetal1", 590.68, 37.50], ["TopMetal1", 590.68, 187.50], ["TopMetal1", 590.68, 337.50],
  ["TopMetal1", 590.68, 487.50], ["TopMetal1", 590.68, 637.50], ["TopMetal1", 590.68, 787.50], ["TopMetal1", 590.68, 937.50],
  ["TopMetal1", 666.28, 37.50], ["TopMetal1", 666.28, 187.50], ["TopMetal1", 666.28, 337.50], ["TopMetal1", 666.28, 487.50],
  ["TopMetal1", 666.28, 637.50], ["TopMetal1", 666.28, 787.50], ["TopMetal1", 666.28, 937.50], ["TopMetal1", 741.88, 37.50],
  ["TopMetal1", 741.88, 187.50], ["TopMetal1", 741.88, 337.50], ["TopMetal1", 741.88, 487.50], ["TopMetal1", 741.88, 637.50],
  ["TopMetal1", 741.88, 787.50], ["TopMetal1", 741.88, 937.50], ["TopMetal1", 817.48, 37.50], ["TopMetal1", 817.48, 187.50],
  ["TopMetal1", 817.48, 337.50], ["TopMetal1", 817.48, 487.50], ["TopMetal1", 817.48, 637.50], ["TopMetal1", 817.48, 787.50],
  ["TopMetal1", 817.48, 937.50], ["TopMetal1", 893.08, 37.50], ["TopMetal1", 893.08, 187.50], ["TopMetal1", 893.08, 337.50],
  ["TopMetal1", 893.08, 487.50], ["TopMetal1", 893.08, 637.50], ["TopMetal1", 893.08, 787.50], ["TopMetal1", 893.08, 937.50],
  ["TopMetal1", 968.68, 37.50], ["TopMetal1", 968.68, 187.50], ["TopMetal1", 968.68, 337.50], ["TopMetal1", 968.68, 487.50],
  ["TopMetal1", 968.68, 637.50], ["TopMetal1", 968.68, 787.50], ["TopMetal1", 968.68, 937.50], ["TopMetal1", 1044.28, 37.50],
  ["TopMetal1", 1044.28, 187.50], ["TopMetal1", 1044.28, 337.50], ["TopMetal1", 1044.28, 487.50], ["TopMetal1", 1044.28, 637.50],
  ["TopMetal1", 1044.28, 787.50], ["TopMetal1", 1044.28, 937.50], ["TopMetal1", 1119.88, 37.50], ["TopMetal1", 1119.88, 187.50],
  ["TopMetal1", 1119.88, 337.50], ["TopMetal1", 1119.88, 487.50], ["TopMetal1", 1119.88, 637.50], ["TopMetal1", 1119.88, 787.50],
  ["TopMetal1", 1119.88, 937.50], ["TopMetal1", 1195.48, 37.50], ["TopMetal1", 1195.48, 187.50], ["TopMetal1", 1195.48, 337.50],
  ["TopMetal1", 1195.48, 487.50], ["TopMetal1", 1195.48, 637.50], ["TopMetal1", 1195.48, 787.50], ["TopMetal1", 1195.48, 937.50],
  ["TopMetal1", 1271.08, 37.50], ["TopMetal1", 1271.08, 187.50], ["TopMetal1", 1271.08, 337.50], ["TopMetal1", 1271.08, 487.50],
  ["TopMetal1", 1271.08, 637.50], ["TopMetal1", 1271.08, 787.50], ["TopMetal1", 1271.08, 937.50], ["TopMetal1", 1346.68, 37.50],
  ["TopMetal1", 1346.68, 187.50], ["TopMetal1", 1346.68, 337.50], ["TopMetal1", 1346.68, 487.50], ["TopMetal1", 1346.68, 637.50],
  ["TopMetal1", 1346.68, 787.50], ["TopMetal1", 1346.68, 937.50], ["TopMetal1", 1422.28, 37.50], ["TopMetal1", 1422.28, 187.50],
  ["TopMetal1", 1422.28, 337.50], ["TopMetal1", 1422.28, 487.50], ["TopMetal1", 1422.28, 637.50], ["TopMetal1", 1422.28, 787.50],
  ["TopMetal1", 1422.28, 937.50], ["TopMetal1", 1497.88, 37.50], ["TopMetal1", 1497.88, 187.50], ["TopMetal1", 1497.88, 337.50],
  ["TopMetal1", 1497.88, 487.50], ["TopMetal1", 1497.88, 637.50], ["TopMetal1", 1497.88, 787.50], ["TopMetal1", 1497.88, 937.50],
  ["TopMetal1", 1573.48, 37.50], ["TopMetal1", 1573.48, 187.50], ["TopMetal1", 1573.48, 337.50], ["TopMetal1", 1573.48, 487.50],
  ["TopMetal1", 1573.48, 637.50], ["TopMetal1", 1573.48, 787.50], ["TopMetal1", 1573.48, 937.50], ["TopMetal1", 1649.08, 37.50],
  ["TopMetal1", 1649.08, 187.50], ["TopMetal1", 1649.08, 337.50], ["TopMetal1", 1649.08, 487.50], ["TopMetal1", 1649.08, 637.50],
  ["TopMetal1", 1649.08, 787.50], ["TopMetal1", 1649.08, 937.50], ["TopMetal1", 1724.68, 37.50], ["TopMetal1", 1724.68, 187.50],
  ["TopMetal1", 1724.68, 337.50], ["TopMetal1", 1724.68, 487.50], ["TopMetal1", 1724.68, 637.50], ["TopMetal1", 1724.68, 787.50],
  ["TopMetal1", 1724.68, 937.50],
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
  ["TopMetal1", 1686.88, 1012.50],
]

# ------------------------------------------------------------------------------
# Ports of release 1.5
# ------------------------------------------------------------------------------
# A new outline with new pin positions, but release 1.5's ports and their order
# along each edge
[frozen]
start = "build/low_power/final/ossipee.def"
keep  = ["ports", "pin_order"]

# ------------------------------------------------------------------------------
# Faults of the release
# ------------------------------------------------------------------------------
# A die over the area goal and one off the aspect ratio. A goal cannot be the
# check that catches a fault, so the project's check of the final outline
# against the same goals stands in.
[[fault]]
name    = "cp_outline_over_area"
build   = "python3 tests/faults/cp_die_scaled.py build/compact/final/ossipee.def 1.01 1.01"
command = "make compact-outline"
says    = "FAIL  die_area_um2"
needs   = ["build/compact/final/ossipee.def"]

[[fault]]
name    = "cp_outline_aspect"
build   = "python3 tests/faults/cp_die_scaled.py build/compact/final/ossipee.def 1.01 0.99"
command = "make compact-outline"
says    = "FAIL  die_aspect"
needs   = ["build/compact/final/ossipee.def"]

# Two raw data pins swapped in the final stage
[[fault]]
patch = "tests/faults/cp_pins_swapped.patch"
build = "make compact-layout"
fails = "frozen"
needs = ["build/low_power/final/ossipee.def", "build/compact/eco/ossipee.odb"]

# A raw data pin on the north edge and a cell in the keep-out of the placed
# layout, which the release's floorplan check reads
[[fault]]
name    = "cp_pin_north"
build   = "make compact-fault-placement CP_PLACEMENT_FAULT=pin_north"
command = "make compact-check-placed"
says    = "FAIL  pin sides"
needs   = ["build/compact/scan/ossipee.def", "build/compact/pdn/ossipee.def", "build/compact/scan/chains.txt"]

[[fault]]
name    = "cp_cell_in_keepout"
build   = "make compact-fault-placement CP_PLACEMENT_FAULT=cell_in_keepout"
command = "make compact-check-placed"
says    = "FAIL  keep-out cells"
needs   = ["build/compact/scan/ossipee.def", "build/compact/pdn/ossipee.def", "build/compact/scan/chains.txt"]

# One more output stage in both streams: the bench passes with a latency of
# 12 cycles, which the project's latency check catches
[[fault]]
name    = "cp_output_stage"
build   = "make compact-sources && patch -d build/compact/src -p1 --batch --fuzz=0 < tests/faults/cp_output_stage.patch"
command = "make compact-latency"
says    = "FAIL  bench_latency_cycles is 12, outside 11 to 11"

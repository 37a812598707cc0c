# ==============================================================================
# ossipee_wide.toml    Sign-off of the wide-line derivative of Ossipee-DMS
# ==============================================================================

include = ["signoff/ossipee_wide.limits.toml", "signoff/ossipee_common.toml"]
design  = "wide/design.json"

# ------------------------------------------------------------------------------
# Modes: the released constraints at 8.70 ns
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ossipee_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ossipee_shift.sdc"]

# Release 1.2's RTL with the wide-line patch, and the derivative's own layout
[files]
synth = "build/wide/synth/ossipee.v"
def   = "build/wide/final/ossipee.def"
gds   = "build/wide/final/ossipee.gds"

# The line store's RAM, and release 1.2's, which only the frozen table's
# start layout holds
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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
  ["TopMetal1", 61.48, 1237.50], ["TopMetal1", 137.08, 37.50], ["TopMetal1", 137.08, 187.50], ["TopMetal1", 137.08, 337.50],
  ["TopMetal1", 137.08, 487.50], ["TopMetal1", 137.08, 637.50], ["TopMetal1", 137.08, 787.50], ["TopMetal1", 137.08, 937.50],
  ["TopMetal1", 137.08, 1087.50], ["TopMetal1", 137.08, 1237.50], ["TopMetal1", 212.68, 37.50], ["TopMetal1", 212.68, 187.50],
  ["TopMetal1", 212.68, 337.50], ["TopMetal1", 212.68, 487.50], ["TopMetal1", 212.68, 637.50], ["TopMetal1", 212.68, 787.50],
  ["TopMetal1", 212.68, 937.50], ["TopMetal1", 212.68, 1087.50], ["TopMetal1", 212.68, 1237.50], ["TopMetal1", 288.28, 37.50],
  ["TopMetal1", 288.28, 187.50], ["TopMetal1", 288.28, 337.50], ["TopMetal1", 288.28, 487.50], ["TopMetal1", 288.28, 637.50],
  ["TopMetal1", 288.28, 787.50], ["TopMetal1", 288.28, 937.50], ["TopMetal1", 288.28, 1087.50], ["TopMetal1", 288.28, 1237.50],
  ["TopMetal1", 363.88, 37.50], ["TopMetal1", 363.88, 187.50], ["TopMetal1", 363.88, 337.50], ["TopMetal1", 363.88, 487.50],
  ["TopMetal1", 363.88, 637.50], ["TopMetal1", 363.88, 787.50], ["TopMetal1", 363.88, 937.50], ["TopMetal1", 363.88, 1087.50],
  ["TopMetal1", 363.88, 1237.50], ["TopMetal1", 439.48, 37.50], ["TopMetal1", 439.48, 187.50], ["TopMetal1", 439.48, 337.50],
  ["TopMetal1", 439.48, 487.50], ["TopMetal1", 439.48, 637.50], ["TopMetal1", 439.48, 787.50], ["TopMetal1", 439.48, 937.50],
  ["TopMetal1", 439.48, 1087.50], ["TopMetal1", 439.48, 1237.50], ["TopMetal1", 515.08, 37.50], ["TopMetal1", 515.08, 187.50],
  ["TopMetal1", 515.08, 337.50], ["TopMetal1", 515.08, 487.50], ["TopMetal1", 515.08, 637.50], ["TopMetal1", 515.08, 787.50],
  ["TopMetal1", 515.08, 937.50], ["TopMetal1", 515.08, 1087.50], ["TopMetal1", 515.08, 1237.50], ["TopMetal1", 590.68, 37.50],
  ["TopMetal1", 590.68, 187.50], ["TopMetal1", 590.68, 337.50], ["TopMetal1", 590.68, 487.50], ["TopMetal1", 590.68, 637.50],
  ["TopMetal1", 590.68, 787.50], ["TopMetal1", 590.68, 937.50], ["TopMetal1", 590.68, 1087.50], ["TopMetal1", 590.68, 1237.50],
  ["TopMetal1", 666.28, 37.50], ["TopMetal1", 666.28, 187.50], ["TopMetal1", 666.28, 337.50], ["TopMetal1", 666.28, 487.50],
  ["TopMetal1", 666.28, 637.50], ["TopMetal1", 666.28, 787.50], ["TopMetal1", 666.28, 937.50], ["TopMetal1", 666.28, 1087.50],
  ["TopMetal1", 666.28, 1237.50], ["TopMetal1", 741.88, 37.50], ["TopMetal1", 741.88, 187.50], ["TopMetal1", 741.88, 337.50],
  ["TopMetal1", 741.88, 487.50], ["TopMetal1", 741.88, 637.50], ["TopMetal1", 741.88, 787.50], ["TopMetal1", 741.88, 937.50],
  ["TopMetal1", 741.88, 1087.50], ["TopMetal1", 741.88, 1237.50], ["TopMetal1", 817.48, 37.50], ["TopMetal1", 817.48, 187.50],
  ["TopMetal1", 817.48, 337.50], ["TopMetal1", 817.48, 487.50], ["TopMetal1", 817.48, 637.50], ["TopMetal1", 817.48, 787.50],
  ["TopMetal1", 817.48, 937.50], ["TopMetal1", 817.48, 1087.50], ["TopMetal1", 817.48, 1237.50], ["TopMetal1", 893.08, 37.50],
  ["TopMetal1", 893.08, 187.50], ["TopMetal1", 893.08, 337.50], ["TopMetal1", 893.08, 487.50], ["TopMetal1", 893.08, 637.50],
  ["TopMetal1", 893.08, 787.50], ["TopMetal1", 893.08, 937.50], ["TopMetal1", 893.08, 1087.50], ["TopMetal1", 893.08, 1237.50],
  ["TopMetal1", 968.68, 37.50], ["TopMetal1", 968.68, 187.50], ["TopMetal1", 968.68, 337.50], ["TopMetal1", 968.68, 487.50],
  ["TopMetal1", 968.68, 637.50], ["TopMetal1", 968.68, 787.50], ["TopMetal1", 968.68, 937.50], ["TopMetal1", 968.68, 1087.50],
  ["TopMetal1", 968.68, 1237.50], ["TopMetal1", 1044.28, 37.50], ["TopMetal1", 1044.28, 187.50], ["TopMetal1", 1044.28, 337.50],
  ["TopMetal1", 1044.28, 487.50], ["TopMetal1", 1044.28, 637.50], ["TopMetal1", 1044.28, 787.50], ["TopMetal1", 1044.28, 937.50],
  ["TopMetal1", 1044.28, 1087.50], ["TopMetal1", 1044.28, 1237.50], ["TopMetal1", 1119.88, 37.50], ["TopMetal1", 1119.88, 187.50],
  ["TopMetal1", 1119.88, 337.50], ["TopMetal1", 1119.88, 487.50], ["TopMetal1", 1119.88, 637.50], ["TopMetal1", 1119.88, 787.50],
  ["TopMetal1", 1119.88, 937.50], ["TopMetal1", 1119.88, 1087.50], ["TopMetal1", 1119.88, 1237.50], ["TopMetal1", 1195.48, 37.50],
  ["TopMetal1", 1195.48, 187.50], ["TopMetal1", 1195.48, 337.50], ["TopMetal1", 1195.48, 487.50], ["TopMetal1", 1195.48, 637.50],
  ["TopMetal1", 1195.48, 787.50], ["TopMetal1", 1195.48, 937.50], ["TopMetal1", 1195.48, 1087.50], ["TopMetal1", 1195.48, 1237.50],
  ["TopMetal1", 1271.08, 37.50], ["TopMetal1", 1271.08, 187.50], ["TopMetal1", 1271.08, 337.50], ["TopMetal1", 1271.08, 487.50],
  ["TopMetal1", 1271.08, 637.50], ["TopMetal1", 1271.08, 787.50], ["TopMetal1", 1271.08, 937.50], ["TopMetal1", 1271.08, 1087.50],
  ["TopMetal1", 1271.08, 1237.50], ["TopMetal1", 1346.68, 37.50], ["TopMetal1", 1346.68, 187.50], ["TopMetal1", 1346.68, 337.50],
  ["TopMetal1", 1346.68, 487.50], ["TopMetal1", 1346.68, 637.50], ["TopMetal1", 1346.68, 787.50], ["TopMetal1", 1346.68, 937.50],
  ["TopMetal1", 1346.68, 1087.50], ["TopMetal1", 1346.68, 1237.50], ["TopMetal1", 1422.28, 37.50], ["TopMetal1", 1422.28, 187.50],
  ["TopMetal1", 1422.28, 337.50], ["TopMetal1", 1422.28, 487.50], ["TopMetal1", 1422.28, 637.50], ["TopMetal1", 1422.28, 787.50],
  ["TopMetal1", 1422.28, 937.50], ["TopMetal1", 1422.28, 1087.50], ["TopMetal1", 1422.28, 1237.50], ["TopMetal1", 1497.88, 37.50],
  ["TopMetal1", 1497.88, 187.50], ["TopMetal1", 1497.88, 337.50], ["TopMetal1", 1497.88, 487.50], ["TopMetal1", 1497.88, 637.50],
  ["TopMetal1", 1497.88, 787.50], ["TopMetal1", 1497.88, 937.50], ["TopMetal1", 1497.88, 1087.50], ["TopMetal1", 1497.88, 1237.50],
  ["TopMetal1", 1573.48, 37.50], ["TopMetal1", 1573.48, 187.50], ["TopMetal1", 1573.48, 337.50], ["TopMetal1", 1573.48, 487.50],
  ["TopMetal1", 1573.48, 637.50], ["TopMetal1", 1573.48, 787.50], ["TopMetal1", 1573.48, 937.50], ["TopMetal1", 1573.48, 1087.50],
  ["TopMetal1", 1573.48, 1237.50], ["TopMetal1", 1649.08, 37.50], ["TopMetal1", 1649.08, 187.50], ["TopMetal1", 1649.08, 337.50],
  ["TopMetal1", 1649.08, 487.50], ["TopMetal1", 1649.08, 637.50], ["TopMetal1", 1649.08, 787.50], ["TopMetal1", 1649.08, 937.50],
  ["TopMetal1", 1649.08, 1087.50], ["TopMetal1", 1649.08, 1237.50], ["TopMetal1", 1724.68, 37.50], ["TopMetal1", 1724.68, 187.50],
  ["TopMetal1", 1724.68, 337.50], ["TopMetal1", 1724.68, 487.50], ["TopMetal1", 1724.68, 637.50], ["TopMetal1", 1724.68, 787.50],
  ["TopMetal1", 1724.68, 937.50], ["TopMetal1", 1724.68, 1087.50], ["TopMetal1", 1724.68, 1237.50], ["TopMetal1", 1800.28, 37.50],
  ["TopMetal1", 1800.28, 187.50], ["TopMetal1", 1800.28, 337.50], ["TopMetal1", 1800.28, 487.50], ["TopMetal1", 1800.28, 637.50],
  ["TopMetal1", 1800.28, 787.50], ["TopMetal1", 1800.28, 937.50], ["TopMetal1", 1800.28, 1087.50], ["TopMetal1", 1800.28, 1237.50],
  ["TopMetal1", 1875.88, 37.50], ["TopMetal1", 1875.88, 187.50], ["TopMetal1", 1875.88, 337.50], ["TopMetal1", 1875.88, 487.50],
  ["TopMetal1", 1875.88, 637.50], ["TopMetal1", 1875.88, 787.50], ["TopMetal1", 1875.88, 937.50], ["TopMetal1", 1875.88, 1087.50],
  ["TopMetal1", 1875.88, 1237.50], ["TopMetal1", 1951.48, 37.50], ["TopMetal1", 1951.48, 187.50], ["TopMetal1", 1951.48, 337.50],
  ["TopMetal1", 1951.48, 487.50], ["TopMetal1", 1951.48, 637.50], ["TopMetal1", 1951.48, 787.50], ["TopMetal1", 1951.48, 937.50],
  ["TopMetal1", 1951.48, 1087.50], ["TopMetal1", 1951.48, 1237.50], ["TopMetal1", 2027.08, 37.50], ["TopMetal1", 2027.08, 187.50],
  ["TopMetal1", 2027.08, 337.50], ["TopMetal1", 2027.08, 487.50], ["TopMetal1", 2027.08, 637.50], ["TopMetal1", 2027.08, 787.50],
  ["TopMetal1", 2027.08, 937.50], ["TopMetal1", 2027.08, 1087.50], ["TopMetal1", 2027.08, 1237.50], ["TopMetal1", 2102.68, 37.50],
  ["TopMetal1", 2102.68, 187.50], ["TopMetal1", 2102.68, 337.50], ["TopMetal1", 2102.68, 487.50], ["TopMetal1", 2102.68, 637.50],
  ["TopMetal1", 2102.68, 787.50], ["TopMetal1", 2102.68, 937.50], ["TopMetal1", 2102.68, 1087.50], ["TopMetal1", 2102.68, 1237.50],
]
sources.VSS = [
  ["TopMetal1", 23.68, 112.50], ["TopMetal1", 23.68, 262.50], ["TopMetal1", 23.68, 412.50], ["TopMetal1", 23.68, 562.50],
  ["TopMetal1", 23.68, 712.50], ["TopMetal1", 23.68, 862.50], ["TopMetal1", 23.68, 1012.50], ["TopMetal1", 23.68, 1162.50],
  ["TopMetal1", 23.68, 1312.50], ["TopMetal1", 99.28, 112.50], ["TopMetal1", 99.28, 262.50], ["TopMetal1", 99.28, 412.50],
  ["TopMetal1", 99.28, 562.50], ["TopMetal1", 99.28, 712.50], ["TopMetal1", 99.28, 862.50], ["TopMetal1", 99.28, 1012.50],
  ["TopMetal1", 99.28, 1162.50], ["TopMetal1", 99.28, 1312.50], ["TopMetal1", 174.88, 112.50], ["TopMetal1", 174.88, 262.50],
  ["TopMetal1", 174.88, 412.50], ["TopMetal1", 174.88, 562.50], ["TopMetal1", 174.88, 712.50], ["TopMetal1", 174.88, 862.50],
  ["TopMetal1", 174.88, 1012.50], ["TopMetal1", 174.88, 1162.50], ["TopMetal1", 174.88, 1312.50], ["TopMetal1", 250.48, 112.50],
  ["TopMetal1", 250.48, 262.50], ["TopMetal1", 250.48, 412.50], ["TopMetal1", 250.48, 562.50], ["TopMetal1", 250.48, 712.50],
  ["TopMetal1", 250.48, 862.50], ["TopMetal1", 250.48, 1012.50], ["TopMetal1", 250.48, 1162.50], ["TopMetal1", 250.48, 1312.50],
  ["TopMetal1", 326.08, 112.50], ["TopMetal1", 326.08, 262.50], ["TopMetal1", 326.08, 412.50], ["TopMetal1", 326.08, 562.50],
  ["TopMetal1", 326.08, 712.50], ["TopMetal1", 326.08, 862.50], ["TopMetal1", 326.08, 1012.50], ["TopMetal1", 326.08, 1162.50],
  ["TopMetal1", 326.08, 1312.50], ["TopMetal1", 401.68, 112.50], ["TopMetal1", 401.68, 262.50], ["TopMetal1", 401.68, 412.50],
  ["TopMetal1", 401.68, 562.50], ["TopMetal1", 401.68, 712.50], ["TopMetal1", 401.68, 862.50], ["TopMetal1", 401.68, 1012.50],
  ["TopMetal1", 401.68, 1162.50], ["TopMetal1", 401.68, 1312.50], ["TopMetal1", 477.28, 112.50], ["TopMetal1", 477.28, 262.50],
  ["TopMetal1", 477.28, 412.50], ["TopMetal1", 477.28, 562.50], ["TopMetal1", 477.28, 712.50], ["TopMetal1", 477.28, 862.50],
  ["TopMetal1", 477.28, 1012.50], ["TopMetal1", 477.28, 1162.50], ["TopMetal1", 477.28, 1312.50], ["TopMetal1", 552.88, 112.50],
  ["TopMetal1", 552.88, 262.50], ["TopMetal1", 552.88, 412.50], ["TopMetal1", 552.88, 562.50], ["TopMetal1", 552.88, 712.50],
  ["TopMetal1", 552.88, 862.50], ["TopMetal1", 552.88, 1012.50], ["TopMetal1", 552.88, 1162.50], ["TopMetal1", 552.88, 1312.50],
  ["TopMetal1", 628.48, 112.50], ["TopMetal1", 628.48, 262.50], ["TopMetal1", 628.48, 412.50], ["TopMetal1", 628.48, 562.50],
  ["TopMetal1", 628.48, 712.50], ["TopMetal1", 628.48, 862.50], ["TopMetal1", 628.48, 1012.50], ["TopMetal1", 628.48, 1162.50],
  ["TopMetal1", 628.48, 1312.50], ["TopMetal1", 704.08, 112.50], ["TopMetal1", 704.08, 262.50], ["TopMetal1", 704.08, 412.50],
  ["TopMetal1", 704.08, 562.50], ["TopMetal1", 704.08, 712.50], ["TopMetal1", 704.08, 862.50], ["TopMetal1", 704.08, 1012.50],
  ["TopMetal1", 704.08, 1162.50], ["TopMetal1", 704.08, 1312.50], ["TopMetal1", 779.68, 112.50], ["TopMetal1", 779.68, 262.50],
  ["TopMetal1", 779.68, 412.50], ["TopMetal1", 779.68, 562.50], ["TopMetal1", 779.68, 712.50], ["TopMetal1", 779.68, 862.50],
  ["TopMetal1", 779.68, 1012.50], ["TopMetal1", 779.68, 1162.50], ["TopMetal1", 779.68, 1312.50], ["TopMetal1", 855.28, 112.50],
  ["TopMetal1", 855.28, 262.50], ["TopMetal1", 855.28, 412.50], ["TopMetal1", 855.28, 562.50], ["TopMetal1", 855.28, 712.50],
  ["TopMetal1", 855.28, 862.50], ["TopMetal1", 855.28, 1012.50], ["TopMetal1", 855.28, 1162.50], ["TopMetal1", 855.28, 1312.50],
  ["TopMetal1", 930.88, 112.50], ["TopMetal1", 930.88, 262.50], ["TopMetal1", 930.88, 412.50], ["TopMetal1", 930.88, 562.50],
  ["TopMetal1", 930.88, 712.50], ["TopMetal1", 930.88, 862.50], ["TopMetal1", 930.88, 1012.50], ["TopMetal1", 930.88, 1162.50],
  ["TopMetal1", 930.88, 1312.50], ["TopMetal1", 1006.48, 112.50], ["TopMetal1", 1006.48, 262.50], ["TopMetal1", 1006.48, 412.50],
  ["TopMetal1", 1006.48, 562.50], ["TopMetal1", 1006.48, 712.50], ["TopMetal1", 1006.48, 862.50], ["TopMetal1", 1006.48, 1012.50],
  ["TopMetal1", 1006.48, 1162.50], ["TopMetal1", 1006.48, 1312.50], ["TopMetal1", 1082.08, 112.50], ["TopMetal1", 1082.08, 262.50],
  ["TopMetal1", 1082.08, 412.50], ["TopMetal1", 1082.08, 562.50], ["TopMetal1", 1082.08, 712.50], ["TopMetal1", 1082.08, 862.50],
  ["TopMetal1", 1082.08, 1012.50], ["TopMetal1", 1082.08, 1162.50], ["TopMetal1", 1082.08, 1312.50], ["TopMetal1", 1157.68, 112.50],
  ["TopMetal1", 1157.68, 262.50], ["TopMetal1", 1157.68, 412.50], ["TopMetal1", 1157.68, 562.50], ["TopMetal1", 1157.68, 712.50],
  ["TopMetal1", 1157.68, 862.50], ["TopMetal1", 1157.68, 1012.50], ["TopMetal1", 1157.68, 1162.50], ["TopMetal1", 1157.68, 1312.50],
  ["TopMetal1", 1233.28, 112.50], ["TopMetal1", 1233.28, 262.50], ["TopMetal1", 1233.28, 412.50], ["TopMetal1", 1233.28, 562.50],
  ["TopMetal1", 1233.28, 712.50], ["TopMetal1", 1233.28, 862.50], ["TopMetal1", 1233.28, 1012.50], ["TopMetal1", 1233.28, 1162.50],
  ["TopMetal1", 1233.28, 1312.50], ["TopMetal1", 1308.88, 112.50], ["TopMetal1", 1308.88, 262.50], ["TopMetal1", 1308.88, 412.50],
  ["TopMetal1", 1308.88, 562.50], ["TopMetal1", 1308.88, 712.50], ["TopMetal1", 1308.88, 862.50], ["TopMetal1", 1308.88, 1012.50],
  ["TopMetal1", 1308.88, 1162.50], ["TopMetal1", 1308.88, 1312.50], ["TopMetal1", 1384.48, 112.50], ["TopMetal1", 1384.48, 262.50],
  ["TopMetal1", 1384.48, 412.50], ["TopMetal1", 1384.48, 562.50], ["TopMetal1", 1384.48, 712.50], ["TopMetal1", 1384.48, 862.50],
  ["TopMetal1", 1384.48, 1012.50], ["TopMetal1", 1384.48, 1162.50], ["TopMetal1", 1384.48, 1312.50], ["TopMetal1", 1460.08, 112.50],
  ["TopMetal1", 1460.08, 262.50], ["TopMetal1", 1460.08, 412.50], ["TopMetal1", 1460.08, 562.50], ["TopMetal1", 1460.08, 712.50],
  ["TopMetal1", 1460.08, 862.50], ["TopMetal1", 1460.08, 1012.50], ["TopMetal1", 1460.08, 1162.50], ["TopMetal1", 1460.08, 1312.50],
  ["TopMetal1", 1535.68, 112.50], ["TopMetal1", 1535.68, 262.50], ["TopMetal1", 1535.68, 412.50], ["TopMetal1", 1535.68, 562.50],
  ["TopMetal1", 1535.68, 712.50], ["TopMetal1", 1535.68, 862.50], ["TopMetal1", 1535.68, 1012.50], ["TopMetal1", 1535.68, 1162.50],
  ["TopMetal1", 1535.68, 1312.50], ["TopMetal1", 1611.28, 112.50], ["TopMetal1", 1611.28, 262.50], ["TopMetal1", 1611.28, 412.50],
  ["TopMetal1", 1611.28, 562.50], ["TopMetal1", 1611.28, 712.50], ["TopMetal1", 1611.28, 862.50], ["TopMetal1", 1611.28, 1012.50],
  ["TopMetal1", 1611.28, 1162.50], ["TopMetal1", 1611.28, 1312.50], ["TopMetal1", 1686.88, 112.50], ["TopMetal1", 1686.88, 262.50],
  ["TopMetal1", 1686.88, 412.50], ["TopMetal1", 1686.88, 562.50], ["TopMetal1", 1686.88, 712.50], ["TopMetal1", 1686.88, 862.50],
  ["TopMetal1", 1686.88, 1012.50], ["TopMetal1", 1686.88, 1162.50], ["TopMetal1", 1686.88, 1312.50], ["TopMetal1", 1762.48, 112.50],
  ["TopMetal1", 1762.48, 262.50], ["TopMetal1", 1762.48, 412.50], ["TopMetal1", 1762.48, 562.50], ["TopMetal1", 1762.48, 712.50],
  ["TopMetal1", 1762.48, 862.50], ["TopMetal1", 1762.48, 1012.50], ["TopMetal1", 1762.48, 1162.50], ["TopMetal1", 1762.48, 1312.50],
  ["TopMetal1", 1838.08, 112.50], ["TopMetal1", 1838.08, 262.50], ["TopMetal1", 1838.08, 412.50], ["TopMetal1", 1838.08, 562.50],
  ["TopMetal1", 1838.08, 712.50], ["TopMetal1", 1838.08, 862.50], ["TopMetal1", 1838.08, 1012.50], ["TopMetal1", 1838.08, 1162.50],
  ["TopMetal1", 1838.08, 1312.50], ["TopMetal1", 1913.68, 112.50], ["TopMetal1", 1913.68, 262.50], ["TopMetal1", 1913.68, 412.50],
  ["TopMetal1", 1913.68, 562.50], ["TopMetal1", 1913.68, 712.50], ["TopMetal1", 1913.68, 862.50], ["TopMetal1", 1913.68, 1012.50],
  ["TopMetal1", 1913.68, 1162.50], ["TopMetal1", 1913.68, 1312.50], ["TopMetal1", 1989.28, 112.50], ["TopMetal1", 1989.28, 262.50],
  ["TopMetal1", 1989.28, 412.50], ["TopMetal1", 1989.28, 562.50], ["TopMetal1", 1989.28, 712.50], ["TopMetal1", 1989.28, 862.50],
  ["TopMetal1", 1989.28, 1012.50], ["TopMetal1", 1989.28, 1162.50], ["TopMetal1", 1989.28, 1312.50], ["TopMetal1", 2064.88, 112.50],
  ["TopMetal1", 2064.88, 262.50], ["TopMetal1", 2064.88, 412.50], ["TopMetal1", 2064.88, 562.50], ["TopMetal1", 2064.88, 712.50],
  ["TopMetal1", 2064.88, 862.50], ["TopMetal1", 2064.88, 1012.50], ["TopMetal1", 2064.88, 1162.50], ["TopMetal1", 2064.88, 1312.50],
  ["TopMetal1", 2140.48, 112.50], ["TopMetal1", 2140.48, 262.50], ["TopMetal1", 2140.48, 412.50], ["TopMetal1", 2140.48, 562.50],
  ["TopMetal1", 2140.48, 712.50], ["TopMetal1", 2140.48, 862.50], ["TopMetal1", 2140.48, 1012.50], ["TopMetal1", 2140.48, 1162.50],
  ["TopMetal1", 2140.48, 1312.50],
]

# ------------------------------------------------------------------------------
# Ports of release 1.2
# ------------------------------------------------------------------------------
# A larger outline with release 1.2's ports and their order along each edge.
# The outline and the pin shapes differ by design, and the floorplan check
# holds each pin to its edge. The table reads release 1.2's final DEF with
# the views of every [[macro]] above, so release 1.2's RAM is listed too.
[frozen]
start = "build/eco1/final/ossipee.def"
keep  = ["ports", "pin_order"]

# ------------------------------------------------------------------------------
# Faults of the derivative
# ------------------------------------------------------------------------------
# A 9-bit RAM address: lines over 2,048 pixels overwrite their start
[[fault]]
patch = "tests/faults/wide_ram_address_9bit.patch"
build = "make wide-sources"
fails = "bench"

[[fault]]
name    = "wide_ram_address_9bit_schedule"
patch   = "tests/faults/wide_ram_address_9bit.patch"
build   = "make wide-sources"
command = "make wide-ram-schedule"
says    = "line RAMs:"

# The window's released step test: beats 1,024 and 1,025 take no step
[[fault]]
patch = "tests/faults/wide_window_step_test.patch"
build = "make wide-sources"
fails = "bench"

# Two raw data pins swapped on the west edge in the final stage
[[fault]]
patch = "tests/faults/wide_west_pins_swapped.patch"
build = "make wide-layout"
fails = "frozen"
needs = ["build/eco1/final/ossipee.def"]

# Faults of the stress cases on wide lines, each in a copy of the derivative's
# built sources and caught by the bench alone; the released bench passes each
[[fault]]
name  = "wide_ram_address_after_stall"
build = "make wide-sources && patch -d build/wide/src -p1 --batch --fuzz=0 < tests/faults/wide_ram_address_after_stall.patch"
fails = "bench"

[[fault]]
name  = "wide_window_step_after_stall"
build = "make wide-sources && patch -d build/wide/src -p1 --batch --fuzz=0 < tests/faults/wide_window_step_after_stall.patch"
fails = "bench"

[[fault]]
name  = "wide_flush_held_stall"
build = "make wide-sources && patch -d build/wide/src -p1 --batch --fuzz=0 < tests/faults/wide_flush_held_stall.patch"
fails = "bench"

[[fault]]
name  = "wide_reset_width_bit10"
build = "make wide-sources && patch -d build/wide/src -p1 --batch --fuzz=0 < tests/faults/wide_reset_width_bit10.patch"
fails = "bench"

[[fault]]
name  = "wide_index_after_gap"
build = "make wide-sources && patch -d build/wide/src -p1 --batch --fuzz=0 < tests/faults/wide_index_after_gap.patch"
fails = "bench"

# ==============================================================================
# ossipee_common.toml    Scan ports of every Ossipee-DMS configuration
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement; the RTL ties scan_out low"

# =============================================================================
# ossipee_148_flow.sdc    Layout repair constraints of the 148.5 MHz grade,
#                         scan enable left free
# =============================================================================

source constraints/ossipee_148_func.sdc

# Free scan_en again for placement, tree and repair. With it held low the
# stitched scan paths are never timed, and they would reach sign-off in shift
# mode without hold repair.
unset_case_analysis [get_ports scan_en]

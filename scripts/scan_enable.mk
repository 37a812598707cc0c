# =============================================================================
# scan_enable.mk    Timing and buffering of the scan enable tree
# =============================================================================

SCAN_ENABLE_DIR     = $(CHECKS_DIR)/scan-enable
SCAN_ENABLE_SDC     = $(SHIFT_SDC)
SCAN_ENABLE_CORNERS = slow typ fast
STA                 = sta -no_init -no_splash -exit -threads $(THREADS)

.PHONY: scan-enable test-scan-enable

SCAN_ENABLE_NETLIST = $(FINAL_NETLIST)

# $(call scan-enable,CORNER,SPEF,FOLDER)
define scan-enable
CORNER=$(1) NETLIST=$(SCAN_ENABLE_NETLIST) SPEF=$(2) SDC=$(SCAN_ENABLE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
  REPORT=$(3)/$(1).rpt $(STA) scripts/scan_enable.tcl > $(3)/$(1).log 2>&1
endef

# -----------------------------------------------------------------------------
# Released layout, one session per corner
# -----------------------------------------------------------------------------
# No prerequisites, so that the check never starts a layout run. The script
# fails on any input it cannot read.
scan-enable:
	@mkdir -p $(SCAN_ENABLE_DIR)
	status=0; for corner in $(SCAN_ENABLE_CORNERS); do \
	  $(call scan-enable,$$corner,$(FINAL_DIR)/$(TOP)_$$corner.spef,$(SCAN_ENABLE_DIR)) \
	    || { tail -n 5 $(SCAN_ENABLE_DIR)/$$corner.log; status=1; }; \
	done; \
	grep -h -s -E '^(FIGURE|FAIL) ' $(SCAN_ENABLE_CORNERS:%=$(SCAN_ENABLE_DIR)/%.rpt); exit $$status

# -----------------------------------------------------------------------------
# Failing case
# -----------------------------------------------------------------------------
# Missing parasitics must stop the check before the design is read. Any
# readable netlist serves, so the case needs no layout.
SCAN_ENABLE_CASE = $(TESTS_DIR)/scan-enable

test-scan-enable: SCAN_ENABLE_NETLIST = tests/cases/power_ratios_busy_idle.v
test-scan-enable:
	rm -rf $(SCAN_ENABLE_CASE) && mkdir -p $(SCAN_ENABLE_CASE)
	! $(call scan-enable,slow,$(SCAN_ENABLE_CASE)/missing.spef,$(SCAN_ENABLE_CASE))
	grep -x 'FAIL  scan enable (slow): cannot read $(SCAN_ENABLE_CASE)/missing.spef' \
	  $(SCAN_ENABLE_CASE)/slow.rpt

# =============================================================================
# views.mk    Checks of the hand-off views
# =============================================================================

VIEWS_DIR       ?= build/final
VIEWS_SIGNOFF   ?= build/signoff
VIEWS_CHECK_DIR ?= $(CHECKS_DIR)/views
ABSTRACT_LEF    ?= build/final/$(TOP).lef
ABSTRACT_DEF    ?= build/final/$(TOP).def

.PHONY: compare-views test-compare-views lef-antenna test-lef-antenna

# -----------------------------------------------------------------------------
# Liberty views against sign-off timing
# -----------------------------------------------------------------------------
compare-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/compare_views.py --views $(VIEWS_DIR) --signoff $(VIEWS_SIGNOFF) \
	  --out $(VIEWS_CHECK_DIR)/compare.txt

# The slow view with a planted fault: an input without its setup arc and a
# line without its colon. The clean copy must pass first.
VIEWS_FAULT_PIN ?= core_rst_n
VIEWS_FAULTS    := $(VIEWS_CHECK_DIR)/faults

test-compare-views:
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)/clean $(VIEWS_FAULTS)/no-setup-arc $(VIEWS_FAULTS)/garbled-line
	cp $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_FAULTS)/clean/
	python3 scripts/compare_views.py --views $(VIEWS_FAULTS)/clean --signoff $(VIEWS_SIGNOFF) \
	  --corners slow > $(VIEWS_FAULTS)/clean/compare.log 2>&1 || { cat $(VIEWS_FAULTS)/clean/compare.log; exit 1; }
	python3 tests/cases/view_fault.py $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_FAULT_PIN) no-setup-arc \
	  $(VIEWS_FAULTS)/no-setup-arc/$(TOP)_slow.lib
	! python3 scripts/compare_views.py --views $(VIEWS_FAULTS)/no-setup-arc --signoff $(VIEWS_SIGNOFF) \
	  --corners slow > $(VIEWS_FAULTS)/no-setup-arc/compare.log 2>&1
	grep '^FAIL compare_views: .*input $(VIEWS_FAULT_PIN) has no setup_rising arc' \
	  $(VIEWS_FAULTS)/no-setup-arc/compare.log
	python3 tests/cases/view_fault.py $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_FAULT_PIN) garbled-line \
	  $(VIEWS_FAULTS)/garbled-line/$(TOP)_slow.lib
	! python3 scripts/compare_views.py --views $(VIEWS_FAULTS)/garbled-line --signoff $(VIEWS_SIGNOFF) \
	  --corners slow > $(VIEWS_FAULTS)/garbled-line/compare.log 2>&1
	grep '^FAIL compare_views: .*cannot read direction input' $(VIEWS_FAULTS)/garbled-line/compare.log

# -----------------------------------------------------------------------------
# Antenna areas of the abstract's pins
# -----------------------------------------------------------------------------
lef-antenna:
	@mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/check_lef_antenna.py $(ABSTRACT_LEF) $(ABSTRACT_DEF) > $(VIEWS_CHECK_DIR)/lef_antenna.txt \
	  || { cat $(VIEWS_CHECK_DIR)/lef_antenna.txt; exit 1; }
	tail -n 2 $(VIEWS_CHECK_DIR)/lef_antenna.txt

# A small abstract whose in_b lacks its gate area and whose out_y has a wrong
# diffusion area; both must be named, and no other pin.
LEF_ANTENNA_CASE := $(VIEWS_CHECK_DIR)/lef-antenna-case

test-lef-antenna:
	rm -rf $(LEF_ANTENNA_CASE) && mkdir -p $(LEF_ANTENNA_CASE)
	! python3 scripts/check_lef_antenna.py tests/cases/lef_antenna_block.lef tests/cases/lef_antenna_block.def \
	  > $(LEF_ANTENNA_CASE)/check.log 2>&1
	grep '^FAIL in_b: no ANTENNAGATEAREA' $(LEF_ANTENNA_CASE)/check.log
	grep '^FAIL out_y: ANTENNADIFFAREA 0.7068, cells give 0.7086' $(LEF_ANTENNA_CASE)/check.log
	test "$$(grep -c '^FAIL' $(LEF_ANTENNA_CASE)/check.log)" -eq 2
	grep '^FIGURE lef_antenna_pins_checked 5$$' $(LEF_ANTENNA_CASE)/check.log

# =============================================================================
# handoff.mk    Failing cases of the hand-off scripts
# =============================================================================

HANDOFF_TESTS := $(CHECKS_DIR)/tests/handoff

.PHONY: test-handoff

# The chain writer must refuse a flop that the layout lacks, the manifest a
# missing view, and the path summary a report without paths.
test-handoff:
	rm -rf $(HANDOFF_TESTS) && mkdir -p $(HANDOFF_TESTS)/set
	! $(PYTHON_EXE) scripts/scan_def.py tests/cases/scan_def_missing_flop.txt \
	  tests/cases/scan_def_small.def $(HANDOFF_TESTS)/scan.def 2> $(HANDOFF_TESTS)/scan_def.err
	grep -x 'scan def: chain 0: missing_flop is not a component of tests/cases/scan_def_small.def' \
	  $(HANDOFF_TESTS)/scan_def.err
	echo 'library (ossipee_slow) { }' > $(HANDOFF_TESTS)/set/ossipee_slow.lib
	! $(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF_TESTS)/set test 2> $(HANDOFF_TESTS)/manifest.err
	grep -x 'hand-off: ossipee.gds is missing or empty' $(HANDOFF_TESTS)/manifest.err
	echo 'No paths.' > $(HANDOFF_TESTS)/empty.rpt
	! $(PYTHON_EXE) scripts/worst_paths.py $(HANDOFF_TESTS)/empty.rpt 2> $(HANDOFF_TESTS)/paths.err
	grep -x 'worst paths: $(HANDOFF_TESTS)/empty.rpt holds no path' $(HANDOFF_TESTS)/paths.err

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
# The README's picture of the final layout with the spare islands, drawn by
# OpenROAD's GUI without a display. The committed doc/ossipee_layout.png is
# this target's output.
PICTURE ?= doc/ossipee_layout.png

.PHONY: picture
picture: build/final/$(TOP).def
	LAYOUT_DEF=$< PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash scripts/layout_picture.tcl \
	  > build/final/picture.log 2>&1 || { tail -n 20 build/final/picture.log; exit 1; }
	tail -n 1 build/final/picture.log

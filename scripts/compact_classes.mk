# =============================================================================
# compact_classes.mk    Path classes of release 1.6 against sign-off
# =============================================================================

# -----------------------------------------------------------------------------
# Path classes at each stage
# -----------------------------------------------------------------------------
# Worst setup and hold slack of each path class at the slow and fast corners
# under the released functional constraints, at each stage of the release and
# on release 1.5's final layout. Both final layouts are timed once more on
# their own sign-off parasitics, where each worst slack of sign-off must be a
# named class's worst slack. The layouts are read as they stand, so no stage
# is made from here and a missing database fails.
CP_CLASSES        = $(CP_DIR)/classes
CP_CLASS_RUN      = place:0:placement cts:1:placement groute:1:global_routing droute:1:extracted final:1:extracted
CP_CLASS_SIGNOFF  = release-1.5-signoff:$(LP_FINAL):$(RELEASE_OUT_1.5) final-signoff:$(CP_FINAL):$(RELEASE_OUT_1.6)
CP_CLASS_LABELS   = release-1.5 place cts groute droute final release-1.5-signoff final-signoff
CP_SIGNOFF_FILES  = parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef report.json

# $(call cp-path-classes,FOLDER,DATABASE,LABEL,TREE,WIRES[,SIGNOFF_DIR])
define cp-path-classes
THREADS=$(THREADS) IN_DB=$(2) OUT_DIR=$(1)/$(3) SDC_FILE=$(CP_FUNC_SDC) STAGE_LABEL=$(3) \
  TREE=$(4) WIRES=$(5) SIGNOFF_DIR=$(6) REPORT=$(1)/$(3).rpt RAM_MASTER=$(RAM_MASTER) \
  $(PNR) scripts/path_classes.tcl > $(1)/$(3).log 2>&1
endef

# A sign-off run older than the layout it is read against has timed another
# layout of the same netlist, which its parasitics alone cannot reveal.
# $(call cp-signoff-current,LAYOUT_FOLDER,SIGNOFF_DIR)
define cp-signoff-current
for file in $(CP_SIGNOFF_FILES); do test $(2)/$$file -nt $(1)/$(TOP).def \
  || { echo "path classes: $(2)/$$file is missing or older than $(1)/$(TOP).def" >&2; exit 1; }; done
endef

# $(call cp-report-part,PART,LABELS) prints one part of each report without
# its heading: the classes, the RAM clock leads or the sign-off figures
define cp-report-part
for label in $(2); do awk -v RS= -v part=$(1) 'NR == part' $(CP_CLASSES)/$$label.rpt | tail -n +2; done
endef

.PHONY: compact-classes test-compact-classes
compact-classes: private PNR_LOG = /dev/null
compact-classes:
	rm -rf $(CP_CLASSES) && mkdir -p $(CP_CLASSES)
	for run in release-1.5:$(LP_FINAL):1:extracted \
	    $(foreach run,$(CP_CLASS_RUN),$(firstword $(subst :, ,$(run))):$(CP_DIR)/$(run)); do \
	  IFS=: read -r label folder tree wires <<< "$$run"; \
	  test -s $$folder/$(TOP).odb || { echo "path classes: no layout $$folder/$(TOP).odb" >&2; exit 1; }; \
	  $(call cp-path-classes,$(CP_CLASSES),$$folder/$(TOP).odb,$$label,$$tree,$$wires) \
	    || { tail -n 20 $(CP_CLASSES)/$$label.log; exit 1; }; done
	for run in $(CP_CLASS_SIGNOFF); do IFS=: read -r label folder signoff <<< "$$run"; \
	  $(call cp-signoff-current,$$folder,$$signoff); \
	  $(call cp-path-classes,$(CP_CLASSES),$$folder/$(TOP).odb,$$label,1,signoff,$$signoff) \
	    || { tail -n 20 $(CP_CLASSES)/$$label.log; exit 1; }; done
	{ echo "# make compact-classes: scripts/path_classes.tcl on each layout"; head -n 1 $(CP_CLASSES)/release-1.5.rpt; $(call cp-report-part,1,$(CP_CLASS_LABELS)); echo; \
	  awk -v RS= 'NR == 2' $(CP_CLASSES)/release-1.5.rpt | head -n 1; \
	  $(call cp-report-part,2,$(filter-out place,$(CP_CLASS_LABELS))); echo; \
	  awk -v RS= 'NR == 3' $(CP_CLASSES)/final-signoff.rpt | head -n 1; \
	  $(call cp-report-part,3,release-1.5-signoff final-signoff); } > $(CP_CLASSES)/classes.rpt
	cat $(CP_CLASSES)/classes.rpt

# Sign-off parasitics of another layout, a sign-off hold slack that no class
# reaches, an overall worst hold slack from a mode that the classes do not
# time, and sign-off figures older than the layout each fail. The last three
# read release 1.5's sign-off run with its figures altered or dated back.
CP_CLASSES_CASE = $(CP_DIR)/tests/classes

# $(call cp-classes-case,NAME,DATABASE,SIGNOFF_DIR,MESSAGE)
define cp-classes-case
! $(call cp-path-classes,$(CP_CLASSES_CASE),$(2),$(1),1,signoff,$(3))
grep -F '$(4)' $(CP_CLASSES_CASE)/$(1).log
endef

# $(call cp-signoff-altered,NAME,SED_SCRIPT)
define cp-signoff-altered
mkdir -p $(CP_CLASSES_CASE)/$(1)-signoff
ln -s $(abspath $(RELEASE_OUT_1.5)/parasitics) $(CP_CLASSES_CASE)/$(1)-signoff/parasitics
sed -E $(2) $(RELEASE_OUT_1.5)/report.json > $(CP_CLASSES_CASE)/$(1)-signoff/report.json
! cmp -s $(RELEASE_OUT_1.5)/report.json $(CP_CLASSES_CASE)/$(1)-signoff/report.json
endef

test-compact-classes: private PNR_LOG = /dev/null
test-compact-classes:
	rm -rf $(CP_CLASSES_CASE) && mkdir -p $(CP_CLASSES_CASE)
	$(call cp-classes-case,parasitics,$(CP_FINAL)/$(TOP).odb,$(RELEASE_OUT_1.5),slow_1p08V_125C.spef does not fit this layout)
	$(call cp-signoff-altered,figures,-e 's/^(  "hold_slack_func_fast_1p32V_m40C_ns": )[-0-9.eE+]+/\10.010/' \
	  -e 's/^(  "hold_slack_ns": )[-0-9.eE+]+/\10.010/')
	$(call cp-classes-case,figures,$(LP_FINAL)/$(TOP).odb,$(CP_CLASSES_CASE)/figures-signoff,hold_fast: sign-off 0.010 ns)
	$(call cp-signoff-altered,mode,-e 's/^(  "hold_slack_ns": )[-0-9.eE+]+/\10.020/')
	$(call cp-classes-case,mode,$(LP_FINAL)/$(TOP).odb,$(CP_CLASSES_CASE)/mode-signoff,worst 0.020 ns is set at a corner or mode)
	mkdir -p $(CP_CLASSES_CASE)/stale-signoff
	ln -s $(abspath $(RELEASE_OUT_1.5)/parasitics) $(CP_CLASSES_CASE)/stale-signoff/parasitics
	cp $(RELEASE_OUT_1.5)/report.json $(CP_CLASSES_CASE)/stale-signoff/report.json
	touch -d '2000-01-01' $(CP_CLASSES_CASE)/stale-signoff/report.json
	! ( $(call cp-signoff-current,$(LP_FINAL),$(CP_CLASSES_CASE)/stale-signoff) ) 2> $(CP_CLASSES_CASE)/stale.log
	grep -F 'stale-signoff/report.json is missing or older than $(LP_FINAL)/$(TOP).def' $(CP_CLASSES_CASE)/stale.log
	@echo "test-compact-classes: foreign parasitics, a slack in no class, a slack from an untimed mode and old figures fail"

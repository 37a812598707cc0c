# =============================================================================
# grade148.mk    The 148.5 MHz grade: release 1.2's function on a new layout
# =============================================================================
# The grade synthesizes release 1.2's sources (the frozen RTL with the chroma
# order patch) at 6.73 ns and runs every layout stage into build/g148. Its
# constraints, its two own stage scripts and its design description lie
# outside every set of files that a stage of release 1.1 or 1.2 hashes, so
# work on the grade reruns neither release. The floorplan, grid, placement,
# scan, routing and ECO stages are the released scripts, which read the
# grade's repair constraints through SDC_FILE.

G148            := g148
G148_DIR        := build/$(G148)
G148_DESIGN     := grade148/design.json
G148_FUNC_SDC   := constraints/$(TOP)_148_func.sdc
G148_FLOW_SDC   := constraints/$(TOP)_148_flow.sdc
G148_SHIFT_SDC  := constraints/$(TOP)_shift.sdc
G148_SDC_FILES  := constraints/$(TOP)_common.sdc $(G148_FUNC_SDC) $(G148_FLOW_SDC) $(G148_SHIFT_SDC)
G148_PERIOD_NS  := $(shell python3 -c 'import json; print(json.load(open("$(G148_DESIGN)"))["clocks"][0]["period_ns"])')
G148_TAPS       := 13

# Each RAM clock leads its capture flops by 1.00 to 1.25 ns at the slow
# corner (grade148/cts.tcl), against the released 0.50 ns
G148_RAM_LEAD   ?= 1.125

G148_SYNTH_DIR  := $(G148_DIR)/synth
G148_STAGE_ENV   = SDC_FILE=$(G148_FLOW_SDC) RAM_CLOCK_LEAD=$(G148_RAM_LEAD)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(G148_SYNTH_DIR)/inputs.sha: $(ECO_DESIGN) FORCE
	$(call update-stamp,$(G148_DESIGN) $(ECO_RTL_FILES) $(G148_SDC_FILES) $(SDC_HELPERS)/sdc.tcl \
	  $(SYNTH_INPUTS) $(CELL_LIB) $(RAM_LIB) $(TECH_LEF) $(CELL_LEF),TAPS=$(G148_TAPS) $(SYNTH_VERSION))

$(G148_SYNTH_DIR)/$(TOP).v: RTL_FILES = $(ECO_RTL_FILES)
$(G148_SYNTH_DIR)/$(TOP).v: TAPS = $(G148_TAPS)
$(G148_SYNTH_DIR)/$(TOP).v: $(G148_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(G148_SYNTH_DIR),$(G148_FUNC_SDC))

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# $(call g148-stage,NAME,SCRIPT,INPUT,VARIABLE)
define g148-stage
$(call layout-stage,$(G148_DIR)/$(1),$(2),$(3),$(4),$$(G148_SDC_FILES) $$(G148_DESIGN),$$(G148_STAGE_ENV),$$(G148_STAGE_ENV))

.PHONY: g148-$(1)
g148-$(1): $(G148_DIR)/$(1)/$(TOP).odb
endef

$(eval $(call g148-stage,floorplan,flow/floorplan.tcl,$(G148_SYNTH_DIR)/$(TOP).v,NETLIST))
$(eval $(call g148-stage,pdn,flow/pdn.tcl,$(G148_DIR)/floorplan/$(TOP).odb,IN_DB))
$(eval $(call g148-stage,place,flow/place.tcl,$(G148_DIR)/pdn/$(TOP).odb,IN_DB))
$(eval $(call g148-stage,scan,flow/scan.tcl,$(G148_DIR)/place/$(TOP).odb,IN_DB))
$(eval $(call g148-stage,detail,flow/detail.tcl,$(G148_DIR)/scan/$(TOP).odb,IN_DB))
$(eval $(call g148-stage,cts,grade148/cts.tcl,$(G148_DIR)/detail/$(TOP).odb,IN_DB))
$(eval $(call g148-stage,groute,flow/groute.tcl,$(G148_DIR)/cts/$(TOP).odb,IN_DB))
$(eval $(call g148-stage,droute,flow/droute.tcl,$(G148_DIR)/groute/$(TOP).odb,IN_DB))
$(eval $(call g148-stage,eco,grade148/eco.tcl,$(G148_DIR)/droute/$(TOP).odb,IN_DB))
$(eval $(call g148-stage,final,grade148/final.tcl,$(G148_DIR)/eco/$(TOP).odb,IN_DB))

$(G148_DIR)/scan/$(TOP).v $(G148_DIR)/scan/chains.txt: $(G148_DIR)/scan/$(TOP).odb
	test -s $@

G148_FINAL := $(G148_DIR)/final
$(G148_FINAL)/$(TOP).gds $(G148_FINAL)/$(TOP).v $(G148_FINAL)/$(TOP).lef $(G148_FINAL)/$(TOP)_typ.spef \
$(G148_FINAL)/$(TOP)_slow.spef: $(G148_FINAL)/$(TOP).odb
	test -s $@

.PHONY: g148-synth g148-layout
g148-synth: $(G148_SYNTH_DIR)/$(TOP).v
g148-layout: $(G148_FINAL)/$(TOP).odb

# -----------------------------------------------------------------------------
# Equivalence of the stitched netlist with release 1.2's RTL
# -----------------------------------------------------------------------------
G148_EQUIV := $(G148_DIR)/equiv

$(G148_EQUIV)/scan.sha: $(G148_DIR)/scan/$(TOP).v FORCE
	$(call update-stamp,$(G148_DESIGN) $(ECO_RTL_FILES) $(G148_DIR)/scan/$(TOP).v $(EQUIV_INPUTS),TAPS=$(G148_TAPS) $(EQUIV_VERSION))

$(G148_EQUIV)/scan.pass: RTL_FILES = $(ECO_RTL_FILES)
$(G148_EQUIV)/scan.pass: TAPS = $(G148_TAPS)
$(G148_EQUIV)/scan.pass: SYNTH_DIR = $(G148_SYNTH_DIR)
$(G148_EQUIV)/scan.pass: $(G148_EQUIV)/scan.sha $(G148_SYNTH_DIR)/$(TOP).v
	rm -f $@
	$(call prove,$(G148_EQUIV)/scan,$(G148_DIR)/scan/$(TOP).v,held)
	touch $@

# -----------------------------------------------------------------------------
# Early sign-off, floorplan and scan rules
# -----------------------------------------------------------------------------
G148_SIGNOFF = signoff run signoff/$(TOP)_148.toml -j $(SIGNOFF_JOBS)

.PHONY: g148-equiv g148-early g148-check
g148-equiv: $(G148_EQUIV)/scan.pass

g148-early: $(G148_DIR)/scan/$(TOP).def
	$(G148_SIGNOFF) --early $< --out build/signoff-$(G148)-early

$(G148_DIR)/check/done: $(G148_DIR)/pdn/$(TOP).def $(G148_DIR)/scan/$(TOP).def $(G148_DIR)/scan/chains.txt FORCE
	rm -f $@
	mkdir -p $(@D)
	THREADS=$(THREADS) START_DEF=$(G148_DIR)/pdn/$(TOP).def PLACED_DEF=$(G148_DIR)/scan/$(TOP).def \
	  CHAINS=$(G148_DIR)/scan/chains.txt SDC_FILE=$(G148_FLOW_SDC) OUT_DIR=$(@D) $(PNR) scripts/check_floorplan.tcl
	touch $@

$(G148_DIR)/check/done: private PNR_LOG = $(G148_DIR)/check/check.log

g148-check: $(G148_DIR)/check/done

# -----------------------------------------------------------------------------
# Checks and hand-off set of the grade
# -----------------------------------------------------------------------------
# Release 1.1's checks on the grade's files, with release 1.2's RTL and
# bench and the grade's period where they simulate. Synthesis and the
# release stages keep their own inputs in the sub-make: only the files that
# the checks read are redirected.
G148_CHECKS = $(G148_DIR)/checks
G148_MAKE   = $(MAKE) --no-print-directory FINAL_DIR=$(G148_FINAL) HANDOFF=$(G148_DIR)/handoff \
  CHECKS_DIR=$(G148_CHECKS) FINAL_NETLIST=$(G148_FINAL)/$(TOP).v FINAL_DEF=$(G148_FINAL)/$(TOP).def \
  FINAL_GDS=$(G148_FINAL)/$(TOP).gds FINAL_SPEF=$(G148_FINAL)/$(TOP)_typ.spef \
  FINAL_SLOW_SPEF=$(G148_FINAL)/$(TOP)_slow.spef SCAN_CHAINS=$(G148_DIR)/scan/chains.txt \
  FUNC_SDC=$(G148_FUNC_SDC) SYNTH_SDC=$(SYNTH_SDC) SIM_PERIOD_NS=$(G148_PERIOD_NS) \
  BENCH_FILES="$(ECO_BENCH_FILES)" RAM_SCHEDULE_RTL="$(ECO_RTL_FILES)" \
  RAM_SCHEDULE_BENCH="$(addprefix $(ECO_SRC)/,tb/ossipee_model.sv tb/ossipee_ram_probe.sv tb/ossipee_tb.sv)" \
  RESET_REGISTERS=grade148 VIEWS_DIR=$(G148_FINAL) VIEWS_SIGNOFF=build/signoff-$(G148) \
  ABSTRACT_LEF=$(G148_FINAL)/$(TOP).lef ABSTRACT_DEF=$(G148_FINAL)/$(TOP).def \
  HANDOFF_EXTRA=--grade LAYOUT_STAGE='final stage of the 148.5 MHz grade (grade148/final.tcl)'

.PHONY: g148-handoff g148-checks g148-bench
views: g148-handoff

g148-handoff: $(G148_FINAL)/$(TOP).odb $(ECO_DESIGN)
	$(G148_MAKE) handoff

# Every check of release 1.1 on the grade's layout, then the grade's own two:
# the hand-off SDC's period, and the abstract against release 1.2's
g148-checks: $(G148_FINAL)/$(TOP).odb $(ECO_DESIGN)
	status=0; \
	$(G148_MAKE) own-checks scan-enable keepout-gds lef-antenna spare-list || status=1; \
	$(G148_MAKE) compare-views || status=1; \
	$(MAKE) --no-print-directory g148-check || status=1; \
	$(G148_MAKE) sdc-period SDC_PERIOD_FILE=$(G148_DIR)/handoff/$(TOP)_func.sdc \
	  SDC_PERIOD_NS=$(G148_PERIOD_NS) || status=1; \
	$(G148_MAKE) lef-compare LEF_REFERENCE=$(ECO_FINAL)/$(TOP).lef LEF_GRADE=$(G148_FINAL)/$(TOP).lef \
	  || status=1; \
	exit $$status

# The bench groups of sign-off at the grade's period, for CI
g148-bench: $(ECO_DESIGN)
	$(G148_SIGNOFF) --only $(BENCH_CHECKS) --out build/signoff-$(G148)-bench

# -----------------------------------------------------------------------------
# Path classes at each stage
# -----------------------------------------------------------------------------
# Worst setup and hold slack of each path class at the slow and fast corners under the
# grade's functional constraints, at each stage of the grade and on release
# 1.2's final layout timed at 6.73 ns
G148_CLASSES   = $(G148_DIR)/classes
G148_CLASS_RUN = place:0:placement cts:1:placement groute:1:global_routing droute:1:extracted final:1:extracted

# $(call path-classes,DATABASE,LABEL,TREE,WIRES)
define path-classes
THREADS=$(THREADS) IN_DB=$(1) OUT_DIR=$(G148_CLASSES)/$(2) SDC_FILE=$(G148_FUNC_SDC) STAGE_LABEL=$(2) \
  TREE=$(3) WIRES=$(4) REPORT=$(G148_CLASSES)/$(2).rpt \
  $(PNR) scripts/path_classes.tcl > $(G148_CLASSES)/$(2).log 2>&1 || { tail -n 20 $(G148_CLASSES)/$(2).log; exit 1; }
endef

.PHONY: g148-classes
g148-classes: private PNR_LOG = /dev/null
g148-classes: $(G148_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).odb
	rm -rf $(G148_CLASSES) && mkdir -p $(G148_CLASSES)
	$(call path-classes,$(ECO_FINAL)/$(TOP).odb,release-1.2,1,extracted)
	for run in $(G148_CLASS_RUN); do IFS=: read -r stage tree wires <<< "$$run"; \
	  $(call path-classes,$(G148_DIR)/$$stage/$(TOP).odb,$$stage,$$tree,$$wires); done
	{ head -n 1 $(G148_CLASSES)/release-1.2.rpt; for label in release-1.2 place cts groute droute final; do \
	  sed -n '2,/^$$/p' $(G148_CLASSES)/$$label.rpt | grep -v '^$$'; done; echo; \
	  sed -n '/^$$/,$$p' $(G148_CLASSES)/release-1.2.rpt | grep -v '^$$' | head -n 1; \
	  for label in release-1.2 cts groute droute final; do sed -n '/^$$/,$$p' $(G148_CLASSES)/$$label.rpt \
	    | grep -v '^$$' | tail -n +2; done; } > $(G148_CLASSES)/classes.rpt
	cat $(G148_CLASSES)/classes.rpt

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
# The grade's layout with the RAM clock trunk and the capture clock's delay
# buffers highlighted
G148_PICTURE ?= doc/ossipee_148_layout.png

.PHONY: g148-picture
g148-picture: $(G148_FINAL)/$(TOP).def
	LAYOUT_DEF=$< PICTURE=$(G148_PICTURE) HIGHLIGHT_NETS='ram_clock_trunk* capture_clock_delay*' \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash scripts/layout_picture.tcl \
	  > $(G148_FINAL)/picture.log 2>&1 || { tail -n 20 $(G148_FINAL)/picture.log; exit 1; }
	tail -n 2 $(G148_FINAL)/picture.log

# -----------------------------------------------------------------------------
# Release 1.2's power at the grade's period
# -----------------------------------------------------------------------------
# The power runs of the project's check on release 1.2's final layout, with
# the bench and the power analysis at 6.73 ns, for the before-and-after table
# of the grade's release record. The check holds the ratios to their limits
# as on every layout; the report goes to build/g148/before.
.PHONY: g148-before
g148-before: $(ECO_FINAL)/$(TOP).odb $(ECO_DESIGN)
	$(ECO_MAKE) CHECKS_DIR=$(G148_DIR)/before FUNC_SDC=$(G148_FUNC_SDC) \
	  SIM_PERIOD_NS=$(G148_PERIOD_NS) power-ratios

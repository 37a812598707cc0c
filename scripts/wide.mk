# =============================================================================
# wide.mk    The wide-line derivative: four 1024 x 64 RAMs, lines of 4,096
# =============================================================================
# The derivative patches release 1.2's sources (the frozen RTL with the
# chroma order patch) for lines of up to 4,096 pixels, synthesizes them at
# 8.70 ns with the 1024 x 64 RAM and runs every layout stage into build/wide
# on an outline of its own. Its settings, stage scripts and design
# description stand in wide/, outside every set of files that a stage of
# releases 1.1 to 1.3 hashes, so work on the derivative reruns none of them.

WIDE            := wide
WIDE_DIR        := build/$(WIDE)
WIDE_SRC        := $(WIDE_DIR)/src
WIDE_PATCHES    := wide/rtl.patch $(wildcard wide/bench.patch)
WIDE_DESIGN     := wide/design.json
WIDE_RAM_MASTER := RM_IHPSG13_1P_1024x64_c2_bm_bist
WIDE_RAM_LIB    := $(PLATFORM_DIR)/lib/$(WIDE_RAM_MASTER)_slow_1p08V_125C.lib
WIDE_RAM_LEF    := $(PLATFORM_DIR)/lef/$(WIDE_RAM_MASTER).lef
WIDE_PERIOD_NS  := $(shell python3 -c 'import json; print(json.load(open("$(WIDE_DESIGN)"))["clocks"][0]["period_ns"])')
WIDE_TAPS       := 13

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# Release 1.2's patched copy is copied again and the derivative's patches go
# on top. A hunk that needs an offset or fuzz counts as a patch that does
# not apply.
WIDE_RTL_FILES   = $(shell python3 -c 'import json; print(*json.load(open("$(WIDE_DESIGN)"))["files"])')
WIDE_BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(WIDE_DESIGN)"))["bench"]["files"])')

$(WIDE_DIR)/src.sha: $(ECO_DESIGN) FORCE
	$(call update-stamp,$(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_SRC)/tb/ossipee_ram_probe.sv $(WIDE_PATCHES),)

$(WIDE_SRC)/done: $(WIDE_DIR)/src.sha
	rm -rf $(WIDE_SRC) && mkdir -p $(WIDE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(WIDE_SRC)/
	for patch in $(WIDE_PATCHES); do \
	  patch -d $(WIDE_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(WIDE_DIR)/patch.log 2>&1 \
	    || { cat $(WIDE_DIR)/patch.log; echo "wide sources: $$patch does not apply" >&2; rm -rf $(WIDE_SRC); exit 1; }; \
	  ! grep -q -E 'offset|fuzz|FAILED' $(WIDE_DIR)/patch.log \
	    || { cat $(WIDE_DIR)/patch.log; echo "wide sources: $$patch applies only with offset or fuzz" >&2; rm -rf $(WIDE_SRC); exit 1; }; \
	done
	for file in $(WIDE_RTL_FILES) $(WIDE_BENCH_FILES); do test -s $$file; done
	touch $@

.PHONY: wide-sources
wide-sources: $(WIDE_SRC)/done

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# At 8.70 ns with the released functional constraints and TAPS 13
WIDE_FUNC_SDC   := constraints/$(TOP)_func.sdc
WIDE_FLOW_SDC   := constraints/$(TOP)_flow.sdc
WIDE_SHIFT_SDC  := constraints/$(TOP)_shift.sdc
WIDE_SDC_FILES  := $(RELEASE_SDC_FILES)
WIDE_SYNTH_DIR  := $(WIDE_DIR)/synth

$(WIDE_SYNTH_DIR)/inputs.sha: $(WIDE_SRC)/done FORCE
	$(call update-stamp,$(WIDE_DESIGN) $(WIDE_RTL_FILES) $(WIDE_SDC_FILES) $(SDC_HELPERS)/sdc.tcl \
	  $(SYNTH_INPUTS) $(CELL_LIB) $(WIDE_RAM_LIB) $(TECH_LEF) $(CELL_LEF),TAPS=$(WIDE_TAPS) $(SYNTH_VERSION))

$(WIDE_SYNTH_DIR)/$(TOP).v: RTL_FILES = $(WIDE_RTL_FILES)
$(WIDE_SYNTH_DIR)/$(TOP).v: TAPS = $(WIDE_TAPS)
$(WIDE_SYNTH_DIR)/$(TOP).v: RAM_LIB = $(WIDE_RAM_LIB)
$(WIDE_SYNTH_DIR)/$(TOP).v: $(WIDE_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(WIDE_SYNTH_DIR),$(WIDE_FUNC_SDC))

.PHONY: wide-synth
wide-synth: $(WIDE_SYNTH_DIR)/$(TOP).v

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# The released stage scripts take the derivative's RAM, outline and decap
# from the environment. The outline is fixed from the derivative's own
# synthesis by the rule of the specification's section 12.1 (section 20.4),
# and the decap total from its own power (section 20.6).
WIDE_CORE_SITES   ?= 4474
WIDE_CORE_ROWS    ?= 353
# Clock tree and registers draw 26.60 mW at full load (typical corner), so a
# cycle of 8.70 ns takes 192.8 pC at the edge, and 120 mV of droop needs
# 1.607 nF (section 20.6)
WIDE_DECAP_PF     ?= 1610.0
WIDE_RAM_LEAD     := $(RELEASE_RAM_LEAD)
WIDE_STAGE_ENV     = SDC_FILE=$(WIDE_FLOW_SDC) RAM_CLOCK_LEAD=$(WIDE_RAM_LEAD) RAM_MASTER=$(WIDE_RAM_MASTER) \
                     CORE_SITES=$(WIDE_CORE_SITES) CORE_ROWS=$(WIDE_CORE_ROWS) DECAP_TARGET_PF=$(WIDE_DECAP_PF)

# $(call wide-stage,NAME,SCRIPT,INPUT,VARIABLE)
define wide-stage
$(call layout-stage,$(WIDE_DIR)/$(1),$(2),$(3),$(4),$$(WIDE_SDC_FILES) $$(WIDE_DESIGN) $$(WIDE_RAM_LEF),$$(WIDE_STAGE_ENV),$$(WIDE_STAGE_ENV))

.PHONY: wide-$(1)
wide-$(1): $(WIDE_DIR)/$(1)/$(TOP).odb
endef

$(eval $(call wide-stage,floorplan,flow/floorplan.tcl,$(WIDE_SYNTH_DIR)/$(TOP).v,NETLIST))
$(eval $(call wide-stage,pdn,flow/pdn.tcl,$(WIDE_DIR)/floorplan/$(TOP).odb,IN_DB))
$(eval $(call wide-stage,place,flow/place.tcl,$(WIDE_DIR)/pdn/$(TOP).odb,IN_DB))
$(eval $(call wide-stage,scan,flow/scan.tcl,$(WIDE_DIR)/place/$(TOP).odb,IN_DB))
$(eval $(call wide-stage,detail,flow/detail.tcl,$(WIDE_DIR)/scan/$(TOP).odb,IN_DB))
$(eval $(call wide-stage,cts,wide/cts.tcl,$(WIDE_DIR)/detail/$(TOP).odb,IN_DB))
$(eval $(call wide-stage,groute,flow/groute.tcl,$(WIDE_DIR)/cts/$(TOP).odb,IN_DB))
$(eval $(call wide-stage,droute,flow/droute.tcl,$(WIDE_DIR)/groute/$(TOP).odb,IN_DB))
$(eval $(call wide-stage,eco,flow/eco.tcl,$(WIDE_DIR)/droute/$(TOP).odb,IN_DB))
$(eval $(call wide-stage,final,flow/final.tcl,$(WIDE_DIR)/eco/$(TOP).odb,IN_DB))

$(WIDE_DIR)/scan/$(TOP).v $(WIDE_DIR)/scan/chains.txt: $(WIDE_DIR)/scan/$(TOP).odb
	test -s $@

WIDE_FINAL := $(WIDE_DIR)/final
$(WIDE_FINAL)/$(TOP).gds $(WIDE_FINAL)/$(TOP).v $(WIDE_FINAL)/$(TOP).lef $(WIDE_FINAL)/$(TOP)_typ.spef \
$(WIDE_FINAL)/$(TOP)_slow.spef: $(WIDE_FINAL)/$(TOP).odb
	test -s $@

.PHONY: wide-layout
wide-layout: $(WIDE_FINAL)/$(TOP).odb

# -----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the derivative's RTL
# -----------------------------------------------------------------------------
WIDE_EQUIV := $(WIDE_DIR)/equiv

$(WIDE_EQUIV)/scan.sha: $(WIDE_DIR)/scan/$(TOP).v FORCE
	$(call update-stamp,$(WIDE_DESIGN) $(WIDE_RTL_FILES) $(WIDE_DIR)/scan/$(TOP).v $(EQUIV_INPUTS) $(WIDE_RAM_LIB),TAPS=$(WIDE_TAPS) $(EQUIV_VERSION))

$(WIDE_EQUIV)/scan.pass: RTL_FILES = $(WIDE_RTL_FILES)
$(WIDE_EQUIV)/scan.pass: TAPS = $(WIDE_TAPS)
$(WIDE_EQUIV)/scan.pass: SYNTH_DIR = $(WIDE_SYNTH_DIR)
$(WIDE_EQUIV)/scan.pass: RAM_LIB = $(WIDE_RAM_LIB)
$(WIDE_EQUIV)/scan.pass: $(WIDE_EQUIV)/scan.sha $(WIDE_SYNTH_DIR)/$(TOP).v
	rm -f $@
	$(call prove,$(WIDE_EQUIV)/scan,$(WIDE_DIR)/scan/$(TOP).v,held)
	touch $@

# -----------------------------------------------------------------------------
# Early sign-off, floorplan and scan rules
# -----------------------------------------------------------------------------
WIDE_SIGNOFF = signoff run signoff/$(TOP)_wide.toml -j $(SIGNOFF_JOBS)

.PHONY: wide-equiv wide-early wide-check wide-bench
wide-equiv: $(WIDE_EQUIV)/scan.pass

wide-early: $(WIDE_DIR)/scan/$(TOP).def
	$(WIDE_SIGNOFF) --early $< --out build/signoff-$(WIDE)-early

# The derivative's utilization is held to 54 +- 0.5 %
$(WIDE_DIR)/check/done: $(WIDE_DIR)/pdn/$(TOP).def $(WIDE_DIR)/scan/$(TOP).def $(WIDE_DIR)/scan/chains.txt FORCE
	rm -f $@
	mkdir -p $(@D)
	THREADS=$(THREADS) START_DEF=$(WIDE_DIR)/pdn/$(TOP).def PLACED_DEF=$(WIDE_DIR)/scan/$(TOP).def \
	  CHAINS=$(WIDE_DIR)/scan/chains.txt SDC_FILE=$(WIDE_FLOW_SDC) RAM_MASTER=$(WIDE_RAM_MASTER) \
	  UTILIZATION_TOLERANCE=0.5 LIMITS_FILE=signoff/$(TOP)_wide.limits.toml OUT_DIR=$(@D) \
	  $(PNR) scripts/check_floorplan.tcl
	touch $@

$(WIDE_DIR)/check/done: private PNR_LOG = $(WIDE_DIR)/check/check.log

wide-check: $(WIDE_DIR)/check/done

# The bench groups of sign-off on the derivative, for CI
wide-bench: $(WIDE_SRC)/done
	$(WIDE_SIGNOFF) --only $(BENCH_CHECKS) --out build/signoff-$(WIDE)-bench

# -----------------------------------------------------------------------------
# Checks and hand-off set of the derivative
# -----------------------------------------------------------------------------
# Release 1.1's checks on the derivative's files, with its own RTL, bench and
# RAM where they simulate. Synthesis and the release stages keep their own
# inputs in the sub-make, the released RAM views included: only the files
# that the checks read are redirected.
WIDE_CHECKS = $(WIDE_DIR)/checks
# The RAM schedule check adds sizes to the released runs, for its lines of
# 2,050 to 4,096 pixels, which reach RAM word 1,023
WIDE_RAM_SCHEDULE_RUNS = $(RAM_SCHEDULE_RUNS)|+test=sizes
WIDE_MAKE   = $(MAKE) --no-print-directory FINAL_DIR=$(WIDE_FINAL) HANDOFF=$(WIDE_DIR)/handoff \
  CHECKS_DIR=$(WIDE_CHECKS) FINAL_NETLIST=$(WIDE_FINAL)/$(TOP).v FINAL_DEF=$(WIDE_FINAL)/$(TOP).def \
  FINAL_GDS=$(WIDE_FINAL)/$(TOP).gds FINAL_SPEF=$(WIDE_FINAL)/$(TOP)_typ.spef \
  FINAL_SLOW_SPEF=$(WIDE_FINAL)/$(TOP)_slow.spef SCAN_CHAINS=$(WIDE_DIR)/scan/chains.txt \
  SCAN_NETLIST=$(WIDE_DIR)/scan/$(TOP).v RAM_MASTER=$(WIDE_RAM_MASTER) RAM_LIB=$(RAM_LIB) RAM_LEF=$(RAM_LEF) \
  SIM_PERIOD_NS=$(WIDE_PERIOD_NS) \
  BENCH_FILES="$(WIDE_BENCH_FILES)" RAM_SCHEDULE_RTL="$(WIDE_RTL_FILES)" \
  RAM_SCHEDULE_BENCH="$(addprefix $(WIDE_SRC)/,tb/ossipee_model.sv tb/ossipee_ram_probe.sv tb/ossipee_tb.sv)" \
  RAM_SCHEDULE_RUNS='$(WIDE_RAM_SCHEDULE_RUNS)' \
  RESET_REGISTERS=wide VIEWS_DIR=$(WIDE_FINAL) VIEWS_SIGNOFF=build/signoff-$(WIDE) \
  ABSTRACT_LEF=$(WIDE_FINAL)/$(TOP).lef ABSTRACT_DEF=$(WIDE_FINAL)/$(TOP).def \
  HANDOFF_EXTRA=--wide LAYOUT_STAGE='final layout stage (flow/final.tcl) of the wide-line derivative'

.PHONY: wide-handoff wide-checks wide-ram-schedule
views: wide-handoff

wide-handoff: $(WIDE_FINAL)/$(TOP).odb $(WIDE_SRC)/done
	$(WIDE_MAKE) handoff

wide-ram-schedule: $(WIDE_SRC)/done
	$(WIDE_MAKE) ram-schedule

# Every check of release 1.1 on the derivative's layout, the failing cases of
# the tree stage's lead floor and of the RAM schedule on sizes, and the
# hand-off SDC's period
wide-checks: $(WIDE_FINAL)/$(TOP).odb $(WIDE_SRC)/done
	status=0; \
	$(WIDE_MAKE) own-checks scan-enable keepout-gds lef-antenna spare-list || status=1; \
	$(WIDE_MAKE) compare-views || status=1; \
	$(MAKE) --no-print-directory wide-check test-wide-lead-floor test-wide-ram-schedule-sizes || status=1; \
	$(WIDE_MAKE) sdc-period SDC_PERIOD_FILE=$(WIDE_DIR)/handoff/$(TOP)_func.sdc \
	  SDC_PERIOD_NS=$(WIDE_PERIOD_NS) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Failing case of the RAM schedule on sizes
# -----------------------------------------------------------------------------
# The 9-bit RAM address, planted in a copy of the derivative's RTL patch, must
# fail the RAM schedule check through sizes alone. The copy's sources are
# built as the derivative's are, from release 1.2's.
WIDE_SCHEDULE_CASE = $(WIDE_DIR)/tests/ram-schedule-sizes
WIDE_SCHEDULE_SRC  = $(WIDE_SCHEDULE_CASE)/src

.PHONY: test-wide-ram-schedule-sizes
test-wide-ram-schedule-sizes: $(WIDE_SRC)/done
	rm -rf $(WIDE_SCHEDULE_CASE) && mkdir -p $(WIDE_SCHEDULE_CASE)/wide $(WIDE_SCHEDULE_SRC)
	cp wide/rtl.patch $(WIDE_SCHEDULE_CASE)/wide/
	patch -d $(WIDE_SCHEDULE_CASE) -p1 --batch --fuzz=0 < tests/faults/wide_ram_address_9bit.patch > /dev/null
	! cmp -s wide/rtl.patch $(WIDE_SCHEDULE_CASE)/wide/rtl.patch
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(WIDE_SCHEDULE_SRC)/
	for patch in $(WIDE_SCHEDULE_CASE)/wide/rtl.patch $(wildcard wide/bench.patch); do \
	  patch -d $(WIDE_SCHEDULE_SRC) -p1 --batch --fuzz=0 < $$patch > /dev/null || exit 1; \
	done
	! $(WIDE_MAKE) ram-schedule CHECKS_DIR=$(WIDE_SCHEDULE_CASE) RAM_SCHEDULE_RUNS='+test=sizes' \
	  RAM_SCHEDULE_RTL="$(patsubst $(WIDE_SRC)/%,$(WIDE_SCHEDULE_SRC)/%,$(WIDE_RTL_FILES))" \
	  RAM_SCHEDULE_BENCH="$(addprefix $(WIDE_SCHEDULE_SRC)/,tb/ossipee_model.sv tb/ossipee_ram_probe.sv tb/ossipee_tb.sv)" \
	  > $(WIDE_SCHEDULE_CASE)/check.log 2>&1
	grep -m 1 -E 'ERROR .*line RAMs: RAM [0-3] (read|write) word [0-9]+' $(WIDE_SCHEDULE_CASE)/ram-schedule/test=sizes.log
	@echo "test-wide-ram-schedule-sizes: the 9-bit RAM address fails the RAM schedule check on sizes"

# -----------------------------------------------------------------------------
# Failing case of the tree stage's lead floor
# -----------------------------------------------------------------------------
# The derivative's tree stage with a target lead of 0.05 ns on the placed
# database must stop on the floor of 0.30 ns and write no database
WIDE_LEAD_CASE = $(WIDE_DIR)/tests/lead-floor

.PHONY: test-wide-lead-floor
test-wide-lead-floor: private PNR_LOG = $(WIDE_LEAD_CASE)/cts.log
test-wide-lead-floor: $(WIDE_DIR)/detail/$(TOP).odb
	rm -rf $(WIDE_LEAD_CASE) && mkdir -p $(WIDE_LEAD_CASE)
	sed 's/^set ram_clock_lead      0.50$$/set ram_clock_lead      0.05/' wide/cts.tcl > $(WIDE_LEAD_CASE)/cts.tcl
	! cmp -s wide/cts.tcl $(WIDE_LEAD_CASE)/cts.tcl
	! THREADS=$(THREADS) IN_DB=$< OUT_DIR=$(WIDE_LEAD_CASE) $(WIDE_STAGE_ENV) \
	  $(PNR) $(WIDE_LEAD_CASE)/cts.tcl > /dev/null 2>&1
	grep -E 'RAM clock .* leads its capture flops by 0\.[0-2][0-9]{2} ns after the taps, below 0\.30 ns' $(PNR_LOG)
	test ! -e $(WIDE_LEAD_CASE)/$(TOP).odb
	@echo "test-wide-lead-floor: a lead target of 0.05 ns stops the tree stage"

# -----------------------------------------------------------------------------
# Path classes at each stage
# -----------------------------------------------------------------------------
# Worst setup and hold slack of each path class at the slow and fast corners
# under the released functional constraints, at each stage of the derivative
# and on release 1.2's final layout
WIDE_CLASSES   = $(WIDE_DIR)/classes
WIDE_CLASS_RUN = place:0:placement cts:1:placement groute:1:global_routing droute:1:extracted final:1:extracted

# $(call wide-path-classes,DATABASE,LABEL,TREE,WIRES,RAM)
define wide-path-classes
THREADS=$(THREADS) IN_DB=$(1) OUT_DIR=$(WIDE_CLASSES)/$(2) SDC_FILE=$(WIDE_FUNC_SDC) STAGE_LABEL=$(2) \
  TREE=$(3) WIRES=$(4) REPORT=$(WIDE_CLASSES)/$(2).rpt RAM_MASTER=$(5) \
  $(PNR) scripts/path_classes.tcl > $(WIDE_CLASSES)/$(2).log 2>&1 || { tail -n 20 $(WIDE_CLASSES)/$(2).log; exit 1; }
endef

.PHONY: wide-classes
wide-classes: private PNR_LOG = /dev/null
wide-classes: $(WIDE_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).odb
	rm -rf $(WIDE_CLASSES) && mkdir -p $(WIDE_CLASSES)
	$(call wide-path-classes,$(ECO_FINAL)/$(TOP).odb,release-1.2,1,extracted,$(RAM_MASTER))
	for run in $(WIDE_CLASS_RUN); do IFS=: read -r stage tree wires <<< "$$run"; \
	  $(call wide-path-classes,$(WIDE_DIR)/$$stage/$(TOP).odb,$$stage,$$tree,$$wires,$(WIDE_RAM_MASTER)); done
	{ head -n 1 $(WIDE_CLASSES)/release-1.2.rpt; for label in release-1.2 place cts groute droute final; do \
	  sed -n '2,/^$$/p' $(WIDE_CLASSES)/$$label.rpt | grep -v '^$$'; done; echo; \
	  sed -n '/^$$/,$$p' $(WIDE_CLASSES)/release-1.2.rpt | grep -v '^$$' | head -n 1; \
	  for label in release-1.2 cts groute droute final; do sed -n '/^$$/,$$p' $(WIDE_CLASSES)/$$label.rpt \
	    | grep -v '^$$' | tail -n +2; done; } > $(WIDE_CLASSES)/classes.rpt
	cat $(WIDE_CLASSES)/classes.rpt

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
# The derivative's layout with the RAM clock taps highlighted
WIDE_PICTURE ?= doc/ossipee_wide_layout.png

.PHONY: wide-picture
wide-picture: $(WIDE_FINAL)/$(TOP).def
	LAYOUT_DEF=$< PICTURE=$(WIDE_PICTURE) HIGHLIGHT_NETS='ram_clock_delay*' RAM_MASTER=$(WIDE_RAM_MASTER) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash scripts/layout_picture.tcl \
	  > $(WIDE_FINAL)/picture.log 2>&1 || { tail -n 20 $(WIDE_FINAL)/picture.log; exit 1; }
	tail -n 2 $(WIDE_FINAL)/picture.log

# =============================================================================
# compact.mk    Release 1.6, area recovery on release 1.5
# =============================================================================
# Release 1.5's patched sources with one more RTL patch, synthesized at
# 8.70 ns and laid out into build/compact on an outline of its own. Its files
# stand outside every set of files that a stage of releases 1.1 to 1.5
# hashes, so work on it reruns none of them. CP_DIR and CP_PATCH may be given
# on the command line, so that a trial builds in a folder of its own.

CP           := compact
CP_DIR       ?= build/$(CP)
CP_SRC       := $(CP_DIR)/src
CP_PATCH     ?= $(wildcard compact/rtl.patch)
CP_DESIGN    := compact/design.json
CP_TAPS      := 13
CP_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(CP_DESIGN)"))["clocks"][0]["period_ns"])')

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# Release 1.5's patched RTL is copied and the patch goes on top. The bench is
# release 1.2's, read where release 1.2 keeps it. A hunk that needs an offset
# or fuzz counts as a patch that does not apply.
CP_DESIGN_RTL  = $(shell python3 -c 'import json; print(*json.load(open("$(CP_DESIGN)"))["files"])')
CP_RTL_FILES   = $(patsubst build/$(CP)/%,$(CP_DIR)/%,$(CP_DESIGN_RTL))
CP_BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(CP_DESIGN)"))["bench"]["files"])')
CP_BASE_SRC    = build/$(LP)/src
CP_BASE_RTL    = $(patsubst build/$(CP)/src/%,$(CP_BASE_SRC)/%,$(CP_DESIGN_RTL))

$(CP_DIR)/src.sha: $(CP_BASE_SRC)/done FORCE
	$(call update-stamp,$(CP_BASE_RTL) $(CP_PATCH),patch=$(CP_PATCH))

$(CP_SRC)/done: $(CP_DIR)/src.sha
	rm -rf $(CP_SRC) && mkdir -p $(CP_SRC)
	cp -r $(CP_BASE_SRC)/rtl $(CP_SRC)/
	for patch in $(CP_PATCH); do \
	  patch -d $(CP_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(CP_DIR)/patch.log 2>&1 \
	    || { cat $(CP_DIR)/patch.log; echo "compact sources: $$patch does not apply" >&2; rm -rf $(CP_SRC); exit 1; }; \
	  ! grep -q -E 'offset|fuzz|FAILED' $(CP_DIR)/patch.log \
	    || { cat $(CP_DIR)/patch.log; echo "compact sources: $$patch applies only with offset or fuzz" >&2; rm -rf $(CP_SRC); exit 1; }; \
	done
	for file in $(CP_RTL_FILES) $(CP_BENCH_FILES); do test -s $$file; done
	touch $@

.PHONY: compact-sources
compact-sources: $(CP_SRC)/done

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Release 1.5's synthesis, priced by the ports' activity in the workload run of
# the release's own RTL, at 8.70 ns with the released functional constraints
CP_FUNC_SDC  := constraints/$(TOP)_func.sdc
CP_FLOW_SDC  := constraints/$(TOP)_flow.sdc
CP_SDC_FILES := $(RELEASE_SDC_FILES)
CP_SYNTH_DIR  = $(CP_DIR)/synth
CP_ACTIVITY   = $(CP_DIR)/activity/workload.vcd

$(CP_ACTIVITY): $(CP_SRC)/done $(CP_BENCH_FILES)
	@mkdir -p $(@D)
	$(call port-activity,$(SIM_MODELS) $(CP_RTL_FILES) $(CP_BENCH_FILES),+test=workload,$@)

$(CP_SYNTH_DIR)/inputs.sha: $(CP_SRC)/done $(CP_ACTIVITY) FORCE
	$(call update-stamp,$(CP_DESIGN) $(CP_RTL_FILES) $(CP_SDC_FILES) $(SDC_HELPERS)/sdc.tcl \
	  $(CP_SYNTH_INPUTS) $(CP_ACTIVITY) $(CELL_LIB) $(RAM_LIB) $(TECH_LEF) $(CELL_LEF),TAPS=$(CP_TAPS) $(CP_SYNTH_SETTINGS) $(SYNTH_VERSION))

$(CP_SYNTH_DIR)/$(TOP).v: RTL_FILES = $(CP_RTL_FILES)
$(CP_SYNTH_DIR)/$(TOP).v: TAPS = $(CP_TAPS)
$(CP_SYNTH_DIR)/$(TOP).v: SYNTH = $(CP_SYNTH)
$(CP_SYNTH_DIR)/$(TOP).v: export ACTIVITY_VCD = $(CP_ACTIVITY)
$(CP_SYNTH_DIR)/$(TOP).v: $(CP_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(CP_SYNTH_DIR),$(CP_FUNC_SDC))

.PHONY: compact-synth
compact-synth: $(CP_SYNTH_DIR)/$(TOP).v

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# The floorplan is the release's own (compact/floorplan.tcl), the tree stage
# release 1.5's, and the other stages the released ones. The outline is
# derived from the release's own synthesis by the rule of the specification's
# section 12.1 and frozen here in sites and rows once the netlist is final.
CP_CORE_SITES      ?= 3595
CP_CORE_ROWS       ?= 283
CP_RAM_ARRANGEMENT ?= north_east_lowered_at_east_edge
# Clock tree and registers draw 14.39 mW at full load (typical corner) at the
# release's tree stage, so a cycle of 8.70 ns takes 104.3 pC at the edge, and
# 120 mV of droop needs 0.869 nF (Ossipee-DMS Specification, section 22.6)
CP_DECAP_PF        ?= 870.0
CP_STAGE_ENV        = SDC_FILE=$(CP_FLOW_SDC) RAM_CLOCK_LEAD=$(RELEASE_RAM_LEAD) DECAP_TARGET_PF=$(CP_DECAP_PF) \
                      TREE_CELLS=power RAM_ARRANGEMENT=$(CP_RAM_ARRANGEMENT) \
                      $(if $(CP_CORE_SITES),CORE_SITES=$(CP_CORE_SITES) CORE_ROWS=$(CP_CORE_ROWS))

# The placement stage is the released one with its routability aim of its
# own, written into the build folder, whose stamp hashes its content. In the
# denser channel of the smaller outline, routes aimed at the full capacity left
# single tracks of overflow at scattered edges, so the cells swell until the
# routes take CP_ROUTE_AIM of it.
CP_ROUTE_AIM ?= 0.90

$(CP_DIR)/place.tcl: flow/place.tcl FORCE
	@mkdir -p $(@D)
	grep -q -x 'global_placement -timing_driven -routability_driven -density 0.60' $<
	sed 's|^global_placement -timing_driven -routability_driven -density 0.60$$|& -routability_target_rc_metric $(CP_ROUTE_AIM)|' \
	  $< > $@.next
	cmp -s $@.next $@ && rm $@.next || mv $@.next $@

# $(call cp-stage,NAME,SCRIPT,INPUT,VARIABLE)
define cp-stage
$(call layout-stage,$(CP_DIR)/$(1),$(2),$(3),$(4),$$(CP_SDC_FILES) $$(CP_DESIGN),$$(CP_STAGE_ENV),$$(CP_STAGE_ENV))

.PHONY: compact-$(1)
compact-$(1): $(CP_DIR)/$(1)/$(TOP).odb
endef

$(eval $(call cp-stage,floorplan,compact/floorplan.tcl,$(CP_SYNTH_DIR)/$(TOP).v,NETLIST))
$(eval $(call cp-stage,pdn,flow/pdn.tcl,$(CP_DIR)/floorplan/$(TOP).odb,IN_DB))
$(eval $(call cp-stage,place,$(CP_DIR)/place.tcl,$(CP_DIR)/pdn/$(TOP).odb,IN_DB))
$(CP_DIR)/place/inputs.sha: $(CP_DIR)/place.tcl
$(eval $(call cp-stage,scan,flow/scan.tcl,$(CP_DIR)/place/$(TOP).odb,IN_DB))
$(eval $(call cp-stage,detail,flow/detail.tcl,$(CP_DIR)/scan/$(TOP).odb,IN_DB))
$(eval $(call cp-stage,cts,low_power/cts.tcl,$(CP_DIR)/detail/$(TOP).odb,IN_DB))
$(eval $(call cp-stage,groute,flow/groute.tcl,$(CP_DIR)/cts/$(TOP).odb,IN_DB))
$(eval $(call cp-stage,droute,flow/droute.tcl,$(CP_DIR)/groute/$(TOP).odb,IN_DB))
$(eval $(call cp-stage,eco,flow/eco.tcl,$(CP_DIR)/droute/$(TOP).odb,IN_DB))
$(eval $(call cp-stage,final,flow/final.tcl,$(CP_DIR)/eco/$(TOP).odb,IN_DB))

$(CP_DIR)/scan/$(TOP).v $(CP_DIR)/scan/chains.txt: $(CP_DIR)/scan/$(TOP).odb
	test -s $@

CP_FINAL = $(CP_DIR)/final
$(CP_FINAL)/$(TOP).gds $(CP_FINAL)/$(TOP).v $(CP_FINAL)/$(TOP).lef $(CP_FINAL)/$(TOP)_typ.spef \
$(CP_FINAL)/$(TOP)_slow.spef: $(CP_FINAL)/$(TOP).odb
	test -s $@

.PHONY: compact-layout
compact-layout: $(CP_FINAL)/$(TOP).odb

# -----------------------------------------------------------------------------
# Power and area at a stage
# -----------------------------------------------------------------------------
# As release 1.5's: the bench's power runs on a stage's netlist with its
# placement parasitics, and the power ratio report
CP_POWER_STAGE ?= cts
CP_POWER_DB    ?= $(CP_DIR)/$(CP_POWER_STAGE)/$(TOP).odb
CP_POWER_DIR   ?= $(CP_DIR)/power-$(CP_POWER_STAGE)

$(CP_POWER_DIR)/$(TOP).v: private PNR_LOG = $(CP_POWER_DIR)/netlist.log
$(CP_POWER_DIR)/$(TOP).v: $(CP_POWER_DB)
	rm -rf $(CP_POWER_DIR) && mkdir -p $(CP_POWER_DIR)
	THREADS=$(THREADS) IN_DB=$(CP_POWER_DB) OUT_DIR=$(CP_POWER_DIR) $(call pnr,scripts/stage_netlist.tcl)
	test -s $(CP_POWER_DIR)/$(TOP)_estimate.spef

$(CP_POWER_DIR)/%.saif: $(CP_POWER_DIR)/$(TOP).v $(LIBERTY_CELL_MODELS)
	$(call bench-activity,$(LIBERTY_MODELS) $< $(CP_BENCH_FILES),+test=$*,$(@D)/$*)

# Three simulations side by side (make -j 3). The placement estimate leaves
# out about 5% of the driven nets, as release 1.5's stage estimate does.
.PHONY: compact-stage-power
compact-stage-power: export PARASITICS_MIN_PCT = 94
compact-stage-power: $(POWER_RUNS:%=$(CP_POWER_DIR)/%.saif)
	$(call power-ratios,$(CP_POWER_DIR)/$(TOP).v,$(CP_POWER_DIR)/$(TOP)_estimate.spef,$(CP_POWER_DIR)/$(TOP)_estimate.spef,$(CP_POWER_DIR))

# -----------------------------------------------------------------------------
# Levers, one at a time
# -----------------------------------------------------------------------------
# Each lever of the plan is added in its order and judged at the tree stage:
# release 1.5's netlist on the outline of the rule, synthesis without its own
# buffer trees, the RTL patch, and the price of power cut from 1 to 0.3. Each
# step builds in its own folder, as NAME:AREA:WEIGHT:PATCH, with AREA choosing
# the synthesis for area and WEIGHT its price of power. Each outline is
# derived from the step's own netlist.
CP_LEVERS      = $(CP_DIR)/levers
CP_LEVER_STEPS = outline:0:1: synthesis:1:1: rtl:1:1:compact/rtl.patch weight:1:0.3:compact/rtl.patch

.PHONY: compact-levers
compact-levers: private PNR_LOG = /dev/null
compact-levers:
	mkdir -p $(CP_LEVERS)
	for step in $(CP_LEVER_STEPS); do IFS=: read -r name area weight patch <<< "$$step"; \
	  $(MAKE) --no-print-directory CP_DIR=$(CP_LEVERS)/$$name CP_SYNTH_AREA=$$area CP_POWER_WEIGHT=$$weight \
	    CP_PATCH=$$patch CP_CORE_SITES= CP_CORE_ROWS= compact-cts \
	    > $(CP_LEVERS)/$$name.log 2>&1 || { tail -n 20 $(CP_LEVERS)/$$name.log; exit 1; }; \
	  $(MAKE) --no-print-directory -j 3 CP_DIR=$(CP_LEVERS)/$$name CP_SYNTH_AREA=$$area CP_POWER_WEIGHT=$$weight \
	    CP_PATCH=$$patch CP_CORE_SITES= CP_CORE_ROWS= compact-stage-power \
	    >> $(CP_LEVERS)/$$name.log 2>&1 || { tail -n 20 $(CP_LEVERS)/$$name.log; exit 1; }; \
	done
	{ printf '%-8s %7s %7s %10s %9s %7s %8s %8s %8s %8s %7s %7s\n' step cells flops start_um2 die_um2 die_pct \
	    tree_mW regs_mW logic_mW cells_mW setup hold; \
	  for step in $(CP_LEVER_STEPS); do name=$${step%%:*}; folder=$(CP_LEVERS)/$$name; \
	    report=$$folder/power-cts/workload_typ.rpt; \
	    cells=$$(awk '$$1 == "cells" {print $$2}' $$folder/synth/counts.rpt); \
	    flops=$$(awk '$$1 == "registers" {print $$2}' $$folder/synth/counts.rpt); \
	    start=$$(sed -n -E 's/^utilization at the start of placement: .*cells ([0-9]+) um2.*/\1/p' $$folder/place/place.log); \
	    die=$$(sed -n -E 's/^die +[0-9.]+ x [0-9.]+ um +\([0-9.]+:1, ([0-9]+) um2\)/\1/p' $$folder/floorplan/outline.rpt); \
	    tree=$$(awk '/^Clock tree +[0-9]/ {print $$6}' $$report); regs=$$(awk '/^Registers +[0-9]/ {print $$5}' $$report); \
	    logic=$$(awk '/^Combinational logic +[0-9]/ {print $$6}' $$report); \
	    total=$$(awk '/^Standard cells +[0-9]/ {print $$6}' $$report); \
	    setup=$$(sed -n 's/^worst slack max //p' $$folder/cts/cts.log | tail -n 1); \
	    hold=$$(sed -n 's/^worst slack min //p' $$folder/cts/cts.log | tail -n 1); \
	    printf '%-8s %7s %7s %10s %9s %7.2f %8s %8s %8s %8s %7s %7s\n' $$name $$cells $$flops $$start $$die \
	      $$(awk -v d=$$die 'BEGIN { print 100 * d / 2081657 }') $$tree $$regs $$logic $$total $$setup $$hold; \
	  done; } > $(CP_LEVERS)/levers.rpt
	cat $(CP_LEVERS)/levers.rpt

# -----------------------------------------------------------------------------
# Floorplan and scan rules
# -----------------------------------------------------------------------------
# The release's outline is frozen in sites and rows, with the block's 1.6:1,
# 54 +- 0.5% at the start of placement, the keep-out, the pin edges and the
# RAMs of its arrangement
CP_DIE_SIZE  = $(shell awk 'BEGIN { printf "%.2f %.2f", $(CP_CORE_SITES) * 0.48 + 2 * 10.08, $(CP_CORE_ROWS) * 3.78 + 2 * 11.34 }')
CP_CHECK_ENV = THREADS=$(THREADS) SDC_FILE=$(CP_FLOW_SDC) UTILIZATION_TOLERANCE=0.5 DIE_SIZE='$(CP_DIE_SIZE)' \
               RAM_ARRANGEMENT=$(CP_RAM_ARRANGEMENT) LIMITS_FILE=signoff/$(TOP)_$(CP).limits.toml

$(CP_DIR)/check/done: $(CP_DIR)/pdn/$(TOP).def $(CP_DIR)/scan/$(TOP).def $(CP_DIR)/scan/chains.txt FORCE
	$(MAKE) --no-print-directory compact-check-placed

# The check on the placed files where they stand, which never rebuilds them,
# so that a fault planted in them is what it judges
.PHONY: compact-check compact-check-placed test-compact-check
compact-check-placed: private PNR_LOG = $(CP_DIR)/check/check.log
compact-check-placed:
	rm -f $(CP_DIR)/check/done
	mkdir -p $(CP_DIR)/check
	for file in $(CP_DIR)/pdn/$(TOP).def $(CP_DIR)/scan/$(TOP).def $(CP_DIR)/scan/chains.txt; do test -s $$file; done
	$(CP_CHECK_ENV) START_DEF=$(CP_DIR)/pdn/$(TOP).def PLACED_DEF=$(CP_DIR)/scan/$(TOP).def \
	  CHAINS=$(CP_DIR)/scan/chains.txt OUT_DIR=$(CP_DIR)/check $(PNR) scripts/check_floorplan.tcl
	touch $(CP_DIR)/check/done

compact-check: $(CP_DIR)/check/done

# Each setting of the release's check fails once: a layout with one fault per
# rule (tests/cases/floorplan_faults.tcl), release 1.5's placement for the
# frozen outline, the release's placement stretched 40 um east for the aspect
# ratio, and the release's placement judged by the released RAM rows
CP_CHECK_CASE = $(CP_DIR)/tests/floorplan

# $(call cp-check-case,NAME,START,PLACED,CHAINS[,SETTINGS])
define cp-check-case
! $(CP_CHECK_ENV) START_DEF=$(2) PLACED_DEF=$(3) CHAINS=$(4) OUT_DIR=$(CP_CHECK_CASE)/$(1) $(5) \
  $(PNR) scripts/check_floorplan.tcl > $(CP_CHECK_CASE)/$(1).log 2>&1
endef

test-compact-check: private PNR_LOG = /dev/null
test-compact-check: $(CP_DIR)/check/done $(LP_DIR)/pdn/$(TOP).def $(LP_DIR)/scan/$(TOP).def
	rm -rf $(CP_CHECK_CASE) && mkdir -p $(CP_CHECK_CASE)/faults
	OUT_DIR=$(CP_CHECK_CASE)/faults PLACED_DEF=$(CP_DIR)/scan/$(TOP).def START_DEF=$(CP_DIR)/pdn/$(TOP).def \
	  $(PNR) tests/cases/floorplan_faults.tcl > $(CP_CHECK_CASE)/faults.log 2>&1
	$(call cp-check-case,rules,$(CP_CHECK_CASE)/faults/start.def,$(CP_CHECK_CASE)/faults/$(TOP).def,$(CP_DIR)/scan/chains.txt,SETTINGS=$(CP_CHECK_CASE)/faults/settings.tcl)
	while read -r item; do grep -q "^FAIL  $$item" $(CP_CHECK_CASE)/rules.log \
	  || { echo "compact floorplan check missed: $$item" >&2; exit 1; }; done < $(CP_CHECK_CASE)/faults/expected.txt
	$(call cp-check-case,outline,$(LP_DIR)/pdn/$(TOP).def,$(LP_DIR)/scan/$(TOP).def,$(LP_DIR)/scan/chains.txt)
	size='$(CP_DIE_SIZE)'; grep -E '^FAIL  frozen outline ' $(CP_CHECK_CASE)/outline.log \
	  | grep -F "die 1823.52 x 1141.56 um, frozen at $${size% *} x $${size#* } um"
	IN_DEF=$(CP_DIR)/scan/$(TOP).def OUT_DEF=$(CP_CHECK_CASE)/stretched.def WIDEN_UM=40 \
	  $(PNR) tests/cases/die_stretched.tcl > $(CP_CHECK_CASE)/stretch.log 2>&1
	$(call cp-check-case,aspect,$(CP_DIR)/pdn/$(TOP).def,$(CP_CHECK_CASE)/stretched.def,$(CP_DIR)/scan/chains.txt)
	grep -E '^FAIL  aspect ratio +die 1785\.76 x 1092\.42 um, 1\.635:1' $(CP_CHECK_CASE)/aspect.log
	$(call cp-check-case,arrangement,$(CP_DIR)/pdn/$(TOP).def,$(CP_DIR)/scan/$(TOP).def,$(CP_DIR)/scan/chains.txt,RAM_ARRANGEMENT=rows)
	grep -E '^FAIL  RAM position ' $(CP_CHECK_CASE)/arrangement.log | grep -F 'g_ram\[1\]'
	@echo "test-compact-check: each rule, another outline, another aspect ratio and the released RAM rows fail"

# A fault planted in the placed layout that the floorplan check reads, for
# sign-off's faults: pin_north or cell_in_keepout
CP_PLACEMENT_FAULT ?=

.PHONY: compact-fault-placement
compact-fault-placement: private PNR_LOG = $(CP_DIR)/scan/fault.log
compact-fault-placement:
	test -n "$(CP_PLACEMENT_FAULT)"
	PLACED_DEF=$(CP_DIR)/scan/$(TOP).def OUT_DEF=$(CP_DIR)/scan/$(TOP).def.fault FAULT=$(CP_PLACEMENT_FAULT) \
	  $(call pnr,tests/cases/placement_fault.tcl)
	mv $(CP_DIR)/scan/$(TOP).def.fault $(CP_DIR)/scan/$(TOP).def

# -----------------------------------------------------------------------------
# Outline goals
# -----------------------------------------------------------------------------
# The final die against the area and aspect goals of the release's limits.
# Sign-off holds the same goals, but its faults group cannot take a goal as
# the check that catches a fault, so this check catches the planted outlines.
# The DEF is read where it stands and never rebuilt, so that a planted
# outline is what the check judges.
.PHONY: compact-outline test-compact-outline
compact-outline:
	test -s $(CP_FINAL)/$(TOP).def
	$(PYTHON_EXE) scripts/check_outline_goals.py $(CP_FINAL)/$(TOP).def signoff/$(TOP)_$(CP).limits.toml

# Release 1.5's die misses the area goal, and the release's die stretched 2%
# east misses the aspect ratio
CP_OUTLINE_CASE = $(CP_DIR)/tests/outline

test-compact-outline:
	test -s $(CP_FINAL)/$(TOP).def && test -s $(LP_FINAL)/$(TOP).def
	rm -rf $(CP_OUTLINE_CASE) && mkdir -p $(CP_OUTLINE_CASE)
	! $(PYTHON_EXE) scripts/check_outline_goals.py $(LP_FINAL)/$(TOP).def signoff/$(TOP)_$(CP).limits.toml \
	  > $(CP_OUTLINE_CASE)/area.log
	grep -F 'FAIL  die_area_um2 is 2081657.4912 for a die of 1823.52 x 1141.56 um' $(CP_OUTLINE_CASE)/area.log
	cp $(CP_FINAL)/$(TOP).def $(CP_OUTLINE_CASE)/wide.def
	$(PYTHON_EXE) tests/faults/cp_die_scaled.py $(CP_OUTLINE_CASE)/wide.def 1.02 1.0
	! $(PYTHON_EXE) scripts/check_outline_goals.py $(CP_OUTLINE_CASE)/wide.def signoff/$(TOP)_$(CP).limits.toml \
	  > $(CP_OUTLINE_CASE)/aspect.log
	grep -E '^FAIL  die_aspect is 1\.63[0-9]+ ' $(CP_OUTLINE_CASE)/aspect.log
	@echo "test-compact-outline: a die over the area goal and one off the aspect ratio fail"

# -----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the release's RTL
# -----------------------------------------------------------------------------
CP_EQUIV = $(CP_DIR)/equiv

$(CP_EQUIV)/scan.sha: $(CP_DIR)/scan/$(TOP).v FORCE
	$(call update-stamp,$(CP_DESIGN) $(CP_RTL_FILES) $(CP_DIR)/scan/$(TOP).v $(EQUIV_INPUTS) $(RAM_LIB),TAPS=$(CP_TAPS) $(EQUIV_VERSION))

$(CP_EQUIV)/scan.pass: RTL_FILES = $(CP_RTL_FILES)
$(CP_EQUIV)/scan.pass: TAPS = $(CP_TAPS)
$(CP_EQUIV)/scan.pass: SYNTH_DIR = $(CP_SYNTH_DIR)
$(CP_EQUIV)/scan.pass: $(CP_EQUIV)/scan.sha $(CP_SYNTH_DIR)/$(TOP).v
	rm -f $@
	$(call prove,$(CP_EQUIV)/scan,$(CP_DIR)/scan/$(TOP).v,held)
	touch $@

# -----------------------------------------------------------------------------
# Bench and early sign-off
# -----------------------------------------------------------------------------
CP_SIGNOFF = signoff run signoff/$(TOP)_$(CP).toml -j $(SIGNOFF_JOBS)

.PHONY: compact-equiv compact-early compact-bench
compact-equiv: $(CP_EQUIV)/scan.pass

compact-early: $(CP_DIR)/scan/$(TOP).def
	$(CP_SIGNOFF) --early $< --out build/signoff-$(CP)-early

# The bench groups of sign-off on the release, for CI
compact-bench: $(CP_SRC)/done
	$(CP_SIGNOFF) --only $(BENCH_CHECKS) --out build/signoff-$(CP)-bench

# -----------------------------------------------------------------------------
# Checks and hand-off set of the release
# -----------------------------------------------------------------------------
# Release 1.1's checks on the release's files, with its own RTL and release
# 1.2's bench where they simulate. Synthesis and the release stages keep their
# own inputs in the sub-make: only the files that the checks read are
# redirected.
CP_CHECKS = $(CP_DIR)/checks
CP_MAKE   = $(MAKE) --no-print-directory FINAL_DIR=$(CP_FINAL) HANDOFF=$(CP_DIR)/handoff \
  CHECKS_DIR=$(CP_CHECKS) FINAL_NETLIST=$(CP_FINAL)/$(TOP).v FINAL_DEF=$(CP_FINAL)/$(TOP).def \
  FINAL_GDS=$(CP_FINAL)/$(TOP).gds FINAL_SPEF=$(CP_FINAL)/$(TOP)_typ.spef \
  FINAL_SLOW_SPEF=$(CP_FINAL)/$(TOP)_slow.spef SCAN_CHAINS=$(CP_DIR)/scan/chains.txt \
  SCAN_NETLIST=$(CP_DIR)/scan/$(TOP).v SIM_PERIOD_NS=$(CP_PERIOD_NS) \
  BENCH_FILES="$(CP_BENCH_FILES)" RAM_SCHEDULE_RTL="$(CP_RTL_FILES)" \
  RAM_SCHEDULE_BENCH="$(addprefix $(ECO_SRC)/,tb/ossipee_model.sv tb/ossipee_ram_probe.sv tb/ossipee_tb.sv)" \
  RESET_REGISTERS=compact VIEWS_DIR=$(CP_FINAL) VIEWS_SIGNOFF=build/signoff-$(CP) \
  ABSTRACT_LEF=$(CP_FINAL)/$(TOP).lef ABSTRACT_DEF=$(CP_FINAL)/$(TOP).def \
  HANDOFF_EXTRA=--compact LAYOUT_STAGE='final layout stage (flow/final.tcl) of the compact release'

.PHONY: compact-handoff compact-checks compact-own-checks
views: compact-handoff

compact-handoff: $(CP_FINAL)/$(TOP).odb $(CP_SRC)/done
	$(CP_MAKE) handoff

compact-own-checks: $(CP_FINAL)/$(TOP).odb $(CP_SRC)/done
	$(CP_MAKE) own-checks

# Every check of release 1.5 on the release's layout: release 1.1's checks,
# the floorplan check and the outline goals with their failing cases, the
# hand-off SDC's period, the abstract's pins against release 1.5's, the
# gating check on the final netlist with its failing case, the latency, the
# RTL in lockstep with release 1.2's with its failing case, and the path
# classes with every worst slack of sign-off in one
compact-checks: $(CP_FINAL)/$(TOP).odb $(CP_SRC)/done
	status=0; \
	$(CP_MAKE) own-checks scan-enable keepout-gds lef-antenna spare-list || status=1; \
	$(CP_MAKE) compare-views || status=1; \
	$(MAKE) --no-print-directory compact-check test-compact-check compact-outline test-compact-outline || status=1; \
	$(CP_MAKE) sdc-period SDC_PERIOD_FILE=$(CP_DIR)/handoff/$(TOP)_func.sdc SDC_PERIOD_NS=$(CP_PERIOD_NS) || status=1; \
	$(MAKE) --no-print-directory compact-lef-pins test-compact-lef-pins || status=1; \
	$(MAKE) --no-print-directory compact-gating-check CP_GATING_NETLIST=$(CP_FINAL)/$(TOP).v \
	  CP_GATING_DIR=$(CP_DIR)/gating-final || status=1; \
	$(MAKE) --no-print-directory compact-gating-check test-compact-gating-check compact-latency test-compact-latency \
	  compact-lockstep test-compact-lockstep || status=1; \
	$(MAKE) --no-print-directory compact-classes test-compact-classes || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Layout picture and clock tree
# -----------------------------------------------------------------------------
# The release's layout with the clock tree's nets highlighted, and the tree's
# buffers by size and level
CP_PICTURE ?= doc/ossipee_compact_layout.png

.PHONY: compact-picture compact-tree
compact-picture: $(CP_FINAL)/$(TOP).def
	LAYOUT_DEF=$< PICTURE=$(CP_PICTURE) HIGHLIGHT_NETS='clknet_* core_clk' \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash scripts/layout_picture.tcl \
	  > $(CP_FINAL)/picture.log 2>&1 || { tail -n 20 $(CP_FINAL)/picture.log; exit 1; }
	tail -n 2 $(CP_FINAL)/picture.log

compact-tree: private PNR_LOG = $(CP_DIR)/tree/tree.log
compact-tree: $(CP_FINAL)/$(TOP).odb
	mkdir -p $(CP_DIR)/tree
	IN_DB=$(CP_FINAL)/$(TOP).odb REPORT=$(CP_DIR)/tree/release-1.6.rpt $(call pnr,scripts/clock_tree_report.tcl)
	IN_DB=$(LP_FINAL)/$(TOP).odb REPORT=$(CP_DIR)/tree/release-1.5.rpt $(call pnr,scripts/clock_tree_report.tcl)
	cat $(CP_DIR)/tree/release-1.6.rpt

# -----------------------------------------------------------------------------
# Glitches of the new paths
# -----------------------------------------------------------------------------
# Sign-off counts power without delays, so it counts no glitch. The set
# selection now reaches the coefficient selection and its gate without a
# register, so release 1.5's final layout and the release's, each driven by
# its own RTL's workload ports, are replayed with delays.
CP_GLITCH = $(CP_DIR)/glitch

.PHONY: compact-glitch
compact-glitch: $(CP_ACTIVITY) $(LP_ACTIVITY) $(CP_FINAL)/$(TOP).odb $(LP_FINAL)/$(TOP).odb
	$(call glitch-power,$(LP_FINAL)/$(TOP).odb,$(LP_FINAL)/$(TOP)_typ.spef,$(LP_ACTIVITY),$(CP_GLITCH)/release-1.5)
	$(call glitch-power,$(CP_FINAL)/$(TOP).odb,$(CP_FINAL)/$(TOP)_typ.spef,$(CP_ACTIVITY),$(CP_GLITCH)/release-1.6)
	{ printf '%-12s %-10s %10s %10s %10s %10s\n' layout replay registers logic clock cells; \
	  for layout in release-1.5 release-1.6; do for replay in zero_delay glitch; do \
	    report=$(CP_GLITCH)/$$layout/$$replay.rpt; \
	    awk -v l=$$layout -v r=$$replay '/^Sequential /{s=$$5} /^Combinational /{c=$$5} /^Clock /{k=$$5} \
	      END {printf "%-12s %-10s %10.3f %10.3f %10.3f %10.3f\n", l, r, s*1e3, c*1e3, k*1e3, (s+c+k)*1e3}' $$report; \
	  done; done; } > $(CP_GLITCH)/glitch.rpt
	cat $(CP_GLITCH)/glitch.rpt

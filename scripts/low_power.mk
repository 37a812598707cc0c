# =============================================================================
# low_power.mk    Release 1.5, low-power implementation of release 1.2
# =============================================================================
# Release 1.2's sources with one RTL patch, synthesized at 8.70 ns and laid
# out into build/low_power on release 1.2's outline, RAM rows, pins and grid.
# Its files stand outside every set of files that a stage of releases 1.1 to
# 1.4 hashes, so work on it reruns none of them. LP_DIR and LP_PATCH may be
# given on the command line, so that a trial builds in a folder of its own.

LP           := low_power
LP_DIR       ?= build/$(LP)
LP_SRC       := $(LP_DIR)/src
LP_PATCH     ?= $(wildcard low_power/rtl.patch)
LP_DESIGN    := low_power/design.json
LP_TAPS      := 13
LP_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(LP_DESIGN)"))["clocks"][0]["period_ns"])')

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# Release 1.2's patched RTL is copied and the patch goes on top. The bench is
# release 1.2's, read where release 1.2 keeps it. A hunk that needs an offset
# or fuzz counts as a patch that does not apply.
LP_DESIGN_RTL  = $(shell python3 -c 'import json; print(*json.load(open("$(LP_DESIGN)"))["files"])')
LP_RTL_FILES   = $(patsubst build/$(LP)/%,$(LP_DIR)/%,$(LP_DESIGN_RTL))
LP_BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(LP_DESIGN)"))["bench"]["files"])')

$(LP_DIR)/src.sha: $(ECO_DESIGN) FORCE
	$(call update-stamp,$(ECO_RTL_FILES) $(LP_PATCH),patch=$(LP_PATCH))

$(LP_SRC)/done: $(LP_DIR)/src.sha
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(LP_SRC)/
	for patch in $(LP_PATCH); do \
	  patch -d $(LP_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(LP_DIR)/patch.log 2>&1 \
	    || { cat $(LP_DIR)/patch.log; echo "low-power sources: $$patch does not apply" >&2; rm -rf $(LP_SRC); exit 1; }; \
	  ! grep -q -E 'offset|fuzz|FAILED' $(LP_DIR)/patch.log \
	    || { cat $(LP_DIR)/patch.log; echo "low-power sources: $$patch applies only with offset or fuzz" >&2; rm -rf $(LP_SRC); exit 1; }; \
	done
	for file in $(LP_RTL_FILES) $(LP_BENCH_FILES); do test -s $$file; done
	touch $@

.PHONY: lp-sources
lp-sources: $(LP_SRC)/done

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# At 8.70 ns with the released functional constraints and TAPS 13
LP_FUNC_SDC  := constraints/$(TOP)_func.sdc
LP_FLOW_SDC  := constraints/$(TOP)_flow.sdc
LP_SDC_FILES := $(RELEASE_SDC_FILES)
LP_SYNTH_DIR  = $(LP_DIR)/synth

# Synthesis prices switching by the ports' activity in the workload run of
# the release's own RTL, which every correct RTL of the block shares
LP_ACTIVITY = $(LP_DIR)/activity/workload.vcd

$(LP_ACTIVITY): $(LP_SRC)/done $(LP_BENCH_FILES)
	@mkdir -p $(@D)
	$(call port-activity,$(SIM_MODELS) $(LP_RTL_FILES) $(LP_BENCH_FILES),+test=workload,$@)

$(LP_SYNTH_DIR)/inputs.sha: $(LP_SRC)/done $(LP_ACTIVITY) FORCE
	$(call update-stamp,$(LP_DESIGN) $(LP_RTL_FILES) $(LP_SDC_FILES) $(SDC_HELPERS)/sdc.tcl \
	  $(LP_SYNTH_INPUTS) $(LP_ACTIVITY) $(CELL_LIB) $(RAM_LIB) $(TECH_LEF) $(CELL_LEF),TAPS=$(LP_TAPS) priced=$(LP_SYNTH_PRICED) $(SYNTH_VERSION))

$(LP_SYNTH_DIR)/$(TOP).v: RTL_FILES = $(LP_RTL_FILES)
$(LP_SYNTH_DIR)/$(TOP).v: TAPS = $(LP_TAPS)
$(LP_SYNTH_DIR)/$(TOP).v: SYNTH = $(LP_SYNTH)
$(LP_SYNTH_DIR)/$(TOP).v: export ACTIVITY_VCD = $(LP_ACTIVITY)
$(LP_SYNTH_DIR)/$(TOP).v: $(LP_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(LP_SYNTH_DIR),$(LP_FUNC_SDC))

.PHONY: lp-synth
lp-synth: $(LP_SYNTH_DIR)/$(TOP).v

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# Release 1.2's outline, RAM and grid are the released stage scripts'
# defaults. The tree stage is the release's own (low_power/cts.tcl), and the
# decap total comes from the release's own full-load power.
# Clock tree and registers draw 18.06 mW at full load (typical corner) on the
# trial layout of the merged release, so a cycle of 8.70 ns takes 130.9 pC at
# the edge, and 120 mV of droop needs 1.091 nF (Ossipee-DMS Specification,
# section 21.5)
LP_DECAP_PF ?= 1100.0
LP_TREE     ?= power
LP_STAGE_ENV = SDC_FILE=$(LP_FLOW_SDC) RAM_CLOCK_LEAD=$(RELEASE_RAM_LEAD) DECAP_TARGET_PF=$(LP_DECAP_PF) \
               TREE_CELLS=$(LP_TREE)

# The placement stage is the released one with the utilization check of
# low_power/utilization.tcl in place of the released 54 +- 1%, written into the
# build folder, whose stamp hashes its content
$(LP_DIR)/place.tcl: flow/place.tcl low_power/utilization.tcl
	@mkdir -p $(@D)
	grep -q -x 'check_utilization "at the start of placement"' $<
	sed 's|^check_utilization "at the start of placement"$$|source low_power/utilization.tcl|' $< > $@

# $(call lp-stage,NAME,SCRIPT,INPUT,VARIABLE)
define lp-stage
$(call layout-stage,$(LP_DIR)/$(1),$(2),$(3),$(4),$$(LP_SDC_FILES) $$(LP_DESIGN),$$(LP_STAGE_ENV),$$(LP_STAGE_ENV))

.PHONY: lp-$(1)
lp-$(1): $(LP_DIR)/$(1)/$(TOP).odb
endef

$(eval $(call lp-stage,floorplan,flow/floorplan.tcl,$(LP_SYNTH_DIR)/$(TOP).v,NETLIST))
$(eval $(call lp-stage,pdn,flow/pdn.tcl,$(LP_DIR)/floorplan/$(TOP).odb,IN_DB))
$(eval $(call lp-stage,place,$(LP_DIR)/place.tcl,$(LP_DIR)/pdn/$(TOP).odb,IN_DB))
$(LP_DIR)/place/inputs.sha: $(LP_DIR)/place.tcl
$(eval $(call lp-stage,scan,flow/scan.tcl,$(LP_DIR)/place/$(TOP).odb,IN_DB))
$(eval $(call lp-stage,detail,flow/detail.tcl,$(LP_DIR)/scan/$(TOP).odb,IN_DB))
$(eval $(call lp-stage,cts,low_power/cts.tcl,$(LP_DIR)/detail/$(TOP).odb,IN_DB))
$(eval $(call lp-stage,groute,flow/groute.tcl,$(LP_DIR)/cts/$(TOP).odb,IN_DB))
$(eval $(call lp-stage,droute,flow/droute.tcl,$(LP_DIR)/groute/$(TOP).odb,IN_DB))
$(eval $(call lp-stage,eco,flow/eco.tcl,$(LP_DIR)/droute/$(TOP).odb,IN_DB))
$(eval $(call lp-stage,final,flow/final.tcl,$(LP_DIR)/eco/$(TOP).odb,IN_DB))

$(LP_DIR)/scan/$(TOP).v $(LP_DIR)/scan/chains.txt: $(LP_DIR)/scan/$(TOP).odb
	test -s $@

LP_FINAL = $(LP_DIR)/final
$(LP_FINAL)/$(TOP).gds $(LP_FINAL)/$(TOP).v $(LP_FINAL)/$(TOP).lef $(LP_FINAL)/$(TOP)_typ.spef \
$(LP_FINAL)/$(TOP)_slow.spef: $(LP_FINAL)/$(TOP).odb
	test -s $@

.PHONY: lp-layout
lp-layout: $(LP_FINAL)/$(TOP).odb

# -----------------------------------------------------------------------------
# Power at a stage
# -----------------------------------------------------------------------------
# Netlist and placement estimates of a stage's database, the bench's power
# runs on that netlist and the power ratio report, as the final layout gets
# it. The same on release 1.1's tree stage gives the figures beside it.
LP_POWER_STAGE ?= cts
LP_POWER_DB    ?= $(LP_DIR)/$(LP_POWER_STAGE)/$(TOP).odb
LP_POWER_DIR   ?= $(LP_DIR)/power-$(LP_POWER_STAGE)

$(LP_POWER_DIR)/$(TOP).v: private PNR_LOG = $(LP_POWER_DIR)/netlist.log
$(LP_POWER_DIR)/$(TOP).v: $(LP_POWER_DB)
	rm -rf $(LP_POWER_DIR) && mkdir -p $(LP_POWER_DIR)
	THREADS=$(THREADS) IN_DB=$(LP_POWER_DB) OUT_DIR=$(LP_POWER_DIR) $(call pnr,scripts/stage_netlist.tcl)
	test -s $(LP_POWER_DIR)/$(TOP)_estimate.spef

$(LP_POWER_DIR)/%.saif: $(LP_POWER_DIR)/$(TOP).v $(LIBERTY_CELL_MODELS)
	$(call bench-activity,$(LIBERTY_MODELS) $< $(LP_BENCH_FILES),+test=$*,$(@D)/$*)

# Three simulations side by side (make -j 3). The placement estimate leaves
# out the nets of ties and RAM outputs and those that the tree stage's repair
# buffered, about 5% of the driven nets, which the final check would refuse.
.PHONY: lp-stage-power
lp-stage-power: export PARASITICS_MIN_PCT = 94
lp-stage-power: $(POWER_RUNS:%=$(LP_POWER_DIR)/%.saif)
	$(call power-ratios,$(LP_POWER_DIR)/$(TOP).v,$(LP_POWER_DIR)/$(TOP)_estimate.spef,$(LP_POWER_DIR)/$(TOP)_estimate.spef,$(LP_POWER_DIR))

# -----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the release's RTL
# -----------------------------------------------------------------------------
LP_EQUIV = $(LP_DIR)/equiv

$(LP_EQUIV)/scan.sha: $(LP_DIR)/scan/$(TOP).v FORCE
	$(call update-stamp,$(LP_DESIGN) $(LP_RTL_FILES) $(LP_DIR)/scan/$(TOP).v $(EQUIV_INPUTS) $(RAM_LIB),TAPS=$(LP_TAPS) $(EQUIV_VERSION))

$(LP_EQUIV)/scan.pass: RTL_FILES = $(LP_RTL_FILES)
$(LP_EQUIV)/scan.pass: TAPS = $(LP_TAPS)
$(LP_EQUIV)/scan.pass: SYNTH_DIR = $(LP_SYNTH_DIR)
$(LP_EQUIV)/scan.pass: $(LP_EQUIV)/scan.sha $(LP_SYNTH_DIR)/$(TOP).v
	rm -f $@
	$(call prove,$(LP_EQUIV)/scan,$(LP_DIR)/scan/$(TOP).v,held)
	touch $@

# -----------------------------------------------------------------------------
# Bench, early sign-off, floorplan and scan rules
# -----------------------------------------------------------------------------
LP_SIGNOFF = signoff run signoff/$(TOP)_$(LP).toml -j $(SIGNOFF_JOBS)

.PHONY: lp-equiv lp-early lp-check lp-bench
lp-equiv: $(LP_EQUIV)/scan.pass

lp-early: $(LP_DIR)/scan/$(TOP).def
	$(LP_SIGNOFF) --early $< --out build/signoff-$(LP)-early

# The release's utilization may fall below release 1.2's 54% as cells are
# removed, and is held to 55% at most on release 1.2's outline
$(LP_DIR)/check/done: $(LP_DIR)/pdn/$(TOP).def $(LP_DIR)/scan/$(TOP).def $(LP_DIR)/scan/chains.txt FORCE
	rm -f $@
	mkdir -p $(@D)
	THREADS=$(THREADS) START_DEF=$(LP_DIR)/pdn/$(TOP).def PLACED_DEF=$(LP_DIR)/scan/$(TOP).def \
	  CHAINS=$(LP_DIR)/scan/chains.txt SDC_FILE=$(LP_FLOW_SDC) UTILIZATION_MAX=55.0 DIE_SIZE='1823.52 1141.56' \
	  LIMITS_FILE=signoff/$(TOP)_$(LP).limits.toml OUT_DIR=$(@D) \
	  $(PNR) scripts/check_floorplan.tcl
	touch $@

$(LP_DIR)/check/done: private PNR_LOG = $(LP_DIR)/check/check.log

lp-check: $(LP_DIR)/check/done

# The bench groups of sign-off on the release, for CI
lp-bench: $(LP_SRC)/done
	$(LP_SIGNOFF) --only $(BENCH_CHECKS) --out build/signoff-$(LP)-bench

# -----------------------------------------------------------------------------
# Where the power goes
# -----------------------------------------------------------------------------
# Power by unit and register bank, and the clock tree by size and level, of
# a final layout in the workload run, with its power check's activity.
# Release 1.2's is the base of the release's levers.
LP_UNITS_DB      ?= $(ECO_FINAL)/$(TOP).odb
LP_UNITS_NETLIST ?= $(ECO_FINAL)/$(TOP).v
LP_UNITS_SPEF    ?= $(ECO_FINAL)/$(TOP)_typ.spef
LP_UNITS_SAIF    ?= $(ECO_DIR)/checks/power-final/workload.saif
LP_UNITS_DIR     ?= $(LP_DIR)/units-release-1.2

.PHONY: lp-units
lp-units: private PNR_LOG = $(LP_UNITS_DIR)/tree.log
lp-units: $(LP_UNITS_DB) $(LP_UNITS_SAIF)
	rm -rf $(LP_UNITS_DIR) && mkdir -p $(LP_UNITS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(LP_UNITS_NETLIST) SDC=$(FUNC_SDC) SPEF=$(LP_UNITS_SPEF) \
	  SAIF=$(LP_UNITS_SAIF) OUT=$(LP_UNITS_DIR)/instances.txt \
	  $(POWER_STA) scripts/power_units.tcl > $(LP_UNITS_DIR)/instances.log 2>&1 \
	  || { tail -n 20 $(LP_UNITS_DIR)/instances.log; exit 1; }
	$(PYTHON_EXE) scripts/power_units.py $(LP_UNITS_NETLIST) $(LP_UNITS_DIR)/instances.txt > $(LP_UNITS_DIR)/units.rpt
	IN_DB=$(LP_UNITS_DB) REPORT=$(LP_UNITS_DIR)/tree.rpt $(call pnr,scripts/clock_tree_report.tcl)
	cat $(LP_UNITS_DIR)/units.rpt $(LP_UNITS_DIR)/tree.rpt

# -----------------------------------------------------------------------------
# Checks and hand-off set of the release
# -----------------------------------------------------------------------------
# Release 1.1's checks on the release's files, with its own RTL and release
# 1.2's bench where they simulate. Synthesis and the release stages keep their
# own inputs in the sub-make: only the files that the checks read are
# redirected.
LP_CHECKS = $(LP_DIR)/checks
LP_MAKE   = $(MAKE) --no-print-directory FINAL_DIR=$(LP_FINAL) HANDOFF=$(LP_DIR)/handoff \
  CHECKS_DIR=$(LP_CHECKS) FINAL_NETLIST=$(LP_FINAL)/$(TOP).v FINAL_DEF=$(LP_FINAL)/$(TOP).def \
  FINAL_GDS=$(LP_FINAL)/$(TOP).gds FINAL_SPEF=$(LP_FINAL)/$(TOP)_typ.spef \
  FINAL_SLOW_SPEF=$(LP_FINAL)/$(TOP)_slow.spef SCAN_CHAINS=$(LP_DIR)/scan/chains.txt \
  SCAN_NETLIST=$(LP_DIR)/scan/$(TOP).v SIM_PERIOD_NS=$(LP_PERIOD_NS) \
  BENCH_FILES="$(LP_BENCH_FILES)" RAM_SCHEDULE_RTL="$(LP_RTL_FILES)" \
  RAM_SCHEDULE_BENCH="$(addprefix $(ECO_SRC)/,tb/ossipee_model.sv tb/ossipee_ram_probe.sv tb/ossipee_tb.sv)" \
  RESET_REGISTERS=low_power VIEWS_DIR=$(LP_FINAL) VIEWS_SIGNOFF=build/signoff-$(LP) \
  ABSTRACT_LEF=$(LP_FINAL)/$(TOP).lef ABSTRACT_DEF=$(LP_FINAL)/$(TOP).def \
  HANDOFF_EXTRA=--low-power LAYOUT_STAGE='final layout stage (flow/final.tcl) of the low-power release'

.PHONY: lp-handoff lp-checks lp-own-checks
views: lp-handoff

lp-handoff: $(LP_FINAL)/$(TOP).odb $(LP_SRC)/done
	$(LP_MAKE) handoff

lp-own-checks: $(LP_FINAL)/$(TOP).odb $(LP_SRC)/done
	$(LP_MAKE) own-checks

# Every check of release 1.1 on the release's layout, the floorplan check with
# its failing cases, the hand-off SDC's period, the abstract against release
# 1.2's, the gating check on the final netlist with its failing cases, and the
# RTL in lockstep with release 1.2's with its failing case
lp-checks: $(LP_FINAL)/$(TOP).odb $(LP_SRC)/done
	status=0; \
	$(LP_MAKE) own-checks scan-enable keepout-gds lef-antenna spare-list || status=1; \
	$(LP_MAKE) compare-views || status=1; \
	$(MAKE) --no-print-directory lp-check test-lp-check || status=1; \
	$(LP_MAKE) sdc-period SDC_PERIOD_FILE=$(LP_DIR)/handoff/$(TOP)_func.sdc \
	  SDC_PERIOD_NS=$(LP_PERIOD_NS) || status=1; \
	$(LP_MAKE) lef-compare LEF_REFERENCE=$(ECO_FINAL)/$(TOP).lef LEF_GRADE=$(LP_FINAL)/$(TOP).lef \
	  || status=1; \
	$(MAKE) --no-print-directory lp-gating-check LP_GATING_NETLIST=$(LP_FINAL)/$(TOP).v \
	  LP_GATING_DIR=$(LP_DIR)/gating-final || status=1; \
	$(MAKE) --no-print-directory test-gating-check test-lp-gating-check lp-latency lp-lockstep test-lp-lockstep \
	  || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Failing cases of the floorplan check
# -----------------------------------------------------------------------------
# The wide-line derivative's placement held to release 1.2's outline fails the
# frozen outline, and the release's own placement with a bound just under its
# utilization fails the upper bound
LP_CHECK_CASE = $(LP_DIR)/tests/floorplan

.PHONY: test-lp-check
test-lp-check: private PNR_LOG = /dev/null
test-lp-check: $(LP_DIR)/pdn/$(TOP).def $(LP_DIR)/scan/$(TOP).def $(WIDE_DIR)/pdn/$(TOP).def $(WIDE_DIR)/scan/$(TOP).def
	rm -rf $(LP_CHECK_CASE) && mkdir -p $(LP_CHECK_CASE)
	! THREADS=$(THREADS) START_DEF=$(WIDE_DIR)/pdn/$(TOP).def PLACED_DEF=$(WIDE_DIR)/scan/$(TOP).def \
	  CHAINS=$(WIDE_DIR)/scan/chains.txt SDC_FILE=$(LP_FLOW_SDC) RAM_MASTER=$(WIDE_RAM_MASTER) \
	  UTILIZATION_MAX=55.0 DIE_SIZE='1823.52 1141.56' LIMITS_FILE=signoff/$(TOP)_$(LP).limits.toml \
	  OUT_DIR=$(LP_CHECK_CASE)/outline $(PNR) scripts/check_floorplan.tcl > $(LP_CHECK_CASE)/outline.log 2>&1
	grep -E '^FAIL  frozen outline +die 2167\.68 x 1357\.02 um, frozen at 1823\.52 x 1141\.56 um' $(LP_CHECK_CASE)/outline.log
	utilization=$$(sed -n -E 's/^PASS  utilization at start +([0-9.]+) %.*/\1/p' $(LP_DIR)/check/check.log); \
	test -n "$$utilization"; bound=$$(awk -v u=$$utilization 'BEGIN { printf "%.2f", u - 0.01 }'); \
	! THREADS=$(THREADS) START_DEF=$(LP_DIR)/pdn/$(TOP).def PLACED_DEF=$(LP_DIR)/scan/$(TOP).def \
	  CHAINS=$(LP_DIR)/scan/chains.txt SDC_FILE=$(LP_FLOW_SDC) UTILIZATION_MAX=$$bound \
	  DIE_SIZE='1823.52 1141.56' LIMITS_FILE=signoff/$(TOP)_$(LP).limits.toml \
	  OUT_DIR=$(LP_CHECK_CASE)/bound $(PNR) scripts/check_floorplan.tcl > $(LP_CHECK_CASE)/bound.log 2>&1
	grep -E '^FAIL  utilization at start +[0-9.]+ % \(at most [0-9.]+\)' $(LP_CHECK_CASE)/bound.log
	@echo "test-lp-check: another outline and a utilization over the bound fail"

# -----------------------------------------------------------------------------
# Gating check
# -----------------------------------------------------------------------------
# The gate table of the specification on the release's netlists, release 1.5's
# rows included
LP_GATING_NETLIST ?= $(LP_SYNTH_DIR)/$(TOP).v
LP_GATING_DIR     ?= $(LP_DIR)/gating

.PHONY: lp-gating-check
lp-gating-check: $(LP_SRC)/done
	$(MAKE) --no-print-directory gating-check GATING_NETLIST=$(LP_GATING_NETLIST) GATING_DIR=$(LP_GATING_DIR) \
	  GATE_RELEASE=1.5 BENCH_FILES="$(LP_BENCH_FILES)"

# -----------------------------------------------------------------------------
# Levers, one at a time
# -----------------------------------------------------------------------------
# Each lever of the plan is added in its order and judged at the tree stage
# with the workload activity: release 1.2's RTL with the released tree, the
# tree for power, the finer gates, synthesis priced by activity, and the
# merged product stage, which is the release. Each step builds in its own
# folder, as NAME:TREE:PRICED:PATCH.
LP_LEVERS      = $(LP_DIR)/levers
LP_LEVER_STEPS = base:released:0: tree:power:0: gates:power:0:low_power/trial_gates.patch \
                 synthesis:power:1:low_power/trial_gates.patch merge:power:1:low_power/rtl.patch

.PHONY: lp-levers
lp-levers: private PNR_LOG = /dev/null
lp-levers:
	mkdir -p $(LP_LEVERS)
	for step in $(LP_LEVER_STEPS); do IFS=: read -r name tree priced patch <<< "$$step"; \
	  $(MAKE) --no-print-directory LP_DIR=$(LP_LEVERS)/$$name LP_TREE=$$tree LP_SYNTH_PRICED=$$priced \
	    LP_PATCH=$$patch lp-cts > $(LP_LEVERS)/$$name.log 2>&1 || { tail -n 20 $(LP_LEVERS)/$$name.log; exit 1; }; \
	  $(MAKE) --no-print-directory -j 3 LP_DIR=$(LP_LEVERS)/$$name LP_TREE=$$tree LP_SYNTH_PRICED=$$priced \
	    LP_PATCH=$$patch lp-stage-power >> $(LP_LEVERS)/$$name.log 2>&1 || { tail -n 20 $(LP_LEVERS)/$$name.log; exit 1; }; \
	  IN_DB=$(LP_LEVERS)/$$name/cts/$(TOP).odb REPORT=$(LP_LEVERS)/$$name/tree.rpt \
	    $(PNR) scripts/clock_tree_report.tcl > /dev/null; \
	done
	{ printf '%-10s %8s %8s %8s %8s %8s %8s %8s\n' step tree_mW regs_mW logic_mW cells_mW saving_mW buffers flops; \
	  last=; for step in $(LP_LEVER_STEPS); do name=$${step%%:*}; report=$(LP_LEVERS)/$$name/power-cts/workload_typ.rpt; \
	    tree=$$(awk '/^Clock tree +[0-9]/ {print $$6}' $$report); regs=$$(awk '/^Registers +[0-9]/ {print $$5}' $$report); \
	    logic=$$(awk '/^Combinational logic +[0-9]/ {print $$6}' $$report); \
	    cells=$$(awk '/^Standard cells +[0-9]/ {print $$6}' $$report); \
	    buffers=$$(sed -n 's/^FIGURE tree_buffers //p' $(LP_LEVERS)/$$name/tree.rpt); \
	    flops=$$(awk '$$1 == "registers" {print $$2}' $(LP_LEVERS)/$$name/synth/counts.rpt); \
	    saving=$$(awk -v a="$$last" -v b=$$cells 'BEGIN { if (a == "") print "-"; else printf "%.2f", a - b }'); \
	    printf '%-10s %8s %8s %8s %8s %8s %8s %8s\n' $$name $$tree $$regs $$logic $$cells $$saving $$buffers $$flops; \
	    last=$$cells; done; } > $(LP_LEVERS)/levers.rpt
	cat $(LP_LEVERS)/levers.rpt

# -----------------------------------------------------------------------------
# Path classes at each stage
# -----------------------------------------------------------------------------
# Worst setup and hold slack of each path class, the gate enables among them,
# at the slow and fast corners under the released functional constraints, at
# each stage of the release and on release 1.2's final layout
LP_CLASSES   = $(LP_DIR)/classes
LP_CLASS_RUN = place:0:placement cts:1:placement groute:1:global_routing droute:1:extracted final:1:extracted

# $(call lp-path-classes,DATABASE,LABEL,TREE,WIRES)
define lp-path-classes
THREADS=$(THREADS) IN_DB=$(1) OUT_DIR=$(LP_CLASSES)/$(2) SDC_FILE=$(LP_FUNC_SDC) STAGE_LABEL=$(2) \
  TREE=$(3) WIRES=$(4) REPORT=$(LP_CLASSES)/$(2).rpt RAM_MASTER=$(RAM_MASTER) \
  $(PNR) scripts/path_classes.tcl > $(LP_CLASSES)/$(2).log 2>&1 || { tail -n 20 $(LP_CLASSES)/$(2).log; exit 1; }
endef

.PHONY: lp-classes
lp-classes: private PNR_LOG = /dev/null
lp-classes: $(LP_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).odb
	rm -rf $(LP_CLASSES) && mkdir -p $(LP_CLASSES)
	$(call lp-path-classes,$(ECO_FINAL)/$(TOP).odb,release-1.2,1,extracted)
	for run in $(LP_CLASS_RUN); do IFS=: read -r stage tree wires <<< "$$run"; \
	  $(call lp-path-classes,$(LP_DIR)/$$stage/$(TOP).odb,$$stage,$$tree,$$wires); done
	{ head -n 1 $(LP_CLASSES)/release-1.2.rpt; for label in release-1.2 place cts groute droute final; do \
	  sed -n '2,/^$$/p' $(LP_CLASSES)/$$label.rpt | grep -v '^$$'; done; echo; \
	  sed -n '/^$$/,$$p' $(LP_CLASSES)/release-1.2.rpt | grep -v '^$$' | head -n 1; \
	  for label in release-1.2 cts groute droute final; do sed -n '/^$$/,$$p' $(LP_CLASSES)/$$label.rpt \
	    | grep -v '^$$' | tail -n +2; done; } > $(LP_CLASSES)/classes.rpt
	cat $(LP_CLASSES)/classes.rpt

# -----------------------------------------------------------------------------
# Glitches of the merged product stage
# -----------------------------------------------------------------------------
# The sign-off command counts power without delays, so it counts no glitch.
# Release 1.2's final layout and the release's, each driven by its own RTL's
# workload ports, are replayed with delays: the combinational groups, with
# and without glitches, show what the merged stage's glitches cost
# (finding L8).
LP_GLITCH = $(LP_DIR)/glitch

$(LP_GLITCH)/release-1.2.vcd: $(ECO_DESIGN)
	@mkdir -p $(@D)
	$(call port-activity,$(SIM_MODELS) $(ECO_RTL_FILES) $(ECO_BENCH_FILES),+test=workload,$@)

.PHONY: lp-glitch
lp-glitch: $(LP_GLITCH)/release-1.2.vcd $(LP_ACTIVITY) $(LP_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).odb
	$(call glitch-power,$(ECO_FINAL)/$(TOP).odb,$(ECO_FINAL)/$(TOP)_typ.spef,$(LP_GLITCH)/release-1.2.vcd,$(LP_GLITCH)/release-1.2)
	$(call glitch-power,$(LP_FINAL)/$(TOP).odb,$(LP_FINAL)/$(TOP)_typ.spef,$(LP_ACTIVITY),$(LP_GLITCH)/release-1.5)
	{ printf '%-12s %-10s %10s %10s %10s %10s\n' layout replay registers logic clock cells; \
	  for layout in release-1.2 release-1.5; do for replay in zero_delay glitch; do \
	    report=$(LP_GLITCH)/$$layout/$$replay.rpt; \
	    awk -v l=$$layout -v r=$$replay '/^Sequential /{s=$$5} /^Combinational /{c=$$5} /^Clock /{k=$$5} \
	      END {printf "%-12s %-10s %10.3f %10.3f %10.3f %10.3f\n", l, r, s*1e3, c*1e3, k*1e3, (s+c+k)*1e3}' $$report; \
	  done; done; } > $(LP_GLITCH)/glitch.rpt
	cat $(LP_GLITCH)/glitch.rpt

# -----------------------------------------------------------------------------
# Latency goal
# -----------------------------------------------------------------------------
# The workload run of release 1.2's bench on the release's RTL, with the
# latency figure held to the goal of the release's limits. Sign-off holds the
# same goal, but its faults group cannot take a goal as the check that
# catches a fault, so this check catches the fault of one more output stage.
LP_LATENCY = $(LP_DIR)/latency

.PHONY: lp-latency
lp-latency: $(LP_SRC)/done
	rm -rf $(LP_LATENCY) && mkdir -p $(LP_LATENCY)
	$(call check-sim,$(BENCH_TOP),$(SIM_MODELS) $(LP_RTL_FILES) $(LP_BENCH_FILES) +test=workload \
	  +period_ns=$(LP_PERIOD_NS),$(LP_LATENCY)/workload.log)
	test "$$(grep -v -E '^- |^FIGURE |^$$' $(LP_LATENCY)/workload.log | tail -n 1)" = "BENCH PASS"
	$(PYTHON_EXE) scripts/check_bench_goal.py $(LP_LATENCY)/workload.log signoff/$(TOP)_$(LP).limits.toml \
	  bench_latency_cycles

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
# The release's layout with the clock tree's nets highlighted
LP_PICTURE ?= doc/ossipee_low_power_layout.png

.PHONY: lp-picture
lp-picture: $(LP_FINAL)/$(TOP).def
	LAYOUT_DEF=$< PICTURE=$(LP_PICTURE) HIGHLIGHT_NETS='clknet_* core_clk' \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash scripts/layout_picture.tcl \
	  > $(LP_FINAL)/picture.log 2>&1 || { tail -n 20 $(LP_FINAL)/picture.log; exit 1; }
	tail -n 2 $(LP_FINAL)/picture.log

# The activation flag's gate with its enable tied high in a copy of the
# release's synthesized netlist must fail the gating check on the workload
# run. The flag then clears at every edge, which the configuration case also
# shows at the ports.
LP_GATING_FAULT = $(LP_DIR)/gating-tests/activated-high
LP_ENTRY_GATE   = u_config.u_activated_gate.u_icg

.PHONY: test-lp-gating-check
test-lp-gating-check: $(LP_SRC)/done
	rm -rf $(LP_GATING_FAULT) && mkdir -p $(LP_GATING_FAULT)
	$(PYTHON_EXE) tests/faults/gating_enable_high.py $(LP_SYNTH_DIR)/$(TOP).v '$(LP_ENTRY_GATE)' $(LP_GATING_FAULT)/$(TOP).v
	! $(MAKE) --no-print-directory gating-check GATING_NETLIST=$(LP_GATING_FAULT)/$(TOP).v GATING_DIR=$(LP_GATING_FAULT) \
	  GATE_RELEASE=1.5 BENCH_FILES="$(LP_BENCH_FILES)" > $(LP_GATING_FAULT)/check.log 2>&1
	grep -F 'FAIL  workload: new gate $(LP_ENTRY_GATE) opened on ' $(LP_GATING_FAULT)/gating_check.rpt
	@echo "test-lp-gating-check: a new gate's enable tied high fails the gating check"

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

$(LP_SYNTH_DIR)/inputs.sha: $(LP_SRC)/done FORCE
	$(call update-stamp,$(LP_DESIGN) $(LP_RTL_FILES) $(LP_SDC_FILES) $(SDC_HELPERS)/sdc.tcl \
	  $(SYNTH_INPUTS) $(CELL_LIB) $(RAM_LIB) $(TECH_LEF) $(CELL_LEF),TAPS=$(LP_TAPS) $(SYNTH_VERSION))

$(LP_SYNTH_DIR)/$(TOP).v: RTL_FILES = $(LP_RTL_FILES)
$(LP_SYNTH_DIR)/$(TOP).v: TAPS = $(LP_TAPS)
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
LP_DECAP_PF ?= 1600.0
LP_STAGE_ENV = SDC_FILE=$(LP_FLOW_SDC) RAM_CLOCK_LEAD=$(RELEASE_RAM_LEAD) DECAP_TARGET_PF=$(LP_DECAP_PF)

# $(call lp-stage,NAME,SCRIPT,INPUT,VARIABLE)
define lp-stage
$(call layout-stage,$(LP_DIR)/$(1),$(2),$(3),$(4),$$(LP_SDC_FILES) $$(LP_DESIGN),$$(LP_STAGE_ENV),$$(LP_STAGE_ENV))

.PHONY: lp-$(1)
lp-$(1): $(LP_DIR)/$(1)/$(TOP).odb
endef

$(eval $(call lp-stage,floorplan,flow/floorplan.tcl,$(LP_SYNTH_DIR)/$(TOP).v,NETLIST))
$(eval $(call lp-stage,pdn,flow/pdn.tcl,$(LP_DIR)/floorplan/$(TOP).odb,IN_DB))
$(eval $(call lp-stage,place,flow/place.tcl,$(LP_DIR)/pdn/$(TOP).odb,IN_DB))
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

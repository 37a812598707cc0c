# =============================================================================
# Makefile    Synthesis, layout and checks of the ossipee macro
# =============================================================================

TOP     := ossipee
THREADS ?= 4
TAPS    ?=

SHELL       := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SUFFIXES:

# -----------------------------------------------------------------------------
# Sources and kit
# -----------------------------------------------------------------------------
RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
ifeq ($(RTL_FILES),)
$(error design.json lists no RTL files)
endif

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PDK_ROOT FLOW_HOME PLATFORM_DIR
CELL_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RAM_LIB      := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

SDC_HELPERS := /opt/signoff
SDC_FILES   := $(sort $(wildcard constraints/*.sdc))
SYNTH_SDC   := constraints/$(TOP)_func.sdc

SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF = signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS)

include tools/tools.mk

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# $(call update-stamp,FILES,SETTINGS)
# A stamp lists the hash of every input and is rewritten only when one of them
# changes, so a stage reruns on new content, never on a newer date alone.
define update-stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.next
@echo '$(2)' >> $@.next
@cmp -s $@.next $@ && rm $@.next || mv $@.next $@
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_DIR   := build/synth
SYNTH_FILES  = design.json $(RTL_FILES) $(SDC_FILES) $(SDC_HELPERS)/sdc.tcl $(SYNTH_INPUTS) \
               $(CELL_LIB) $(RAM_LIB) $(TECH_LEF) $(CELL_LEF)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call update-stamp,$(SYNTH_FILES),TAPS=$(TAPS) $(SYNTH_VERSION))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_SDC))

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
STAGES      := floorplan pdn place scan detail cts groute droute eco final
FLOW_SHARED  = $(filter-out $(STAGES:%=flow/%.tcl) flow/handoff_sdc.tcl,$(shell find flow -type f 2>/dev/null | sort))

# $(call stage,NAME,INPUT,VARIABLE)
# Runs flow/NAME.tcl on INPUT, handed over in the environment as VARIABLE.
define stage
build/$(1)/inputs.sha: $(2) FORCE
	$$(call update-stamp,flow/$(1).tcl $$(FLOW_SHARED) $$(SDC_FILES) $(2),THREADS=$$(THREADS) $$(PNR_VERSION))

build/$(1)/$(TOP).odb: build/$(1)/inputs.sha
	rm -f build/$(1)/$(TOP).*
	THREADS=$$(THREADS) $(3)=$(2) OUT_DIR=build/$(1) $$(call pnr,flow/$(1).tcl)
	$$(pnr-log-check)
	test -s build/$(1)/$(TOP).def

build/$(1)/$(TOP).def: build/$(1)/$(TOP).odb ;

.PHONY: $(1)
$(1): build/$(1)/$(TOP).odb
endef

$(eval $(call stage,floorplan,$(SYNTH_DIR)/$(TOP).v,NETLIST))
$(eval $(call stage,pdn,build/floorplan/$(TOP).odb,IN_DB))
$(eval $(call stage,place,build/pdn/$(TOP).odb,IN_DB))
$(eval $(call stage,scan,build/place/$(TOP).odb,IN_DB))
$(eval $(call stage,detail,build/scan/$(TOP).odb,IN_DB))
$(eval $(call stage,cts,build/detail/$(TOP).odb,IN_DB))
$(eval $(call stage,groute,build/cts/$(TOP).odb,IN_DB))
$(eval $(call stage,droute,build/groute/$(TOP).odb,IN_DB))
$(eval $(call stage,eco,build/droute/$(TOP).odb,IN_DB))
$(eval $(call stage,final,build/eco/$(TOP).odb,IN_DB))

# Scan stitching also writes the last netlist before the tree, and the chains
build/scan/$(TOP).v build/scan/chains.txt: build/scan/$(TOP).odb
	test -s $@

build/final/$(TOP).gds build/final/$(TOP).v build/final/$(TOP)_typ.spef: build/final/$(TOP).odb
	test -s $@

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The final stage writes GDS, LEF, netlist, DEF, Liberty and SPEF per corner.
# Each mode's constraints are written out again here, resolved on the built
# tree, so that integration needs none of the sign-off SDC procedures. make views
# collects the whole set in build/handoff with a manifest of SHA-256 sums.
MODES        := func shift
FINAL_DIR    := build/final
LAYOUT_STAGE := final layout stage (flow/final.tcl)
HANDOFF    := build/handoff
CORNERS    := slow typ fast
COMMIT     := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD 2>/dev/null || echo +changes)

$(HANDOFF)/$(TOP)_%.sdc: $(FINAL_DIR)/$(TOP).odb constraints/$(TOP)_%.sdc $(SDC_FILES)
	@mkdir -p $(@D)
	THREADS=$(THREADS) IN_DB=$< MODE_SDC=constraints/$(TOP)_$*.sdc OUT_SDC=$@ \
	  $(call pnr,flow/handoff_sdc.tcl)
	test -s $@

$(HANDOFF)/$(TOP)_%.sdc: PNR_LOG = $(HANDOFF)/$*.log

POWER_CORNERS  ?= typ slow
HANDOFF_COPIES := $(TOP).gds $(TOP).lef $(CORNERS:%=$(TOP)_%.lib) $(CORNERS:%=$(TOP)_%.spef)

.PHONY: views handoff
views: handoff

handoff: $(FINAL_DIR)/$(TOP).odb $(MODES:%=$(HANDOFF)/$(TOP)_%.sdc) build/scan/chains.txt power-ratios
	for file in $(HANDOFF_COPIES); do cp $(FINAL_DIR)/$$file $(HANDOFF)/$$file; done
	{ echo "// Generated by the $(LAYOUT_STAGE): scan-inserted netlist of $(TOP), fill cells removed"; \
	  cat $(FINAL_DIR)/$(TOP).v; } > $(HANDOFF)/$(TOP).v
	cp $(SCAN_CHAINS) $(HANDOFF)/$(TOP)_chains.txt
	$(PYTHON_EXE) scripts/scan_def.py $(SCAN_CHAINS) $(FINAL_DIR)/$(TOP).def $(HANDOFF)/$(TOP)_scan.def
	rm -rf $(HANDOFF)/power && mkdir -p $(HANDOFF)/power
	for run in $(POWER_RUNS); do for corner in $(POWER_CORNERS); do \
	  cp $(CHECKS_DIR)/power-final/$${run}_$${corner}.rpt $(HANDOFF)/power/; done; done
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) $(COMMIT) $(HANDOFF_EXTRA)
	cat $(HANDOFF)/MANIFEST.txt

# -----------------------------------------------------------------------------
# Equivalence with the RTL
# -----------------------------------------------------------------------------
EQUIV_SECONDS ?= 1800

build/equiv/synth.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call update-stamp,design.json $(RTL_FILES) $(SYNTH_DIR)/$(TOP).v $(EQUIV_INPUTS),TAPS=$(TAPS) $(EQUIV_VERSION))

build/equiv/synth.pass: build/equiv/synth.sha
	rm -f $@
	$(call prove,build/equiv/synth,$(SYNTH_DIR)/$(TOP).v,)
	touch $@

build/equiv/scan.sha: build/scan/$(TOP).v FORCE
	$(call update-stamp,design.json $(RTL_FILES) build/scan/$(TOP).v $(EQUIV_INPUTS),TAPS=$(TAPS) $(EQUIV_VERSION))

build/equiv/scan.pass: build/equiv/scan.sha
	rm -f $@
	$(call prove,build/equiv/scan,build/scan/$(TOP).v,held)
	touch $@

# -----------------------------------------------------------------------------
# Floorplan and scan rules on the stitched placement
# -----------------------------------------------------------------------------
build/check/done: build/pdn/$(TOP).def build/scan/$(TOP).def build/scan/chains.txt FORCE
	rm -f $@
	mkdir -p $(@D)
	THREADS=$(THREADS) START_DEF=build/pdn/$(TOP).def PLACED_DEF=build/scan/$(TOP).def \
	  CHAINS=build/scan/chains.txt OUT_DIR=$(@D) $(PNR) scripts/check_floorplan.tcl
	touch $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
PYTHON_EXE   ?= python3
SIGNOFF_FLAGS ?=

.PHONY: all synth equiv equiv-synth early early-synth bench check check-faults \
        keepout-gds test-keepout-gds ci signoff clean

all: views

synth: $(SYNTH_DIR)/$(TOP).v

equiv: build/equiv/scan.pass

equiv-synth: build/equiv/synth.pass

# The stitched placement, so that the scan ports' delays are judged too
early: build/scan/$(TOP).def
	$(SIGNOFF) --early $< --out build/signoff-early

early-synth: $(SYNTH_DIR)/$(TOP).v
	$(SIGNOFF) --early $< --out build/signoff-early-synth

bench:
	mkdir -p build
	$(SIGNOFF) --only $(BENCH_CHECKS) --out build/signoff-bench

check: build/check/done

# The floorplan check must fail on a placement with one fault per rule
check-faults: build/scan/$(TOP).def build/pdn/$(TOP).def build/scan/chains.txt
	rm -rf build/check-faults && mkdir -p build/check-faults
	OUT_DIR=build/check-faults PLACED_DEF=build/scan/$(TOP).def START_DEF=build/pdn/$(TOP).def \
	  $(call pnr,tests/cases/floorplan_faults.tcl)
	! START_DEF=build/check-faults/start.def PLACED_DEF=build/check-faults/$(TOP).def \
	  CHAINS=build/scan/chains.txt SETTINGS=build/check-faults/settings.tcl \
	  $(PNR) scripts/check_floorplan.tcl > build/check-faults/check.log 2>&1
	while read -r item; do grep -q "^FAIL  $$item" build/check-faults/check.log \
	  || { echo "floorplan check missed: $$item" >&2; exit 1; }; done < build/check-faults/expected.txt

check-faults: PNR_LOG = build/check-faults/faults.log

# Nothing of the block below TopMetal1 in the keep-out of the final GDS
keepout-gds: $(FINAL_DIR)/$(TOP).gds
	$(PYTHON_EXE) scripts/check_keepout_gds.py $<

# The same check on a small drawn layout, clean and with one Metal2 shape added
test-keepout-gds:
	$(PYTHON_EXE) tests/cases/keepout_gds_fault.py

CI_STEPS := bench scan equiv early check check-faults own-checks-tests test-keepout-gds \
            test-lef-antenna test-handoff ram-schedule test-scan-enable \
            test-spare-list eco-bench test-reset-registers test-base-check test-gds-masks \
            test-spare-list-used test-eco-change-list

# Each step stops the run on a failure, so reaching the end means all passed
ci:
	for step in $(CI_STEPS); do $(MAKE) $$step; done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Release 1.1 from the netlist to GDS, the ECO of release 1.2 on it, the
# sign-off command on each configuration, then the project's own checks of
# each, and every release record against the build. No result stops the others: each is kept, and the target fails if any
# failed. The two sign-off runs go side by side, each logged to build/, but
# take turns when they record, since each then rewrites runs/signoff.csv.
signoff: views build/final/$(TOP).def check
	status=0; \
	if [[ "$(SIGNOFF_FLAGS)" == *--record* ]]; then \
	  $(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	  $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff-$(ECO) || status=1; \
	else \
	  $(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff > build/signoff.log 2>&1 & base=$$!; \
	  $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff-$(ECO) > build/signoff-$(ECO).log 2>&1 & eco=$$!; \
	  wait $$base || status=1; cat build/signoff.log; \
	  wait $$eco || status=1; cat build/signoff-$(ECO).log; \
	fi; \
	$(MAKE) own-checks scan-enable keepout-gds lef-antenna || status=1; \
	$(MAKE) compare-views test-compare-views || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) release-checks test-release-record || status=1; \
	exit $$status

# Only the flow's own folders: build/ may hold other work beside them.
clean:
	rm -rf $(SYNTH_DIR) $(STAGES:%=build/%) build/equiv build/check build/signoff-* $(ECO_DIR)

include scripts/checks.mk
include scripts/scan_enable.mk
include scripts/correlation.mk
include scripts/views.mk
include scripts/handoff.mk
include scripts/spares.mk
include scripts/decap.mk
include scripts/eco.mk
include scripts/eco_checks.mk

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
# The line store's RAM master, its slow Liberty and its LEF. The defaults are
# the released 512 x 64 part; a derivative sets its own for its own targets.
RAM_MASTER   ?= RM_IHPSG13_1P_512x64_c2_bm_bist
RAM_LIB      ?= $(PLATFORM_DIR)/lib/$(RAM_MASTER)_slow_1p08V_125C.lib
RAM_LEF      ?= $(PLATFORM_DIR)/lef/$(RAM_MASTER).lef
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

SDC_HELPERS := /opt/signoff

# Constraints of each mode, the layout stages' repair constraints and the RAM
# clock lead of the tree stage. The defaults are the released ones. The
# released stages hash the four files of RELEASE_SDC_FILES by name, so that a
# constraint file added beside them reruns nothing. flow/cts.tcl holds the
# released lead as its own constant: editing it would rerun both releases,
# so the tree stage of a release refuses any other value.
FUNC_SDC          ?= constraints/$(TOP)_func.sdc
SHIFT_SDC         ?= constraints/$(TOP)_shift.sdc
FLOW_SDC          ?= constraints/$(TOP)_flow.sdc
RELEASE_SDC_FILES := constraints/$(TOP)_common.sdc constraints/$(TOP)_flow.sdc \
                     constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc
SDC_FILES         ?= $(RELEASE_SDC_FILES)
SYNTH_SDC         ?= $(FUNC_SDC)
RAM_CLOCK_LEAD    ?= 0.50
RELEASE_RAM_LEAD  := $(shell sed -n -E 's/^set ram_clock_lead +([0-9.]+).*/\1/p' flow/cts.tcl)

SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF = signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS)

include tools/tools.mk

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# $(call update-stamp,FILES,SETTINGS)
# A stamp lists the hash of every input and is rewritten only when one of them
# changes, so a stage reruns on new content, never on a newer date alone.
#
# The line runs under make -n and make -q too ('+'), so that both tell which
# stages are out of date, rather than taking every stamp as new. Each make
# writes its own next stamp and renames it into place, so that makes side by
# side (the CI lanes) cannot rewrite a stamp with unchanged content.
define update-stamp
+@mkdir -p $(@D); next=$@.next.$$$$; sha256sum $(1) > $$next; echo '$(2)' >> $$next; \
  cmp -s $$next $@ && rm $$next || mv $$next $@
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

# $(call layout-stage,FOLDER,SCRIPT,INPUT,VARIABLE,HASHED,ENVIRONMENT[,SETTINGS])
# Runs SCRIPT on INPUT, handed over in the environment as VARIABLE, with the
# repair constraints and any other settings in ENVIRONMENT, and writes to
# FOLDER. The stamp lists SCRIPT, the shared flow files, the files HASHED and
# INPUT, and SETTINGS, where given, beside the thread count and version.
define layout-stage
$(1)/inputs.sha: $(3) FORCE
	$$(call update-stamp,$(2) $$(FLOW_SHARED) $(5) $(3),THREADS=$$(THREADS) $$(PNR_VERSION)$(if $(7), $(7)))

$(1)/$(TOP).odb: $(1)/inputs.sha
	rm -f $(1)/$(TOP).* $(1)/congestion.rpt
	THREADS=$$(THREADS) $(4)=$(3) OUT_DIR=$(1) $(6) $$(call pnr,$(2))
	$$(pnr-log-check)
	test -s $(1)/$(TOP).def

$(1)/$(TOP).def: $(1)/$(TOP).odb ;
endef

# $(call stage,NAME,INPUT,VARIABLE)
# A stage of the released flow: flow/NAME.tcl into build/NAME
define stage
$(call layout-stage,build/$(1),flow/$(1).tcl,$(2),$(3),$$(SDC_FILES),SDC_FILE=$$(FLOW_SDC) RAM_CLOCK_LEAD=$$(RAM_CLOCK_LEAD))

.PHONY: $(1)
$(1): build/$(1)/$(TOP).odb
endef

ifneq ($(RAM_CLOCK_LEAD),$(RELEASE_RAM_LEAD))
build/cts/$(TOP).odb: release-lead-fault
.PHONY: release-lead-fault
release-lead-fault:
	@echo "the released tree stage leads each RAM clock by $(RELEASE_RAM_LEAD) ns (flow/cts.tcl), not RAM_CLOCK_LEAD=$(RAM_CLOCK_LEAD)" >&2; exit 1
endif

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

# $(call handoff-sdc,MODE_SDC)
define handoff-sdc
@mkdir -p $(@D)
THREADS=$(THREADS) IN_DB=$< MODE_SDC=$(1) OUT_SDC=$@ $(call pnr,flow/handoff_sdc.tcl)
test -s $@
endef

$(HANDOFF)/$(TOP)_func.sdc: $(FINAL_DIR)/$(TOP).odb $(FUNC_SDC) $(SDC_FILES)
	$(call handoff-sdc,$(FUNC_SDC))

$(HANDOFF)/$(TOP)_shift.sdc: $(FINAL_DIR)/$(TOP).odb $(SHIFT_SDC) $(SDC_FILES)
	$(call handoff-sdc,$(SHIFT_SDC))

$(HANDOFF)/$(TOP)_func.sdc: private PNR_LOG = $(HANDOFF)/func.log
$(HANDOFF)/$(TOP)_shift.sdc: private PNR_LOG = $(HANDOFF)/shift.log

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

check-faults: private PNR_LOG = build/check-faults/faults.log

# Nothing of the block below TopMetal1 in the keep-out of the final GDS
keepout-gds: $(FINAL_DIR)/$(TOP).gds
	$(PYTHON_EXE) scripts/check_keepout_gds.py $<

# The same check on a small drawn layout, clean and with one Metal2 shape added
test-keepout-gds:
	$(PYTHON_EXE) tests/cases/keepout_gds_fault.py

# The layouts through scan stitching and the patched sources come first, in
# turn, since the lanes share them. Four lanes then run side by side, each
# step of a lane in turn, at the pinned thread count: the bench runs of
# releases 1.1 and 1.5; release 1.2's bench with release 1.5's equivalence,
# early sign-off, floorplan and gating checks and its RTL in lockstep with
# release 1.2's, then release 1.6's gating, latency and lockstep checks;
# equivalence and early sign-off of releases 1.1, 1.3, 1.4 and 1.6 with the
# derivative's bench; and the rule checks and failing cases with release
# 1.6's floorplan check and bench. Each
# lane writes build/ci/LANE.log, and all lanes run to their end before the
# target fails on any.
CI_FIRST      := scan eco-sources eco-synth g148-scan wide-scan lp-scan compact-scan
CI_LANE_bench := bench lp-bench
CI_LANE_eco   := eco-bench lp-equiv lp-early lp-check test-lp-check lp-gating-check test-gating-check test-lp-gating-check \
                 lp-lockstep test-lp-lockstep compact-gating-check test-compact-gating-check compact-latency \
                 test-compact-latency compact-lockstep test-compact-lockstep
CI_LANE_proof := equiv g148-equiv wide-equiv compact-equiv early g148-early wide-early compact-early wide-bench
CI_LANE_rules := check check-faults g148-check wide-check compact-check test-compact-check own-checks-tests \
                 test-keepout-gds test-lef-antenna test-handoff ram-schedule test-scan-enable test-spare-list \
                 test-reset-registers test-base-check test-gds-masks test-spare-list-used test-eco-change-list \
                 test-sdc-period test-lef-compare test-wide-ram-schedule-sizes record-rows-test compact-bench
CI_LANES      := bench eco proof rules
CI_STEPS      := $(CI_FIRST) $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

ci:
	for step in $(CI_FIRST); do $(MAKE) $$step; done
	rm -rf build/ci && mkdir -p build/ci
	pids=(); for lane in $(CI_LANES); do \
	  ( case $$lane in \
	      bench) steps="$(CI_LANE_bench)";; eco) steps="$(CI_LANE_eco)";; \
	      proof) steps="$(CI_LANE_proof)";; rules) steps="$(CI_LANE_rules)";; esac; \
	    start=$$SECONDS; for step in $$steps; do \
	      $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed" ; exit 1; }; \
	      echo "ci: $$step passed at $$((SECONDS - start)) s"; done ) > build/ci/$$lane.log 2>&1 & pids+=($$!); done; \
	failed=0; index=0; for lane in $(CI_LANES); do \
	  wait $${pids[$$index]} || failed=$$((failed + 1)); index=$$((index + 1)); \
	  echo "== lane $$lane"; grep -E '^ci: |^SIGNOFF|Verdict' build/ci/$$lane.log; done; \
	if [ $$failed -gt 0 ]; then for lane in $(CI_LANES); do \
	  grep -q '^ci: .* failed$$' build/ci/$$lane.log && tail -n 60 build/ci/$$lane.log; done; \
	  echo "ci: $$failed of $(words $(CI_LANES)) lanes failed"; exit 1; fi
	@echo "ci: $(words $(CI_STEPS)) steps passed in $(words $(CI_LANES)) lanes, 0 failed"

# Every release from its sources to GDS, the sign-off command on each
# configuration, then the project's own checks of each, and every release
# record against the build. No result stops the others: each is kept, and
# the target fails if any failed.
#
# Each release names its configuration, its sign-off folder and the targets
# of its own checks.
RELEASES := 1.1 1.2 1.3 1.4 1.5 1.6

RELEASE_SIGNOFF_1.1 := $(SIGNOFF)
RELEASE_OUT_1.1     := build/signoff
RELEASE_CHECKS_1.1  := own-checks scan-enable keepout-gds lef-antenna compare-views test-compare-views
RELEASE_SIGNOFF_1.2  = $(ECO_SIGNOFF)
RELEASE_OUT_1.2      = build/signoff-$(ECO)
RELEASE_CHECKS_1.2  := eco-checks
RELEASE_SIGNOFF_1.3  = $(G148_SIGNOFF)
RELEASE_OUT_1.3      = build/signoff-$(G148)
RELEASE_CHECKS_1.3  := g148-checks
RELEASE_SIGNOFF_1.4  = $(WIDE_SIGNOFF)
RELEASE_OUT_1.4      = build/signoff-$(WIDE)
RELEASE_CHECKS_1.4  := wide-checks
RELEASE_SIGNOFF_1.5  = $(LP_SIGNOFF)
RELEASE_OUT_1.5      = build/signoff-$(LP)
RELEASE_CHECKS_1.5  := lp-checks
RELEASE_SIGNOFF_1.6  = $(CP_SIGNOFF)
RELEASE_OUT_1.6      = build/signoff-$(CP)
RELEASE_CHECKS_1.6  := compact-checks

# Each release's layout builds in a make of its own, RELEASE_BUILD_JOBS side
# by side at the pinned thread count, once the sources that they share are
# patched. Releases 1.1 and 1.2 are one chain, since the ECO works on release
# 1.1's layout and first checks release 1.1's final layout and hand-off set
# against its release record. Each chain logs to build/release-layouts/, and
# a failed chain prints the end of its log.
RELEASE_BUILD_JOBS ?= 3
RELEASE_LAYOUTS     = build/final/$(TOP).odb@handoff@$(ECO_FINAL)/$(TOP).odb $(G148_FINAL)/$(TOP).odb \
                      $(WIDE_FINAL)/$(TOP).odb $(LP_FINAL)/$(TOP).odb $(CP_FINAL)/$(TOP).odb
RELEASE_LAYOUT_LOGS = build/release-layouts

.PHONY: release-layouts
release-layouts:
	$(MAKE) --no-print-directory eco-sources wide-sources lp-sources compact-sources
	@mkdir -p $(RELEASE_LAYOUT_LOGS)
	printf '%s\n' $(RELEASE_LAYOUTS) | tr '@' ' ' | xargs -P $(RELEASE_BUILD_JOBS) -I TARGETS \
	  sh -c 'log=$(RELEASE_LAYOUT_LOGS)/$$(echo TARGETS | cut -d " " -f 1 | tr / _).log; \
	    $(MAKE) --no-print-directory TARGETS > $$log 2>&1 \
	      || { tail -n 40 $$log; echo "release-layouts: TARGETS failed, see $$log" >&2; exit 1; }'

# The sign-off runs go side by side, SIGNOFF_PARALLEL at a time at
# SIGNOFF_JOBS each, each logged to build/, also when they record. One run
# held up to about 12 GB at once (its own process about 4 GB, the kit's DRC
# deck up to about 5 GB, a routing tile about 3 GB), and six at once ran the
# machine's 47 GB out of memory, which stopped two DRC runs. Each record run
# rewrites runs/signoff.csv, so one run may write over what another side by
# side with it wrote: after the record runs, every configuration must still
# have its rows, and the record check of the release bar reads every figure
# back against its run.
SIGNOFF_PARALLEL ?= 3
SIGNOFF_CONFIGS = $(foreach release,$(RELEASES),$(patsubst signoff/%.toml,%,$(word 3,$(RELEASE_SIGNOFF_$(release)))))

RECORD_FILE ?= runs/signoff.csv

.PHONY: record-rows
record-rows:
	for config in $(SIGNOFF_CONFIGS); do \
	  rows=$$(grep -c "^$$config," $(RECORD_FILE) || true); \
	  echo "record-rows: $$config has $$rows rows"; test "$$rows" -gt 0; done

# A copy of the record without release 1.6's rows must fail
.PHONY: record-rows-test
record-rows-test:
	@mkdir -p $(CHECKS_DIR)/tests
	grep -v '^$(TOP)_$(CP),' runs/signoff.csv > $(CHECKS_DIR)/tests/signoff.csv
	! $(MAKE) --no-print-directory record-rows RECORD_FILE=$(CHECKS_DIR)/tests/signoff.csv > $(CHECKS_DIR)/tests/record-rows.log 2>&1
	grep -x 'record-rows: $(TOP)_$(CP) has 0 rows' $(CHECKS_DIR)/tests/record-rows.log
	@echo "record-rows-test: a record without one configuration's rows fails"

signoff: release-layouts
	$(MAKE) --no-print-directory views build/final/$(TOP).def check g148-synth wide-synth lp-synth compact-synth
	status=0; \
	printf '%s\n' $(foreach release,$(RELEASES),'$(RELEASE_SIGNOFF_$(release)) $(SIGNOFF_FLAGS) --out $(RELEASE_OUT_$(release)) \
	  > $(RELEASE_OUT_$(release)).log 2>&1') | xargs -d '\n' -P $(SIGNOFF_PARALLEL) -I RUN sh -c 'RUN' || status=1; \
	for log in $(foreach release,$(RELEASES),$(RELEASE_OUT_$(release)).log); do cat $$log; done; \
	if [[ "$(SIGNOFF_FLAGS)" == *--record* ]]; then $(MAKE) --no-print-directory record-rows || status=1; fi; \
	$(foreach release,$(RELEASES),$(MAKE) -k $(RELEASE_CHECKS_$(release)) || status=1;) \
	$(MAKE) release-up-to-date release-checks test-release-record test-release-up-to-date || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Releases kept
# -----------------------------------------------------------------------------
# make -n over every stage of releases 1.1 to 1.6, from synthesis to
# release 1.2's ECO stage and the final stages of the grade, the derivative,
# the low-power and the compact release: a stage that would run shows as its "rm" of the old results,
# and any one fails the check. The stages after a stale one show
# only once it has run, since their stamps hash its results. The failing case
# adds a line to the tree stage's stamp, as a changed input would, and the
# tree stage must be listed. The stamp is kept with its date and put back
# afterwards, so nothing is rebuilt.
RELEASE_STAGE_TARGETS = build/final/$(TOP).odb $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_FINAL)/$(TOP).odb \
                        $(G148_FINAL)/$(TOP).odb $(WIDE_FINAL)/$(TOP).odb $(LP_FINAL)/$(TOP).odb \
                        $(CP_FINAL)/$(TOP).odb
STALE_PATTERN         = ^rm -(f|rf) build/[a-z0-9/]+/($(TOP)\.\*|stages)( |$$)
STALE_REPORT         ?= $(CHECKS_DIR)/release-stages.txt

.PHONY: release-up-to-date test-release-up-to-date
release-up-to-date:
	@mkdir -p $(dir $(STALE_REPORT))
	$(MAKE) --no-print-directory -n $(RELEASE_STAGE_TARGETS) > $(STALE_REPORT).make
	{ grep -E '$(STALE_PATTERN)' $(STALE_REPORT).make | sed -E 's/^rm -r?f (build\/[a-z0-9/]+)\/.*/STALE  \1/' || true; \
	  echo "FIGURE release_stages_stale $$(grep -c -E '$(STALE_PATTERN)' $(STALE_REPORT).make)"; } > $(STALE_REPORT)
	cat $(STALE_REPORT)
	grep -q -x 'FIGURE release_stages_stale 0' $(STALE_REPORT)
	@echo "release-up-to-date: no stage of release 1.1, 1.2, 1.3, 1.4, 1.5 or 1.6 out of date"

test-release-up-to-date: build/cts/inputs.sha
	@mkdir -p $(CHECKS_DIR)/tests
	cp -p build/cts/inputs.sha $(CHECKS_DIR)/tests/cts-inputs.sha.kept
	echo 'changed input' >> build/cts/inputs.sha
	status=0; $(MAKE) --no-print-directory release-up-to-date \
	  STALE_REPORT=$(CHECKS_DIR)/tests/release-stages.txt > /dev/null 2>&1 || status=$$?; \
	cp -p $(CHECKS_DIR)/tests/cts-inputs.sha.kept build/cts/inputs.sha; test $$status -ne 0
	grep -x 'STALE  build/cts' $(CHECKS_DIR)/tests/release-stages.txt
	grep -x 'FIGURE release_stages_stale 1' $(CHECKS_DIR)/tests/release-stages.txt
	@echo "test-release-up-to-date: a changed tree stamp is listed"

# Only the flow's own folders: build/ may hold other work beside them.
clean:
	rm -rf $(SYNTH_DIR) $(STAGES:%=build/%) build/equiv build/check build/signoff-* $(ECO_DIR) $(G148_DIR) $(WIDE_DIR) $(LP_DIR)

include scripts/checks.mk
include scripts/scan_enable.mk
include scripts/correlation.mk
include scripts/views.mk
include scripts/handoff.mk
include scripts/spares.mk
include scripts/decap.mk
include scripts/eco.mk
include scripts/eco_checks.mk
include scripts/grade148.mk
include scripts/grade148_checks.mk
include scripts/wide.mk
include scripts/low_power.mk
include scripts/gating.mk
include scripts/low_power_rtl.mk
include scripts/compact.mk
include scripts/compact_rtl.mk
include scripts/compact_views.mk
include scripts/compact_classes.mk
include scripts/area_budget.mk

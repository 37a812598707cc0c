# =============================================================================
# eco.mk    Metal-only change of release 1.2 on the release 1.1 layout
# =============================================================================

ECO          := eco1
ECO_DIR      := build/$(ECO)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(wildcard eco/$(ECO)/*.patch)
ECO_DESIGN   := $(ECO_SRC)/design.json
BASE_RTL     := $(RTL_FILES)

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The frozen RTL and bench are copied and patched, never edited in place. A
# hunk that needs an offset or fuzz counts as a patch that does not apply.
$(ECO_DIR)/src.sha: FORCE
	$(call update-stamp,design.json $(BASE_RTL) $(shell find tb -type f | sort) $(ECO_PATCHES) scripts/eco_sources.py,)

$(ECO_DESIGN): $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents design.json $(BASE_RTL) $$(find tb -type f) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco sources: $$patch does not apply" >&2; rm -rf $(ECO_SRC); exit 1; }; \
	  ! grep -q -E 'offset|fuzz|FAILED' $(ECO_DIR)/patch.log \
	    || { cat $(ECO_DIR)/patch.log; echo "eco sources: $$patch applies only with offset or fuzz" >&2; rm -rf $(ECO_SRC); exit 1; }; \
	done
	$(PYTHON_EXE) scripts/eco_sources.py $(ECO_SRC)

ECO_RTL_FILES   = $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])' 2>/dev/null)
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["bench"]["files"])' 2>/dev/null)

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference for equivalence
# -----------------------------------------------------------------------------
ECO_SYNTH_DIR := $(ECO_DIR)/synth

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DESIGN) FORCE
	$(call update-stamp,$(ECO_DESIGN) $(ECO_RTL_FILES) $(SDC_FILES) $(SDC_HELPERS)/sdc.tcl $(SYNTH_INPUTS) \
	  $(CELL_LIB) $(RAM_LIB) $(TECH_LEF) $(CELL_LEF),TAPS=$(TAPS) $(SYNTH_VERSION))

$(ECO_SYNTH_DIR)/$(TOP).v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(ECO_SYNTH_DIR),$(SYNTH_SDC))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The change is drawn on the final database of release 1.1, once the rebuilt
# files equal the release record
ECO_FINAL := $(ECO_DIR)/final
BASE_DB   := build/final/$(TOP).odb

# The record lists the final layout and hand-off files of release 1.1, which
# make views builds ahead of the ECO. The check runs again whenever one of
# them is written, and the ECO stage waits for it.
BASE_RECORD := eco/release-1.1.sha256
BASE_FILES  := $(shell awk '!/^#/ { print $$2 }' $(BASE_RECORD))

$(ECO_DIR)/base.pass: $(BASE_RECORD) $(BASE_FILES)
	rm -f $@
	$(MAKE) --no-print-directory base-check
	touch $@

$(ECO_FINAL)/inputs.sha: $(BASE_DB) FORCE
	$(call update-stamp,eco/$(ECO)/layout.tcl $(FLOW_SHARED) $(SDC_FILES) $(BASE_DB),THREADS=$(THREADS) $(PNR_VERSION) $(PNR_ECO_ROUTE_ARGS))

$(ECO_FINAL)/$(TOP).odb: $(ECO_FINAL)/inputs.sha | $(ECO_DIR)/base.pass
	rm -f $(ECO_FINAL)/$(TOP).*
	THREADS=$(THREADS) IN_DB=$(BASE_DB) OUT_DIR=$(ECO_FINAL) ECO_ROUTE_ARGS='$(PNR_ECO_ROUTE_ARGS)' \
	  $(call pnr,eco/$(ECO)/layout.tcl)
	$(pnr-log-check)
	test -s $(ECO_FINAL)/$(TOP).gds

$(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP)_typ.spef \
$(ECO_FINAL)/$(TOP)_slow.spef: $(ECO_FINAL)/$(TOP).odb
	test -s $@

.PHONY: eco-layout
eco-layout: $(ECO_FINAL)/$(TOP).odb

# -----------------------------------------------------------------------------
# Checks and hand-off set of release 1.2
# -----------------------------------------------------------------------------
# The checks of release 1.1 run again on the ECO's files, with the patched
# bench and RTL where they simulate. The scan chains are those of 1.1.
ECO_SIGNOFF = signoff run signoff/$(TOP)_$(ECO).toml -j $(SIGNOFF_JOBS)
ECO_MAKE    = $(MAKE) --no-print-directory FINAL_DIR=$(ECO_FINAL) HANDOFF=$(ECO_DIR)/handoff \
  CHECKS_DIR=$(ECO_DIR)/checks FINAL_NETLIST=$(ECO_FINAL)/$(TOP).v FINAL_DEF=$(ECO_FINAL)/$(TOP).def \
  FINAL_GDS=$(ECO_FINAL)/$(TOP).gds FINAL_SPEF=$(ECO_FINAL)/$(TOP)_typ.spef \
  FINAL_SLOW_SPEF=$(ECO_FINAL)/$(TOP)_slow.spef BENCH_FILES="$(ECO_BENCH_FILES)" \
  RAM_SCHEDULE_RTL="$(ECO_RTL_FILES)" \
  RAM_SCHEDULE_BENCH="$(addprefix $(ECO_SRC)/,tb/ossipee_model.sv tb/ossipee_ram_probe.sv tb/ossipee_tb.sv)" \
  RESET_REGISTERS=$(ECO_FINAL) VIEWS_DIR=$(ECO_FINAL) VIEWS_SIGNOFF=build/signoff-$(ECO) \
  ABSTRACT_LEF=$(ECO_FINAL)/$(TOP).lef ABSTRACT_DEF=$(ECO_FINAL)/$(TOP).def \
  SPARE_LIST_OPTIONS=--use HANDOFF_EXTRA=--eco LAYOUT_STAGE='ECO stage (eco/$(ECO)/layout.tcl)' 

.PHONY: eco-handoff eco-checks eco-bench
views: eco-handoff

# Beside release 1.1's files: the changed masks, the pins that the change
# moved, and the spare list marked with the cells still free
eco-handoff: $(ECO_FINAL)/$(TOP).odb $(ECO_DESIGN)
	$(ECO_MAKE) gds-masks eco-change-list
	@mkdir -p $(ECO_DIR)/handoff
	cp $(ECO_DIR)/checks/masks.txt $(ECO_DIR)/handoff/$(TOP)_masks.txt
	cp $(ECO_DIR)/checks/changes.txt $(ECO_DIR)/handoff/$(TOP)_eco_changes.txt
	$(ECO_MAKE) handoff

eco-checks: $(ECO_FINAL)/$(TOP).odb $(ECO_DESIGN)
	status=0; \
	$(ECO_MAKE) own-checks scan-enable keepout-gds lef-antenna || status=1; \
	$(ECO_MAKE) compare-views gds-masks eco-change-list spare-use eco-paths || status=1; \
	exit $$status

# The bench groups of sign-off on the patched copy, for CI
eco-bench: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only $(BENCH_CHECKS) --out build/signoff-$(ECO)-bench

# Slack of the new paths at each corner, for the specification
ECO_PATHS_DIR = $(ECO_DIR)/checks/paths

.PHONY: eco-paths
eco-paths: $(ECO_FINAL)/$(TOP).odb
	@mkdir -p $(ECO_PATHS_DIR)
	for corner in slow typ fast; do \
	  CORNER=$$corner NETLIST=$(ECO_FINAL)/$(TOP).v SPEF=$(ECO_FINAL)/$(TOP)_$$corner.spef \
	    SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(ECO_PATHS_DIR)/$$corner.rpt \
	    $(STA) scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$$corner.log 2>&1 \
	    || { tail -n 5 $(ECO_PATHS_DIR)/$$corner.log; exit 1; }; \
	done
	grep -h -v '^FIGURE' $(ECO_PATHS_DIR)/slow.rpt $(ECO_PATHS_DIR)/typ.rpt $(ECO_PATHS_DIR)/fast.rpt

# The README's picture: release 1.2 with the spare islands and the new nets
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/$(TOP).def
	LAYOUT_DEF=$< PICTURE=$(PICTURE) HIGHLIGHT_NETS='eco1_* spare_input_config_sdfrbpq_1_0_q spare_output_sdfrbpq_1_0_q u_config.load_pending' QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash scripts/layout_picture.tcl \
	  > $(ECO_FINAL)/picture.log 2>&1 || { tail -n 20 $(ECO_FINAL)/picture.log; exit 1; }
	tail -n 2 $(ECO_FINAL)/picture.log

# Sign-off of release 1.2 compares its layout with the patched RTL's synthesis
signoff: $(ECO_SYNTH_DIR)/$(TOP).v

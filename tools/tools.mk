# =============================================================================
# tools.mk    Synthesis, layout and equivalence commands for make
# =============================================================================

-include tools/sim.mk
-include tools/checks.mk
-include tools/low_power.mk
-include tools/compact.mk

# -----------------------------------------------------------------------------
# Versions, part of every stage's stamp
# -----------------------------------------------------------------------------
SYNTH_VERSION = $(shell gatesyn --version)
PNR_VERSION   = $(shell laypnr --version)
EQUIV_VERSION = $(shell eqcheck --version)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH        = gatesyn tools/synth.tcl
SYNTH_REF    = gatesyn ref
SYNTH_INPUTS = tools/synth.tcl

# $(call synthesize,FOLDER,SDC)
define synthesize
rm -rf $(1)/stages $(1)/$(TOP).v
OUT_DIR=$(1) TOP=$(TOP) TAPS=$(TAPS) THREADS=$(THREADS) \
RTL_FILES="$(RTL_FILES)" SDC=$(2) SDC_HELPERS=$(SDC_HELPERS) \
CELL_LIB=$(CELL_LIB) RAM_LIB=$(RAM_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
$(SYNTH) > $(1)/synth.log 2>&1 || { tail -n 40 $(1)/synth.log; exit 1; }
sed -n -E '/^Note: \[(FLOW-04[0-2]|PROOF-001)\]/p' $(1)/synth.log
cat $(1)/counts.rpt
endef

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
# One session per stage, logged to build/STAGE/STAGE.log. The stages that
# repair apply PNR_SETTINGS, which turns off buffering against crosstalk that
# no limit of the design asks for. The clock tree stage adds PNR_CTS_ARGS to
# its tree options: with -max_skew 0 the tree builder spends no skew on
# timing, which doubled the tree and its spread.
PNR_SETTINGS = set_signoff_parts -noise_cures 0

# A metal-only ECO may cure an antenna by a metal bridge, never by a cell
PNR_ECO_ROUTE_ARGS = -bridge_antennas
PNR_CTS_ARGS = -max_skew 0
PNR     = FLOW_TOOL_SETTINGS='$(PNR_SETTINGS)' CTS_ARGS='$(PNR_CTS_ARGS)' \
          laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(PNR_LOG)
PNR_LOG = $(@D)/$(notdir $(@D)).log

# $(call pnr,SCRIPT), quiet but for the end of the log on a failure
define pnr
$(PNR) $(1) > /dev/null || { tail -n 40 $(PNR_LOG); exit 1; }
endef

# Warnings that leave the session running but make the stage worthless: a
# constraint that names nothing or does nothing, and the check_setup counts of
# unconstrained endpoints, unclocked registers and ports without a delay.
PNR_FAULTS = \[WARNING STA-[0-9]+\] .*( not found| does nothing)|There (is|are) [0-9]+ (unconstrained endpoints?|unclocked|input ports? missing|output ports? missing)

define pnr-log-check
! grep -E '$(PNR_FAULTS)' $(PNR_LOG)
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
EQUIV        = eqcheck
EQUIV_INPUTS = tools/drop_outputs.tcl

# $(call prove,FOLDER,NETLIST,HELD)
# HELD names a netlist with scan: scan_en is held low and scan_out is taken
# off both sides, since the RTL ties it low. eqcheck refuses paths through a
# link and inputs in its own folder, so it runs in the physical folder with
# its inputs in in/.
define prove
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH_REF) --top $(TOP) --lib $(CELL_LIB) --lib $(RAM_LIB) $(TAPS:%=-G TAPS=%) \
  $(if $(3),--remove-port scan_out) --findings $(1)/in/ref.findings -o $(1)/in/ref.v \
  $(RTL_FILES) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
$(if $(3),tclsh tools/drop_outputs.tcl $(2) $(1)/in/net.v scan_out,cp $(2) $(1)/in/net.v)
cp -r $(SYNTH_DIR)/stages $(1)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: ['$(CELL_LIB)', '$(RAM_LIB)']"; \
  echo "mode: replace"; \
  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings && echo dont_care || echo free)"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk']"; \
  $(if $(3),echo "constants: {scan_en: 0}";) \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_SECONDS)"; \
  echo "report_json: 'report.json'"; \
} > $(1)/job.yaml
cd "$$(cd $(1) && pwd -P)" && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 || { tail -n 20 eqcheck.log; exit 1; }
grep 'Verdict:' $(1)/eqcheck.log
endef

# -----------------------------------------------------------------------------
# Cells of each unit
# -----------------------------------------------------------------------------
# A second synthesis that keeps the modules, beside the flat netlist of the
# flow, whose registers it counts by name. It writes only to UNITS_DIR.
UNITS_DIR = build/units

.PHONY: unit-cells
unit-cells:
	test -s $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(UNITS_DIR)
	OUT_DIR=$(UNITS_DIR) TOP=$(TOP) TAPS=$(TAPS) THREADS=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" SDC=$(SYNTH_SDC) SDC_HELPERS=$(SDC_HELPERS) \
	CELL_LIB=$(CELL_LIB) RAM_LIB=$(RAM_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	FLAT_NETLIST=$(SYNTH_DIR)/$(TOP).v \
	gatesyn tools/unit_cells.tcl > $(UNITS_DIR)/unit_cells.log 2>&1 \
	  || { tail -n 40 $(UNITS_DIR)/unit_cells.log; exit 1; }
	cat $(UNITS_DIR)/units.rpt

# =============================================================================
# checks.mk    The project's own checks and their failing cases
# =============================================================================

CHECKS_DIR := build/checks
PYTHON_EXE ?= python3

FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
FINAL_SPEF    := $(FINAL_DIR)/$(TOP)_typ.spef
FINAL_DEF     := $(FINAL_DIR)/$(TOP).def
FINAL_GDS     := $(FINAL_DIR)/$(TOP).gds
SCAN_NETLIST  := build/scan/$(TOP).v
SCAN_CHAINS   := build/scan/chains.txt
POWER_SDC      = $(FUNC_SDC)

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RAM_MODELS   = $(RAM_VERILOG)/$(RAM_MASTER).v \
               $(RAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The simulator records no activity inside cells marked as cell definitions,
# which the kit's models are, so power and scan runs use models written from
# the typical Liberty. Liberty leaves the clock gate out, and the testbench's
# own model of it stands in.
TYPICAL_CELL_LIB    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIBERTY_CELL_MODELS := $(CHECKS_DIR)/cells/sg13g2_stdcell.v
LIBERTY_MODELS       = $(LIBERTY_CELL_MODELS) tb/cells/sg13g2_slgcp_1.v $(RAM_MODELS)
KIT_MODELS           = $(KIT_MODEL_OPTIONS) $(KIT_VERILOG)/sg13g2_udp.v \
                       $(KIT_VERILOG)/sg13g2_stdcell.v $(RAM_MODELS)

$(LIBERTY_CELL_MODELS): $(TYPICAL_CELL_LIB)
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' \
	  > $(@D)/yosys.log 2>&1 || { cat $(@D)/yosys.log; exit 1; }

# -----------------------------------------------------------------------------
# Gating share
# -----------------------------------------------------------------------------
# $(call gating-share,DESIGN,FOLDER)
define gating-share
@mkdir -p $(2)
DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(2)/gating_share.rpt $(call pnr,scripts/gating_share.tcl)
@cat $(2)/gating_share.rpt
endef

gating-share: private PNR_LOG = $(CHECKS_DIR)/gating-final/gating_share.log
gating-share: $(FINAL_DEF)
	$(call gating-share,$<,$(CHECKS_DIR)/gating-final)

gating-share-synth: private PNR_LOG = $(CHECKS_DIR)/gating-synth/gating_share.log
gating-share-synth: $(SYNTH_DIR)/$(TOP).v
	$(call gating-share,$<,$(CHECKS_DIR)/gating-synth)

# -----------------------------------------------------------------------------
# Power ratios
# -----------------------------------------------------------------------------
POWER_RUNS        := idle one_stream workload
POWER_FROM_FIGURE ?= power_from_ns
POWER_TO_FIGURE   ?= power_to_ns
POWER_INPUTS       = $(LIBERTY_CELL_MODELS) tb/cells/sg13g2_slgcp_1.v $(BENCH_FILES) design.json

$(CHECKS_DIR)/power-synth/%.saif: $(SYNTH_DIR)/$(TOP).v $(POWER_INPUTS)
	@mkdir -p $(@D)
	$(call bench-activity,$(LIBERTY_MODELS) $< $(BENCH_FILES),+test=$*,$(@D)/$*)

$(CHECKS_DIR)/power-final/%.saif: $(FINAL_NETLIST) $(POWER_INPUTS)
	@mkdir -p $(@D)
	$(call bench-activity,$(LIBERTY_MODELS) $< $(BENCH_FILES),+test=$*,$(@D)/$*)

# Power comes from OpenSTA, the engine of sign-off's own power check. The
# layout tool gives the registers about a third less internal power from the
# same netlist, SPEF and activity.
POWER_STA = sta -no_init -no_splash -threads $(THREADS) -exit

# $(call power-ratios,NETLIST,TYPICAL_SPEF,SLOW_SPEF,FOLDER)
# Both corners take the same activity. The report of each run and corner
# goes beside the summary, as RUN_CORNER.rpt.
define power-ratios
@mkdir -p $(4)
NETLIST=$(1) SPEF_TYP=$(2) SPEF_SLOW=$(3) SAIF_DIR=$(4) SDC=$(POWER_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) MAKE_TARGET=$@ REPORT=$(4)/power_ratios.rpt \
  $(POWER_STA) scripts/power_ratios.tcl > $(4)/power_ratios.log 2>&1 \
  || { tail -n 40 $(4)/power_ratios.log; exit 1; }
@cat $(4)/power_ratios.rpt
endef

FINAL_SLOW_SPEF := $(FINAL_DIR)/$(TOP)_slow.spef

power-ratios: $(POWER_RUNS:%=$(CHECKS_DIR)/power-final/%.saif) $(FINAL_SPEF) $(FINAL_SLOW_SPEF)
	$(call power-ratios,$(FINAL_NETLIST),$(FINAL_SPEF),$(FINAL_SLOW_SPEF),$(CHECKS_DIR)/power-final)

power-ratios-synth: $(POWER_RUNS:%=$(CHECKS_DIR)/power-synth/%.saif)
	$(call power-ratios,$(SYNTH_DIR)/$(TOP).v,,,$(CHECKS_DIR)/power-synth)

# -----------------------------------------------------------------------------
# Scan flush
# -----------------------------------------------------------------------------
# $(call scan-flush,NETLIST,CHAINS,FOLDER)
define scan-flush
@mkdir -p $(3)
tclsh scripts/scan_flush.tcl $(2) > $(3)/lengths.f
$(call check-sim,scan_flush_tb,$(LIBERTY_MODELS) $(1) tests/scan_flush_tb.sv -f $(3)/lengths.f,$(3)/scan_flush.log)
@grep -E '^chain |^FIGURE |^SCAN FLUSH' $(3)/scan_flush.log
endef

scan-flush: $(FINAL_NETLIST) $(SCAN_CHAINS) $(LIBERTY_CELL_MODELS)
	$(call scan-flush,$(FINAL_NETLIST),$(SCAN_CHAINS),$(CHECKS_DIR)/scan-final)

scan-flush-stitched: $(SCAN_NETLIST) $(SCAN_CHAINS) $(LIBERTY_CELL_MODELS)
	$(call scan-flush,$(SCAN_NETLIST),$(SCAN_CHAINS),$(CHECKS_DIR)/scan-stitched)

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
# $(call reset-four-state,NETLIST,FOLDER)
# RESET_REGISTERS names a folder whose reset_registers.svh lists registers
# that must also read 0 after reset
RESET_REGISTERS ?=
RESET_OPTIONS    = $(if $(RESET_REGISTERS),-DRESET_REGISTERS -I $(RESET_REGISTERS))

define reset-four-state
@mkdir -p $(2)
$(call check-sim,reset_four_state_tb,$(KIT_MODELS) $(RESET_OPTIONS) $(1) tests/reset_four_state_tb.sv,$(2)/reset_four_state.log)
@grep -E 'unknown in|not 0 in|^in reset|^FIGURE |^RESET CHECK' $(2)/reset_four_state.log
endef

reset-four-state: $(FINAL_NETLIST)
	$(call reset-four-state,$<,$(CHECKS_DIR)/reset-final)

reset-four-state-synth: $(SYNTH_DIR)/$(TOP).v
	$(call reset-four-state,$<,$(CHECKS_DIR)/reset-synth)

# -----------------------------------------------------------------------------
# Line RAM schedule
# -----------------------------------------------------------------------------
# The testbench with probes bound to the RAM macros, which compare every RAM
# operation with the slot schedule. Sign-off's bench must stay at the ports,
# so this build of it is the project's own.
RAM_SCHEDULE_RTL   = $(RTL_FILES)
RAM_SCHEDULE_BENCH = tb/ossipee_model.sv tb/ossipee_ram_probe.sv tb/ossipee_tb.sv
RAM_SCHEDULE_RUNS  = +test=config|+test=line_rules|+test=frames|+test=random +seed=5

# $(call ram-schedule,RTL,FOLDER)
define ram-schedule
@mkdir -p $(2)
runs='$(RAM_SCHEDULE_RUNS)'; IFS='|'; for run in $$runs; do \
  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
  IFS=' '; $(call check-sim,$(BENCH_TOP),-DOSSIPEE_RAM_SCHEDULE $(SIM_MODELS) $(1) $(RAM_SCHEDULE_BENCH) \
    $$run +period_ns=$(SIM_PERIOD_NS),$(2)/$$name.log); \
  test "$$(grep -v -E '^- |^FIGURE |^$$' $(2)/$$name.log | tail -n 1)" = "BENCH PASS" \
    || { grep -m 5 '^ERROR' $(2)/$$name.log; exit 1; }; \
  grep -h '^line RAM schedule checked' $(2)/$$name.log | sed "s/^/$$name: /"; \
done
endef

ram-schedule:
	$(call ram-schedule,$(RAM_SCHEDULE_RTL),$(CHECKS_DIR)/ram-schedule)

# -----------------------------------------------------------------------------
# TopMetal2
# -----------------------------------------------------------------------------
topmetal2-spacing: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/topmetal2_spacing.py $<

# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------
# Each check runs on a small bad input from tests/cases and must fail there
# with its own verdict, not with a crash.
TESTS_DIR := $(CHECKS_DIR)/tests

test-gating-share: private PNR_LOG = $(TESTS_DIR)/gating_share.log
test-gating-share:
	@mkdir -p $(TESTS_DIR)
	! DESIGN=tests/cases/gating_share_ungated.v PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(TESTS_DIR)/gating_share.rpt $(PNR) scripts/gating_share.tcl > /dev/null
	grep -x 'FAIL  gating share 25.0% is below 90%' $(TESTS_DIR)/gating_share.rpt

# $(call power-case,NETLIST,FOLDER,SETTINGS), with the SAIF files already in FOLDER
define power-case
! NETLIST=$(1) SPEF_TYP= SPEF_SLOW= SAIF_DIR=$(2) SDC=$(POWER_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(THREADS) MAKE_TARGET=$@ REPORT=$(2)/power_ratios.rpt $(3) $(POWER_STA) scripts/power_ratios.tcl > $(2)/power_ratios.log 2>&1
endef

# Every run with the activity of full load misses at both corners
test-power-ratios: test-power-ratios-leaky test-power-ratios-inputs
	@mkdir -p $(TESTS_DIR)/power
	for run in $(POWER_RUNS); do cp tests/cases/power_ratios_busy_idle.saif $(TESTS_DIR)/power/$$run.saif; done
	$(call power-case,tests/cases/power_ratios_busy_idle.v,$(TESTS_DIR)/power)
	grep -x 'FAIL  idle power at the typical corner is 100.0% of full load, over 15%' $(TESTS_DIR)/power/power_ratios.rpt
	grep -x 'FAIL  idle power at the slow corner is 100.0% of full load, over 15%' $(TESTS_DIR)/power/power_ratios.rpt

# An idle run of leakage alone meets its limit at the typical corner and
# misses it at the slow one, where leakage is about five times as high
test-power-ratios-leaky:
	@mkdir -p $(TESTS_DIR)/power-leaky
	cp tests/cases/power_ratios_leaky_idle.saif $(TESTS_DIR)/power-leaky/idle.saif
	cp tests/cases/power_ratios_leaky_idle.saif $(TESTS_DIR)/power-leaky/one_stream.saif
	cp tests/cases/power_ratios_leaky_load.saif $(TESTS_DIR)/power-leaky/workload.saif
	$(call power-case,tests/cases/power_ratios_leaky_idle.v,$(TESTS_DIR)/power-leaky)
	grep -x -E 'PASS  idle power at the typical corner is [0-9.]+% of full load, at most 15%' \
	  $(TESTS_DIR)/power-leaky/power_ratios.rpt
	grep -x -E 'FAIL  idle power at the slow corner is [0-9.]+% of full load, over 15%' \
	  $(TESTS_DIR)/power-leaky/power_ratios.rpt

# Activity read under the wrong scope annotates no pin, and a named SPEF
# that is not there stops the check before any power is reported
test-power-ratios-inputs:
	@mkdir -p $(TESTS_DIR)/power-scope $(TESTS_DIR)/power-spef
	for run in $(POWER_RUNS); do \
	  cp tests/cases/power_ratios_busy_idle.saif $(TESTS_DIR)/power-scope/$$run.saif; \
	  cp tests/cases/power_ratios_busy_idle.saif $(TESTS_DIR)/power-spef/$$run.saif; done
	$(call power-case,tests/cases/power_ratios_busy_idle.v,$(TESTS_DIR)/power-scope,SAIF_SCOPE=ossipee_tb/u_dut)
	grep -x -E 'FAIL  workload run annotates [0-9.]+% of the cells. pins, under 95%' \
	  $(TESTS_DIR)/power-scope/power_ratios.rpt
	$(call power-case,tests/cases/power_ratios_busy_idle.v,$(TESTS_DIR)/power-spef,SPEF_SLOW=$(TESTS_DIR)/power-spef/none.spef)
	grep -x 'FAIL  power ratios: no parasitics for the slow corner ($(TESTS_DIR)/power-spef/none.spef)' \
	  $(TESTS_DIR)/power-spef/power_ratios.rpt
	! grep '^FIGURE' $(TESTS_DIR)/power-spef/power_ratios.rpt

.PHONY: test-power-ratios-leaky test-power-ratios-inputs

test-scan-flush: $(LIBERTY_CELL_MODELS)
	@mkdir -p $(TESTS_DIR)
	tclsh scripts/scan_flush.tcl tests/cases/scan_flush_broken_chain.txt > $(TESTS_DIR)/lengths.f
	! $(call check-sim,scan_flush_tb,$(LIBERTY_MODELS) tests/cases/scan_flush_broken_chain.v \
	  tests/scan_flush_tb.sv -f $(TESTS_DIR)/lengths.f,$(TESTS_DIR)/scan_flush.log)
	grep -E '^chain 5 .* mismatches +[1-9]' $(TESTS_DIR)/scan_flush.log
	grep -x 'FIGURE scan_chains_flushed 7' $(TESTS_DIR)/scan_flush.log

test-reset-four-state:
	@mkdir -p $(TESTS_DIR)
	! $(call check-sim,reset_four_state_tb,$(KIT_MODELS) tests/cases/reset_unknown_valid.v \
	  tests/reset_four_state_tb.sv,$(TESTS_DIR)/reset_four_state.log)
	grep -x 'm_luma_tvalid unknown in 64 of 64 cycles after reset' $(TESTS_DIR)/reset_four_state.log
	grep -x 'FIGURE reset_control_faults 2' $(TESTS_DIR)/reset_four_state.log

test-topmetal2-spacing:
	@mkdir -p $(TESTS_DIR)
	$(PYTHON_EXE) tests/cases/topmetal2_close_lines.py $(TESTS_DIR)/topmetal2_close_lines.gds
	! $(PYTHON_EXE) scripts/topmetal2_spacing.py $(TESTS_DIR)/topmetal2_close_lines.gds \
	  > $(TESTS_DIR)/topmetal2_spacing.out
	grep -x 'FIGURE topmetal2_spacing_violations 1' $(TESTS_DIR)/topmetal2_spacing.out

# An extra read at odd steps, which changes no output
RAM_SCHEDULE_CASE := $(TESTS_DIR)/ram-schedule

test-ram-schedule:
	rm -rf $(RAM_SCHEDULE_CASE) && mkdir -p $(RAM_SCHEDULE_CASE)
	cp --parents $(RTL_FILES) $(RAM_SCHEDULE_CASE)/
	patch -d $(RAM_SCHEDULE_CASE) -p1 < tests/cases/ram_schedule_extra_read.patch > /dev/null
	! $(MAKE) --no-print-directory ram-schedule RTL_FILES="$(addprefix $(RAM_SCHEDULE_CASE)/,$(RTL_FILES))" \
	  CHECKS_DIR=$(RAM_SCHEDULE_CASE) RAM_SCHEDULE_RUNS='+test=config' > $(RAM_SCHEDULE_CASE)/check.log 2>&1
	grep -m 1 'ERROR .*line RAMs: RAM [0-3] read word' $(RAM_SCHEDULE_CASE)/ram-schedule/test=config.log

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
OWN_CHECKS      := gating-share power-ratios scan-flush reset-four-state topmetal2-spacing ram-schedule
OWN_CHECK_TESTS := $(OWN_CHECKS:%=test-%)

.PHONY: own-checks own-checks-tests $(OWN_CHECKS) $(OWN_CHECK_TESTS) \
        gating-share-synth power-ratios-synth scan-flush-stitched reset-four-state-synth

own-checks: $(OWN_CHECKS)

own-checks-tests: $(OWN_CHECK_TESTS)

# The registers of reset_registers.svh on a netlist whose active chroma
# order holds its own value through reset
test-reset-registers:
	@mkdir -p $(TESTS_DIR)
	! $(call check-sim,reset_four_state_tb,$(KIT_MODELS) -DRESET_REGISTERS -I tests/cases \
	  tests/cases/reset_unknown_order.v tests/reset_four_state_tb.sv,$(TESTS_DIR)/reset_registers.log)
	grep -x 'active chroma order not 0 in 64 of 64 cycles after reset' $(TESTS_DIR)/reset_registers.log
	grep -x 'shadow chroma order not 0 in 0 of 64 cycles after reset' $(TESTS_DIR)/reset_registers.log
	grep -x 'FIGURE reset_control_faults 1' $(TESTS_DIR)/reset_registers.log

.PHONY: test-reset-registers

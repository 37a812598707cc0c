# =============================================================================
# gating.mk    Bank activity and the gating check of a netlist
# =============================================================================

# Release 1.2's bench, unless BENCH_FILES is given on the command line
GATING_BENCH    = $(if $(filter command line,$(origin BENCH_FILES)),$(BENCH_FILES),$(ECO_BENCH_FILES))
GATING_MODEL    = $(filter %ossipee_model.sv,$(GATING_BENCH))
GATING_CELL_LIB = $(TYPICAL_CELL_LIB)

# $(call gating-monitor,NETLIST,FOLDER[,SPLITS])
# Writes FOLDER/monitor.sv, bound to the netlist, and its map FOLDER/netlist.json
define gating-monitor
@mkdir -p $(2)
test -s $(1) || { echo "gating: no netlist $(1)" >&2; exit 1; }
$(PYTHON_EXE) scripts/gating_monitor.py $(1) $(GATING_CELL_LIB) $(2)/monitor.sv $(2)/netlist.json \
  $(foreach split,$(3),--split '$(split)')
endef

# $(call gating-sim,TOP,FILES AND ARGUMENTS,NETLIST,FOLDER,NAME)
# A failed run leaves its log for the check to judge, so that every run is
# reported.
define gating-sim
rm -f $(4)/runs/$(5).log $(4)/runs/$(5).trace
( $(call check-sim,$(1),$(LIBERTY_MODELS) $(3) $(2) $(4)/monitor.sv +period_ns=$(SIM_PERIOD_NS) \
  +gating_trace=$(4)/runs/$(5).trace,$(4)/runs/$(5).log) ) > /dev/null || echo "gating: run $(5) failed"
endef

# -----------------------------------------------------------------------------
# Bank activity
# -----------------------------------------------------------------------------
# Loads of every register and edges of every gate in the workload run, over
# the power window and the whole run. The output FIFOs are also traced entry
# by entry.
BANK_NETLIST ?= $(ECO_FINAL)/$(TOP).v
BANK_DIR     ?= build/gating
BANK_SPLITS  ?= u_output.g_stream[*].entry=22

.PHONY: bank-activity
bank-activity: $(LIBERTY_CELL_MODELS)
	rm -rf $(BANK_DIR)/activity
	$(call gating-monitor,$(BANK_NETLIST),$(BANK_DIR)/activity,$(BANK_SPLITS))
	@mkdir -p $(BANK_DIR)/activity/runs
	$(call gating-sim,$(BENCH_TOP),$(GATING_BENCH) +test=workload,$(BANK_NETLIST),$(BANK_DIR)/activity,workload)
	test "$$(grep -v -E '^- |^FIGURE |^$$' $(BANK_DIR)/activity/runs/workload.log | tail -n 1)" = "BENCH PASS" \
	  || { tail -n 20 $(BANK_DIR)/activity/runs/workload.log; exit 1; }
	$(PYTHON_EXE) scripts/bank_activity.py $(BANK_DIR)/activity/netlist.json $(BANK_DIR)/activity/runs/workload.trace \
	  $(BANK_DIR)/activity/runs/workload.log $(BANK_DIR)/bank_activity.txt > /dev/null
	grep -E '^(u_|top|spare|FIGURE)' $(BANK_DIR)/bank_activity.txt | grep -E ': [0-9]+ registers|^FIGURE'

# -----------------------------------------------------------------------------
# Gating check
# -----------------------------------------------------------------------------
# The bench runs and the coefficient case of tests/gating_config_tb.sv, each
# with the monitor bound to the netlist, side by side on one thread each.
# The check reads the gate table from GATE_TABLE, after its title line.
GATING_NETLIST     ?= $(ECO_SYNTH_DIR)/$(TOP).v
GATING_DIR         ?= build/gating/check
GATE_TABLE         ?= doc/specification.rst
GATE_TABLE_TITLE   ?= The gate table of releases 1.2 and 1.5 is given below.
GATE_RELEASE       ?= 1.2
GATING_JOBS        ?= 4
GATING_SIM_THREADS ?= 1

# A drained stretch starts two edges after the last output beat: the port
# valid bit clears at that edge, and the framing leaves its drain phase at
# the next one, when s_raw_tready rises.
GATING_DRAIN_EDGES ?= 2

GATING_BENCH_RUNS := idle one_stream backpressure workload
GATING_ARGS_idle         := +test=idle
GATING_ARGS_one_stream   := +test=one_stream
GATING_ARGS_backpressure := +test=backpressure +seed=2
GATING_ARGS_workload     := +test=workload
GATING_RUNS := $(GATING_BENCH_RUNS) config

.PHONY: gating-check gating-runs $(GATING_RUNS:%=gating-run-%)
gating-check: $(LIBERTY_CELL_MODELS)
	rm -rf $(GATING_DIR)/runs $(GATING_DIR)/monitor.sv $(GATING_DIR)/netlist.json $(GATING_DIR)/gating_check.rpt
	$(call gating-monitor,$(GATING_NETLIST),$(GATING_DIR))
	@mkdir -p $(GATING_DIR)/runs
	$(MAKE) --no-print-directory -j $(GATING_JOBS) SIM_THREADS=$(GATING_SIM_THREADS) gating-runs
	$(PYTHON_EXE) scripts/gating_check.py --netlist $(GATING_NETLIST) --map $(GATING_DIR)/netlist.json \
	  --table $(GATE_TABLE) --title '$(GATE_TABLE_TITLE)' --release $(GATE_RELEASE) \
	  --runs-dir $(GATING_DIR)/runs --drain-edges $(GATING_DRAIN_EDGES) --drained-run one_stream --drained-run config \
	  --report $(GATING_DIR)/gating_check.rpt \
	  $(foreach run,$(GATING_BENCH_RUNS),--run '$(run):$(GATING_ARGS_$(run))') --run config: > /dev/null \
	  || { grep -E '^(FAIL|GATING)' $(GATING_DIR)/gating_check.rpt; exit 1; }
	grep -E '^(PASS|FIGURE|GATING)' $(GATING_DIR)/gating_check.rpt

gating-runs: $(GATING_RUNS:%=gating-run-%)

$(GATING_BENCH_RUNS:%=gating-run-%): gating-run-%:
	$(call gating-sim,$(BENCH_TOP),$(GATING_BENCH) $(GATING_ARGS_$*),$(GATING_NETLIST),$(GATING_DIR),$*)

gating-run-config:
	$(call gating-sim,gating_config_tb,$(GATING_MODEL) tests/gating_config_tb.sv,$(GATING_NETLIST),$(GATING_DIR),config)

# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------
# The netlist as it is must pass. Two copies each have one gate's enable tied
# high. The shadow registers hold their value without a write, so their gate
# opens in every idle and drained cycle and the bench still passes. The luma
# operand gate opens under the stall with its region, and the bench fails
# too, because the operands then take the next beat. The runs of the netlist
# as it is are judged again against a table without one gate's row, and
# against one with another gate moved to release 1.5.
GATING_TESTS_DIR    := build/gating-tests
GATING_SHADOW_GATE  := u_config.u_shadow_gate.u_icg
GATING_OPERAND_GATE := u_luma_filter.g_lane[0].g_gate[5].u_gate.u_icg
GATING_CLEAN_DIR     = $(GATING_TESTS_DIR)/clean
GATING_SHADOW_DIR    = $(GATING_TESTS_DIR)/shadow-high
GATING_OPERAND_DIR   = $(GATING_TESTS_DIR)/operand-high
GATING_CASE          = $(PYTHON_EXE) scripts/gating_check.py --netlist $(GATING_NETLIST) \
  --map $(GATING_CLEAN_DIR)/netlist.json --title '$(GATE_TABLE_TITLE)' --runs-dir $(GATING_CLEAN_DIR)/runs \
  --drain-edges $(GATING_DRAIN_EDGES) --drained-run one_stream --drained-run config \
  $(foreach run,$(GATING_BENCH_RUNS),--run '$(run):$(GATING_ARGS_$(run))') --run config:

# $(call gating-fault,GATE,FOLDER)
define gating-fault
@mkdir -p $(2)
$(PYTHON_EXE) tests/faults/gating_enable_high.py $(GATING_NETLIST) '$(1)' $(2)/$(TOP).v
! $(MAKE) --no-print-directory gating-check GATING_NETLIST=$(2)/$(TOP).v GATING_DIR=$(2) > $(2)/check.log 2>&1
grep -E '^(FAIL|GATING)' $(2)/gating_check.rpt
endef

.PHONY: test-gating-check
test-gating-check:
	rm -rf $(GATING_TESTS_DIR) && mkdir -p $(GATING_CLEAN_DIR)
	$(MAKE) --no-print-directory gating-check GATING_DIR=$(GATING_CLEAN_DIR) > $(GATING_CLEAN_DIR)/check.log 2>&1 \
	  || { grep -E '^(FAIL|GATING)' $(GATING_CLEAN_DIR)/gating_check.rpt; exit 1; }
	$(call gating-fault,$(GATING_SHADOW_GATE),$(GATING_SHADOW_DIR))
	grep -F 'FAIL  idle: $(GATING_SHADOW_GATE) passed ' $(GATING_SHADOW_DIR)/gating_check.rpt | grep -F ' idle edges'
	grep -F 'FAIL  one_stream: $(GATING_SHADOW_GATE) passed ' $(GATING_SHADOW_DIR)/gating_check.rpt | grep -F ' drained edges'
	! grep -F 'did not pass' $(GATING_SHADOW_DIR)/gating_check.rpt
	$(call gating-fault,$(GATING_OPERAND_GATE),$(GATING_OPERAND_DIR))
	grep -F 'FAIL  backpressure: $(GATING_OPERAND_GATE) passed ' $(GATING_OPERAND_DIR)/gating_check.rpt \
	  | grep -F ' stall edges'
	grep -F 'FAIL  backpressure: the run did not pass (BENCH FAIL' $(GATING_OPERAND_DIR)/gating_check.rpt
	$(PYTHON_EXE) tests/faults/gating_table_edit.py $(GATE_TABLE) $(GATING_TESTS_DIR)/dropped.rst \
	  --drop u_input.u_held_gate
	! $(GATING_CASE) --table $(GATING_TESTS_DIR)/dropped.rst --release $(GATE_RELEASE) \
	  --report $(GATING_TESTS_DIR)/dropped.rpt > /dev/null
	grep -x 'FAIL  gate u_input.u_held_gate.u_icg is in no row of the gate table' $(GATING_TESTS_DIR)/dropped.rpt
	test "$$(grep -c '^FAIL' $(GATING_TESTS_DIR)/dropped.rpt)" = 1
	$(PYTHON_EXE) tests/faults/gating_table_edit.py $(GATE_TABLE) $(GATING_TESTS_DIR)/moved.rst \
	  --release u_luma_filter.u_control_gate=1.5
	! $(GATING_CASE) --table $(GATING_TESTS_DIR)/moved.rst --release 1.5 \
	  --report $(GATING_TESTS_DIR)/moved.rpt > /dev/null
	grep -E '^FAIL  table row .* \(line [0-9]+, release 1\.5\) matches no gate$$' $(GATING_TESTS_DIR)/moved.rpt
	grep -E '^FAIL  workload: new gate u_luma_filter\.u_control_gate\.u_icg opened on [0-9]+ edges, more than the [0-9]+ on which its bank loaded$$' \
	  $(GATING_TESTS_DIR)/moved.rpt
	test "$$(grep -c '^FAIL' $(GATING_TESTS_DIR)/moved.rpt)" = $$(( $$(grep -c 'release 1\.5) matches no gate' \
	  $(GATING_TESTS_DIR)/moved.rpt) + 1 ))
	@echo "test-gating-check: the netlist passes, and both tied enables, the missing row, the rows of release 1.5 and the moved gate each fail"

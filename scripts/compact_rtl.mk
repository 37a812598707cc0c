# =============================================================================
# compact_rtl.mk    Release 1.6 RTL checks against release 1.2
# =============================================================================

# -----------------------------------------------------------------------------
# Lockstep
# -----------------------------------------------------------------------------
# tests/compact_lockstep_tb.sv drives release 1.2's RTL and the patched RTL of
# CP_DIR with the same inputs. It compares every port and the FIFO entries at
# every edge, and the luma coefficient operands beat by beat, since release
# 1.6 takes its products one stage earlier. The copy of release 1.2 has its
# modules renamed, so that both designs stand in one simulation. Each seed is
# one run, and the target fails if any run does.
CP_LOCKSTEP_DIR    ?= build/cp-rtl-sim/lockstep-$(notdir $(CP_DIR))
CP_LOCKSTEP_SEEDS  ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
CP_LOCKSTEP_CYCLES ?= 200000
CP_REFERENCE_DIR    = $(CP_LOCKSTEP_DIR)/reference

.PHONY: compact-lockstep
compact-lockstep: $(CP_SRC)/done
	rm -rf $(CP_LOCKSTEP_DIR) && mkdir -p $(CP_REFERENCE_DIR)
	for file in $(ECO_RTL_FILES); do \
	  sed -E 's/\bossipee(_[a-z_]+)?\b/reference_ossipee\1/g' $$file > $(CP_REFERENCE_DIR)/$$(basename $$file); \
	done
	@failed=0; \
	for seed in $(CP_LOCKSTEP_SEEDS); do \
	  log=$(CP_LOCKSTEP_DIR)/seed$$seed.log; \
	  ( $(call check-sim,compact_lockstep_tb,$(SIM_MODELS) $(CP_REFERENCE_DIR)/*.sv $(CP_RTL_FILES) \
	    tests/compact_lockstep_tb.sv +seed=$$seed +cycles=$(CP_LOCKSTEP_CYCLES) +period_ns=$(CP_PERIOD_NS),$$log) ) \
	    > /dev/null || true; \
	  verdict=$$(grep -E '^LOCKSTEP ' $$log | tail -n 1 || true); \
	  figure() { sed -n "s/^FIGURE lockstep_$$1 //p" $$log; }; \
	  printf 'seed %-3s frames %-5s resets %-4s beats %-7s %s\n' $$seed "$$(figure frames)" "$$(figure resets)" \
	    "$$(figure operand_beats)" "$${verdict:-no verdict}"; \
	  if [ "$$verdict" != "LOCKSTEP PASS" ]; then failed=$$((failed + 1)); grep -m 5 '^ERROR' $$log || true; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "compact-lockstep: $$failed of $(words $(CP_LOCKSTEP_SEEDS)) runs failed"; exit 1; fi; \
	echo "compact-lockstep: $(words $(CP_LOCKSTEP_SEEDS)) runs in lockstep with release 1.2"

# A copy of the release's patch whose coefficient operands reload on a change
# of the lane's set alone must leave lockstep, since a packet that rewrites
# the set in use between two frames then leaves the old coefficients in use.
CP_LOCKSTEP_CASE = build/cp-rtl-sim/lockstep-fault

.PHONY: test-compact-lockstep
test-compact-lockstep: $(CP_BASE_SRC)/done
	rm -rf $(CP_LOCKSTEP_CASE) && mkdir -p $(CP_LOCKSTEP_CASE)/compact
	cp compact/rtl.patch $(CP_LOCKSTEP_CASE)/compact/
	patch -d $(CP_LOCKSTEP_CASE) -p1 --batch --fuzz=0 < tests/faults/cp_coefficient_set_change_only.patch > /dev/null
	! cmp -s compact/rtl.patch $(CP_LOCKSTEP_CASE)/compact/rtl.patch
	! $(MAKE) --no-print-directory compact-lockstep CP_DIR=$(CP_LOCKSTEP_CASE)/build \
	  CP_PATCH=$(CP_LOCKSTEP_CASE)/compact/rtl.patch CP_LOCKSTEP_SEEDS='1 2' CP_LOCKSTEP_DIR=$(CP_LOCKSTEP_CASE)/runs \
	  > $(CP_LOCKSTEP_CASE)/check.log 2>&1
	grep -m 1 -E '^ERROR edge [0-9]+: (ports differ|coefficient operands of beat [0-9]+ differ)' \
	  $(CP_LOCKSTEP_CASE)/runs/seed1.log
	@echo "test-compact-lockstep: coefficient operands reloaded on a set change alone leave lockstep"

# -----------------------------------------------------------------------------
# Gating check
# -----------------------------------------------------------------------------
# The release's own gate table on the synthesized netlist, or on the netlist
# that CP_GATING_NETLIST names. GATE_TABLE may name a file other than the
# specification that holds the table.
CP_GATING_NETLIST   ?= $(CP_SYNTH_DIR)/$(TOP).v
CP_GATING_DIR       ?= $(CP_DIR)/gating
CP_GATE_TABLE_TITLE := The gate table of release 1.6 is given below.

.PHONY: compact-gating-check
compact-gating-check: $(CP_SRC)/done
	$(MAKE) --no-print-directory gating-check GATING_NETLIST=$(CP_GATING_NETLIST) GATING_DIR=$(CP_GATING_DIR) \
	  GATE_RELEASE=1.6 GATE_TABLE=$(GATE_TABLE) GATE_TABLE_TITLE='$(CP_GATE_TABLE_TITLE)' \
	  BENCH_FILES="$(CP_BENCH_FILES)"

# The coefficient operand gate of lane 0, whose enable moved to stage 4, with
# its enable tied high in a copy of the netlist must fail. It stays closed in
# idle cycles with the luma region, but opens under the stall and on more
# edges than its bank loads, and the operands then take the next beat's set.
CP_GATING_FAULT = build/compact-gating/coefficient-high
CP_ENTRY_GATE   = u_luma_filter.g_lane[0].u_coefficient_gate.u_icg

.PHONY: test-compact-gating-check
test-compact-gating-check: $(CP_SRC)/done
	rm -rf $(CP_GATING_FAULT) && mkdir -p $(CP_GATING_FAULT)
	$(PYTHON_EXE) tests/faults/gating_enable_high.py $(CP_GATING_NETLIST) '$(CP_ENTRY_GATE)' $(CP_GATING_FAULT)/$(TOP).v
	! $(MAKE) --no-print-directory compact-gating-check CP_GATING_NETLIST=$(CP_GATING_FAULT)/$(TOP).v \
	  CP_GATING_DIR=$(CP_GATING_FAULT) > $(CP_GATING_FAULT)/check.log 2>&1
	grep -F 'FAIL  backpressure: $(CP_ENTRY_GATE) passed ' $(CP_GATING_FAULT)/gating_check.rpt | grep -F ' stall edges'
	grep -F 'FAIL  workload: new gate $(CP_ENTRY_GATE) opened on ' $(CP_GATING_FAULT)/gating_check.rpt
	@echo "test-compact-gating-check: the coefficient operand gate's enable tied high fails the gating check"

# -----------------------------------------------------------------------------
# Latency goal
# -----------------------------------------------------------------------------
# The workload run of release 1.2's bench on the release's RTL, with the
# latency figure held to the goal of the release's limits
CP_LATENCY_DIR ?= build/cp-rtl-sim/latency-$(notdir $(CP_DIR))

.PHONY: compact-latency
compact-latency: $(CP_SRC)/done
	rm -rf $(CP_LATENCY_DIR) && mkdir -p $(CP_LATENCY_DIR)
	$(call check-sim,$(BENCH_TOP),$(SIM_MODELS) $(CP_RTL_FILES) $(CP_BENCH_FILES) +test=workload \
	  +period_ns=$(CP_PERIOD_NS),$(CP_LATENCY_DIR)/workload.log)
	test "$$(grep -v -E '^- |^FIGURE |^$$' $(CP_LATENCY_DIR)/workload.log | tail -n 1)" = "BENCH PASS"
	$(PYTHON_EXE) scripts/check_bench_goal.py $(CP_LATENCY_DIR)/workload.log signoff/$(TOP)_$(CP).limits.toml \
	  bench_latency_cycles

# One more output stage in both streams, as a second patch on the release's
# sources, passes the bench with a latency of 12 cycles and must fail the goal
CP_LATENCY_CASE = build/cp-rtl-sim/latency-fault

.PHONY: test-compact-latency
test-compact-latency: $(CP_BASE_SRC)/done
	rm -rf $(CP_LATENCY_CASE) && mkdir -p $(CP_LATENCY_CASE)
	! $(MAKE) --no-print-directory compact-latency CP_DIR=$(CP_LATENCY_CASE)/build \
	  CP_PATCH='compact/rtl.patch tests/faults/cp_output_stage.patch' CP_LATENCY_DIR=$(CP_LATENCY_CASE)/run \
	  > $(CP_LATENCY_CASE)/check.log 2>&1
	grep -F 'FAIL  bench_latency_cycles is 12, outside 11 to 11 ' $(CP_LATENCY_CASE)/check.log
	@echo "test-compact-latency: one more output stage fails the latency goal"

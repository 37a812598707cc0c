# =============================================================================
# low_power_rtl.mk    Release 1.5 RTL in lockstep with release 1.2
# =============================================================================

# -----------------------------------------------------------------------------
# Lockstep
# -----------------------------------------------------------------------------
# tests/low_power_lockstep_tb.sv drives release 1.2's RTL and the patched RTL
# of LP_DIR with the same inputs and compares every port at every edge. The
# copy of release 1.2 has its modules renamed, so that both designs stand in
# one simulation. Each seed is one run, and the target fails if any run does.
LP_LOCKSTEP_DIR    ?= build/lp-rtl-sim/lockstep-$(notdir $(LP_DIR))
LP_LOCKSTEP_SEEDS  ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
LP_LOCKSTEP_CYCLES ?= 200000
LP_REFERENCE_DIR    = $(LP_LOCKSTEP_DIR)/reference

.PHONY: lp-lockstep
lp-lockstep: $(LP_SRC)/done
	rm -rf $(LP_LOCKSTEP_DIR) && mkdir -p $(LP_REFERENCE_DIR)
	for file in $(ECO_RTL_FILES); do \
	  sed -E 's/\bossipee(_[a-z_]+)?\b/reference_ossipee\1/g' $$file > $(LP_REFERENCE_DIR)/$$(basename $$file); \
	done
	@failed=0; \
	for seed in $(LP_LOCKSTEP_SEEDS); do \
	  log=$(LP_LOCKSTEP_DIR)/seed$$seed.log; \
	  ( $(call check-sim,low_power_lockstep_tb,$(SIM_MODELS) $(LP_REFERENCE_DIR)/*.sv $(LP_RTL_FILES) \
	    tests/low_power_lockstep_tb.sv +seed=$$seed +cycles=$(LP_LOCKSTEP_CYCLES) +period_ns=$(LP_PERIOD_NS),$$log) ) \
	    > /dev/null || true; \
	  verdict=$$(grep -E '^LOCKSTEP ' $$log | tail -n 1 || true); \
	  frames=$$(sed -n 's/^FIGURE lockstep_frames //p' $$log); \
	  resets=$$(sed -n 's/^FIGURE lockstep_resets //p' $$log); \
	  printf 'seed %-3s frames %-5s resets %-4s %s\n' $$seed "$$frames" "$$resets" "$${verdict:-no verdict}"; \
	  if [ "$$verdict" != "LOCKSTEP PASS" ]; then failed=$$((failed + 1)); grep -m 5 '^ERROR' $$log || true; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "lp-lockstep: $$failed of $(words $(LP_LOCKSTEP_SEEDS)) runs failed"; exit 1; fi; \
	echo "lp-lockstep: $(words $(LP_LOCKSTEP_SEEDS)) runs in lockstep with release 1.2"

# -----------------------------------------------------------------------------
# Failing case
# -----------------------------------------------------------------------------
# The coefficient operands reloaded on a change of the lane's set alone,
# planted in a copy of the release's patch, must leave lockstep: a packet that
# rewrites the set in use between two frames keeps the old coefficients.
LP_LOCKSTEP_CASE = build/lp-rtl-sim/lockstep-fault

.PHONY: test-lp-lockstep
test-lp-lockstep: $(ECO_DESIGN)
	rm -rf $(LP_LOCKSTEP_CASE) && mkdir -p $(LP_LOCKSTEP_CASE)/low_power
	cp low_power/rtl.patch $(LP_LOCKSTEP_CASE)/low_power/
	patch -d $(LP_LOCKSTEP_CASE) -p1 --batch --fuzz=0 < tests/faults/lp_coefficient_set_change_only.patch > /dev/null
	! cmp -s low_power/rtl.patch $(LP_LOCKSTEP_CASE)/low_power/rtl.patch
	! $(MAKE) --no-print-directory lp-lockstep LP_DIR=$(LP_LOCKSTEP_CASE)/build LP_PATCH=$(LP_LOCKSTEP_CASE)/low_power/rtl.patch \
	  LP_LOCKSTEP_SEEDS='1 2' LP_LOCKSTEP_DIR=$(LP_LOCKSTEP_CASE)/runs > $(LP_LOCKSTEP_CASE)/check.log 2>&1
	grep -m 1 -E '^ERROR edge [0-9]+: (ports differ|coefficient operand of tap [0-9]+ differs)' $(LP_LOCKSTEP_CASE)/runs/seed1.log
	@echo "test-lp-lockstep: coefficient operands reloaded on a set change alone leave lockstep"

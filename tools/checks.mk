# =============================================================================
# checks.mk    Simulator commands of the project's own checks
# =============================================================================

# -----------------------------------------------------------------------------
# Poppy, four states, on netlists
# -----------------------------------------------------------------------------
CHECK_SIM = poppy sim --timescale 1ns/1ps -DFUNCTIONAL --threads $(SIM_THREADS) --seed $(SIM_SEED)

# The kit's own cell models carry timing checks that need SDF
KIT_MODEL_OPTIONS = -nospecify

# $(call check-sim,TOP,ARGUMENTS,LOG)
# A run fails on a nonzero exit, which $error and $fatal give.
define check-sim
$(CHECK_SIM) --top $(1) $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
endef

# -----------------------------------------------------------------------------
# Switching activity of a testbench run
# -----------------------------------------------------------------------------
# $(call bench-activity,ARGUMENTS,RUN,OUT)
# Writes OUT.log and OUT.saif for one run of the testbench, which must pass.
# Where the run prints both window figures (in ns), it is repeated with the
# activity kept from the first to the second. The time limit ends that repeat
# at the window's close, so its exit status is not read; the first run has
# already been judged.
define bench-activity
rm -f $(3).saif $(3).window.log
$(CHECK_SIM) --top $(BENCH_TOP) $(1) $(2) +period_ns=$(SIM_PERIOD_NS) \
  --activity $(3).saif --activity-scope $(BENCH_TOP).dut > $(3).log 2>&1 \
  || { tail -n 20 $(3).log; exit 1; }
test "$$(grep -v -E '^- |^FIGURE |^$$' $(3).log | tail -n 1)" = "BENCH PASS" \
  || { tail -n 20 $(3).log; exit 1; }
from=$$(sed -n 's/^FIGURE $(POWER_FROM_FIGURE) //p' $(3).log); \
to=$$(sed -n 's/^FIGURE $(POWER_TO_FIGURE) //p' $(3).log); \
if [ -n "$$from" ] && [ -n "$$to" ]; then \
  rm -f $(3).saif; \
  $(CHECK_SIM) --top $(BENCH_TOP) $(1) $(2) +period_ns=$(SIM_PERIOD_NS) \
    --activity $(3).saif --activity-scope $(BENCH_TOP).dut \
    --activity-from $$(awk -v ns=$$from 'BEGIN { printf "%d", ns * 1000 }') \
    -timeout $$(awk -v ns=$$to 'BEGIN { printf "%d", ns * 1000 }') \
    > $(3).window.log 2>&1 || true; \
  echo "$(notdir $(3)): activity from $$from ns to $$to ns"; \
else \
  echo "$(notdir $(3)): activity over the whole run, which prints no window"; \
fi
test -s $(3).saif
endef

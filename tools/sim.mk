# =============================================================================
# sim.mk    Testbench builds and runs under Verilator and Poppy
# =============================================================================

# -----------------------------------------------------------------------------
# Sources and settings
# -----------------------------------------------------------------------------
# $(SIM_DESIGN) KEY...    prints one entry of design.json, one item a line
SIM_DESIGN = python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda node, key: node[int(key) if key.isdigit() else key], sys.argv[1:], json.load(open("design.json"))); \
  print(*(value if isinstance(value, list) else [value]), sep="\n")'

RTL_FILES     ?= $(shell $(SIM_DESIGN) files)
BENCH_FILES   := $(shell $(SIM_DESIGN) bench files)
BENCH_TOP     := $(shell $(SIM_DESIGN) bench top)
SIM_PERIOD_NS ?= $(shell $(SIM_DESIGN) clocks 0 period_ns)

SIM_DIR     ?= build/sim
SIM_THREADS ?= 4
SIM_SEED    ?= 1
RUN         ?= +test=workload

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS   = $(SRAM_MODELS)/$(RAM_MASTER).v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               tb/cells/sg13g2_slgcp_1.v
SIM_SOURCES  = $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES)

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------
VERILATOR_BENCH = $(SIM_DIR)/verilator/$(BENCH_TOP)
VERILATOR_FLAGS = --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
                  --top-module $(BENCH_TOP) -j $(SIM_THREADS) \
                  --output-groups $(SIM_THREADS) --output-split-cfuncs 1000 \
                  -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

$(VERILATOR_BENCH): $(SIM_SOURCES) design.json
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator -o $(BENCH_TOP) $(SIM_SOURCES) \
	  > $(SIM_DIR)/verilator.log 2>&1 || { grep -E '%(Error|Fatal)' $(SIM_DIR)/verilator.log | head -n 20; exit 1; }

# -----------------------------------------------------------------------------
# Poppy, in four states from an unknown start
# -----------------------------------------------------------------------------
POPPY_FILES = $(SIM_DIR)/poppy/files.f
POPPY       = poppy sim -f $(POPPY_FILES) --top $(BENCH_TOP) --threads $(SIM_THREADS) --seed $(SIM_SEED)

$(POPPY_FILES): $(SIM_SOURCES) design.json
	@mkdir -p $(@D)
	printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL $(SIM_SOURCES) > $@

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# $(call sim-runs,COMMAND,FOLDER)
# Every run of design.json, each logged under the name sign-off gives it. A
# run passes when it exits 0 and its last line, the simulator's own report
# and the figures aside, is BENCH PASS.
define sim-runs
@mkdir -p $(2)
@$(SIM_DESIGN) bench plusargs > $(2)/runs.txt
@failed=0; \
while read -r arguments; do \
  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
  started=$$(date +%s%N); \
  status=0; \
  $(1) $$arguments +period_ns=$(SIM_PERIOD_NS) > $(2)/$$name.log 2>&1 < /dev/null || status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - started) / 1000000 )); \
  verdict=$$(grep -v -E '^- |^FIGURE |^$$' $(2)/$$name.log | tail -n 1 || true); \
  first_error=$$(grep -m 1 -E '^ERROR' $(2)/$$name.log || true); \
  result=pass; \
  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then result=FAIL; failed=1; fi; \
  printf '%-4s %-24s %6d ms  %s\n' $$result $$name $$milliseconds "$$first_error"; \
done < $(2)/runs.txt; \
exit $$failed
endef

.PHONY: sim sim-all sim-4state sim-4state-all

sim: $(VERILATOR_BENCH)
	$(VERILATOR_BENCH) $(RUN) +period_ns=$(SIM_PERIOD_NS)

sim-all: $(VERILATOR_BENCH)
	$(call sim-runs,$(VERILATOR_BENCH),$(SIM_DIR)/verilator-runs)

sim-4state: $(POPPY_FILES)
	$(POPPY) $(RUN) +period_ns=$(SIM_PERIOD_NS)

sim-4state-all: $(POPPY_FILES)
	$(call sim-runs,$(POPPY),$(SIM_DIR)/poppy-runs)

# =============================================================================
# low_power.mk    Synthesis and activity commands of the low-power release
# =============================================================================

# LP_SYNTH_PRICED=0 takes the released script, as the base of that trial
LP_SYNTH_PRICED ?= 1
LP_SYNTH        = gatesyn tools/$(if $(filter 1,$(LP_SYNTH_PRICED)),synth_low_power.tcl,synth.tcl)
LP_SYNTH_INPUTS = tools/synth.tcl tools/synth_low_power.tcl

# $(call port-activity,FILES,RUN,OUT)
# A VCD of one passing bench run, for synthesis to price switching by
define port-activity
rm -f $(3)
$(CHECK_SIM) --top $(BENCH_TOP) $(1) $(2) +period_ns=$(SIM_PERIOD_NS) -vcd $(3) > $(3).log 2>&1 \
  || { tail -n 20 $(3).log; exit 1; }
test "$$(grep -v -E '^- |^FIGURE |^$$' $(3).log | tail -n 1)" = "BENCH PASS" || { tail -n 20 $(3).log; exit 1; }
test -s $(3)
endef

# $(call glitch-power,DATABASE,SPEF,VCD,FOLDER)
# laypnr's power of a layout on a bench run's ports, without and with delays
define glitch-power
rm -rf $(4) && mkdir -p $(4)
PLATFORM_DIR=$(PLATFORM_DIR) IN_DB=$(1) SPEF=$(2) VCD=$(3) SDC=$(FUNC_SDC) OUT_DIR=$(4) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(4)/glitch.log tools/glitch_power.tcl > /dev/null \
  || { tail -n 20 $(4)/glitch.log; exit 1; }
grep -h -E '^(Energy|Played|With delays)' $(4)/zero_delay.rpt $(4)/glitch.rpt
endef

# =============================================================================
# grade148_checks.mk    Hand-off period and abstract checks of the grade
# =============================================================================

SDC_PERIOD_FILE ?= $(G148_DIR)/handoff/$(TOP)_func.sdc
SDC_PERIOD_NS   ?= $(G148_PERIOD_NS)
LEF_REFERENCE   ?= $(ECO_FINAL)/$(TOP).lef
LEF_GRADE       ?= $(G148_FINAL)/$(TOP).lef

SDC_PERIOD_CASE  = $(CHECKS_DIR)/tests/sdc-period
LEF_COMPARE_CASE = $(CHECKS_DIR)/tests/lef-compare
LEF_COMPARE_BASE = tests/cases/lef_compare_reference.lef

.PHONY: sdc-period test-sdc-period lef-compare test-lef-compare

# -----------------------------------------------------------------------------
# Clock period of the hand-off SDC
# -----------------------------------------------------------------------------
sdc-period:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/check_sdc_period.py $(SDC_PERIOD_FILE) $(SDC_PERIOD_NS) | tee $(CHECKS_DIR)/sdc_period.txt

# A stand-in of write_sdc's output at 6.73 ns passes. Release 1.2's period,
# a file without create_clock, a second create_clock and an empty file fail.
test-sdc-period:
	rm -rf $(SDC_PERIOD_CASE) && mkdir -p $(SDC_PERIOD_CASE)
	printf '%s\n' '###############################################################################' \
	  '# Created by write_sdc' \
	  '###############################################################################' \
	  'current_design $(TOP)' \
	  '###############################################################################' \
	  '# Timing Constraints' \
	  '###############################################################################' \
	  'create_clock -name core_clk -period 6.7300 -waveform {0.0000 3.3650} [get_ports {core_clk}]' \
	  'set_clock_uncertainty -setup 0.2600 core_clk' \
	  'set_propagated_clock [get_clocks {core_clk}]' > $(SDC_PERIOD_CASE)/grade.sdc
	$(PYTHON_EXE) scripts/check_sdc_period.py $(SDC_PERIOD_CASE)/grade.sdc 6.73 > $(SDC_PERIOD_CASE)/grade.log
	grep -x 'FIGURE sdc_period_ns 6.7300' $(SDC_PERIOD_CASE)/grade.log
	tail -n 1 $(SDC_PERIOD_CASE)/grade.log | grep -q '^sdc period: PASS'
	sed 's/-period 6.7300 -waveform {0.0000 3.3650}/-period 8.7000 -waveform {0.0000 4.3500}/' \
	  $(SDC_PERIOD_CASE)/grade.sdc > $(SDC_PERIOD_CASE)/release.sdc
	! $(PYTHON_EXE) scripts/check_sdc_period.py $(SDC_PERIOD_CASE)/release.sdc 6.73 > $(SDC_PERIOD_CASE)/release.log
	grep -x 'FAIL  core_clk period 8.7000 ns, expected 6.7300 ns' $(SDC_PERIOD_CASE)/release.log
	grep -x 'FIGURE sdc_period_ns 8.7000' $(SDC_PERIOD_CASE)/release.log
	tail -n 1 $(SDC_PERIOD_CASE)/release.log | grep -q '^sdc period: FAIL'
	sed '/^create_clock/d' $(SDC_PERIOD_CASE)/grade.sdc > $(SDC_PERIOD_CASE)/no_clock.sdc
	! $(PYTHON_EXE) scripts/check_sdc_period.py $(SDC_PERIOD_CASE)/no_clock.sdc 6.73 > $(SDC_PERIOD_CASE)/no_clock.log
	grep -x 'FAIL  no create_clock for core_clk in $(SDC_PERIOD_CASE)/no_clock.sdc' $(SDC_PERIOD_CASE)/no_clock.log
	sed '/^create_clock/p' $(SDC_PERIOD_CASE)/grade.sdc > $(SDC_PERIOD_CASE)/two_clocks.sdc
	! $(PYTHON_EXE) scripts/check_sdc_period.py $(SDC_PERIOD_CASE)/two_clocks.sdc 6.73 \
	  > $(SDC_PERIOD_CASE)/two_clocks.log
	grep -x 'FAIL  core_clk is created 2 times in $(SDC_PERIOD_CASE)/two_clocks.sdc (lines 8, 9)' \
	  $(SDC_PERIOD_CASE)/two_clocks.log
	! grep -q '^FIGURE' $(SDC_PERIOD_CASE)/two_clocks.log
	: > $(SDC_PERIOD_CASE)/empty.sdc
	! $(PYTHON_EXE) scripts/check_sdc_period.py $(SDC_PERIOD_CASE)/empty.sdc 6.73 > $(SDC_PERIOD_CASE)/empty.log
	grep -x 'FAIL  $(SDC_PERIOD_CASE)/empty.sdc is empty' $(SDC_PERIOD_CASE)/empty.log
	@echo "test-sdc-period: 6.73 ns passes, 8.70 ns, no clock, two clocks and an empty file fail"

# -----------------------------------------------------------------------------
# Abstract against the released one
# -----------------------------------------------------------------------------
lef-compare:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/compare_lef.py $(LEF_REFERENCE) $(LEF_GRADE) | tee $(CHECKS_DIR)/lef_compare.txt

# Changed, added and deleted antenna lines pass. VDD moved by 37.8 um onto
# VSS's tracks, a moved input, a wider macro and a longer obstruction each
# fail as the only difference, and so do a file without MACRO and a missing one.
test-lef-compare:
	rm -rf $(LEF_COMPARE_CASE) && mkdir -p $(LEF_COMPARE_CASE)
	sed -e 's/ANTENNAGATEAREA 1.450800/ANTENNAGATEAREA 1.632000/' -e '/ANTENNAMAXCUTCAR 0.599336/d' \
	  -e '/PIN core_clk/,/END core_clk/ s/^    USE SIGNAL ;$$/&\n    ANTENNAPARTIALMETALAREA 1.486000 LAYER Metal4 ;/' \
	  $(LEF_COMPARE_BASE) > $(LEF_COMPARE_CASE)/antenna.lef
	$(PYTHON_EXE) scripts/compare_lef.py $(LEF_COMPARE_BASE) $(LEF_COMPARE_CASE)/antenna.lef \
	  > $(LEF_COMPARE_CASE)/antenna.log
	grep -x 'FIGURE lef_differences 0' $(LEF_COMPARE_CASE)/antenna.log
	tail -n 1 $(LEF_COMPARE_CASE)/antenna.log | grep -q '^lef compare: PASS'
	sed '/PIN VDD/,/END VDD/ { s/RECT  135.98 11.12 138.18/RECT  173.78 11.12 175.98/; s/RECT  60.38 11.12 62.58/RECT  98.18 11.12 100.38/ }' \
	  $(LEF_COMPARE_BASE) > $(LEF_COMPARE_CASE)/vdd_moved.lef
	! $(PYTHON_EXE) scripts/compare_lef.py $(LEF_COMPARE_BASE) $(LEF_COMPARE_CASE)/vdd_moved.lef \
	  > $(LEF_COMPARE_CASE)/vdd_moved.log
	grep -x 'FAIL  pin VDD: port shapes differ on TopMetal1: 2 only in reference, 2 only in grade' \
	  $(LEF_COMPARE_CASE)/vdd_moved.log
	grep -x 'FIGURE lef_differences 1' $(LEF_COMPARE_CASE)/vdd_moved.log
	tail -n 1 $(LEF_COMPARE_CASE)/vdd_moved.log | grep -q '^lef compare: FAIL'
	sed 's/RECT  0 62.79 1 63.09 ;/RECT  0 67.83 1 68.13 ;/' $(LEF_COMPARE_BASE) > $(LEF_COMPARE_CASE)/pin_moved.lef
	! $(PYTHON_EXE) scripts/compare_lef.py $(LEF_COMPARE_BASE) $(LEF_COMPARE_CASE)/pin_moved.lef \
	  > $(LEF_COMPARE_CASE)/pin_moved.log
	grep -x 'FAIL  pin s_raw_tvalid: port shapes differ on Metal3: 1 only in reference, 1 only in grade' \
	  $(LEF_COMPARE_CASE)/pin_moved.log
	grep -x 'FIGURE lef_differences 1' $(LEF_COMPARE_CASE)/pin_moved.log
	sed 's/^  SIZE 200 BY 150 ;/  SIZE 201.6 BY 150 ;/' $(LEF_COMPARE_BASE) > $(LEF_COMPARE_CASE)/size.lef
	! $(PYTHON_EXE) scripts/compare_lef.py $(LEF_COMPARE_BASE) $(LEF_COMPARE_CASE)/size.lef \
	  > $(LEF_COMPARE_CASE)/size.log
	grep -x 'FAIL  macro SIZE: 200 BY 150 in reference, 201.6 BY 150 in grade' $(LEF_COMPARE_CASE)/size.log
	grep -x 'FIGURE lef_differences 1' $(LEF_COMPARE_CASE)/size.log
	sed '/LAYER Metal2/,/LAYER Metal3/ s/RECT  0.000 120.000 160.000 150.000/RECT  0.000 120.000 180.000 150.000/' \
	  $(LEF_COMPARE_BASE) > $(LEF_COMPARE_CASE)/obs.lef
	! $(PYTHON_EXE) scripts/compare_lef.py $(LEF_COMPARE_BASE) $(LEF_COMPARE_CASE)/obs.lef \
	  > $(LEF_COMPARE_CASE)/obs.log
	grep -x 'FAIL  OBS shapes differ on Metal2: 1 only in reference, 1 only in grade' $(LEF_COMPARE_CASE)/obs.log
	grep -x '        only in grade: RECT 0 120 180 150' $(LEF_COMPARE_CASE)/obs.log
	grep -x 'FIGURE lef_differences 1' $(LEF_COMPARE_CASE)/obs.log
	sed '/^MACRO/,/^END compare_case/d' $(LEF_COMPARE_BASE) > $(LEF_COMPARE_CASE)/no_macro.lef
	! $(PYTHON_EXE) scripts/compare_lef.py $(LEF_COMPARE_BASE) $(LEF_COMPARE_CASE)/no_macro.lef \
	  > $(LEF_COMPARE_CASE)/no_macro.log
	grep -x 'FAIL  $(LEF_COMPARE_CASE)/no_macro.lef holds no MACRO' $(LEF_COMPARE_CASE)/no_macro.log
	! $(PYTHON_EXE) scripts/compare_lef.py $(LEF_COMPARE_BASE) $(LEF_COMPARE_CASE)/none.lef \
	  > $(LEF_COMPARE_CASE)/none.log
	grep -x 'FAIL  cannot read $(LEF_COMPARE_CASE)/none.lef: No such file or directory' $(LEF_COMPARE_CASE)/none.log
	@echo "test-lef-compare: antenna changes pass, moved VDD, moved pin, size, obstruction and bad files fail"

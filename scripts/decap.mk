# =============================================================================
# decap.mk    Capacitance of the kit's decap cells in ngspice
# =============================================================================

DECAP_DIR   := $(CHECKS_DIR)/decap
DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4

# Model corner, supply and temperature of each timing corner
DECAP_CORNERS := slow:mos_ss:1.08:125 typ:mos_tt:1.20:25 fast:mos_ff:1.32:-40

.PHONY: decap-capacitance

# One small-signal run per cell and corner at 1 MHz. The simulator wants the
# kit's .spiceinit beside the deck, so each run has a folder of its own.
decap-capacitance:
	rm -rf $(DECAP_DIR) && mkdir -p $(DECAP_DIR)
	for entry in $(DECAP_CORNERS); do \
	  IFS=: read -r corner models volts degrees <<< "$$entry"; \
	  for cell in $(DECAP_CELLS); do \
	    run=$(DECAP_DIR)/$$corner-$$cell; mkdir -p $$run; \
	    cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $$run/; \
	    sed -e "s/CORNER/$$models/; s/VDD ac/$$volts ac/; s/^.temp TEMP/.temp $$degrees/; s/ CELL$$/ $$cell/" \
	      scripts/decap_capacitance.sp > $$run/deck.sp; \
	    (cd $$run && PDK=ihp-sg13g2 ngspice -b deck.sp > ngspice.log 2>&1) \
	      || { tail -n 20 $$run/ngspice.log; exit 1; }; \
	    farads=$$(sed -n 's/^capacitance = //p' $$run/ngspice.log); \
	    test -n "$$farads" || { echo "no capacitance in $$run/ngspice.log" >&2; exit 1; }; \
	    awk -v c=$$corner -v n=$$cell -v f=$$farads \
	      'BEGIN { printf "%-5s %-16s %7.2f fF\n", c, n, f * 1e15 }' >> $(DECAP_DIR)/capacitance.rpt; \
	  done; \
	done
	cat $(DECAP_DIR)/capacitance.rpt

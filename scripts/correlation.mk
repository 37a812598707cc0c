# =============================================================================
# correlation.mk    Wire RC from a routed layout, stage timing against sign-off
# =============================================================================

PYTHON_EXE ?= python3

RC_LAYOUT   ?= build/final
RC_SIGNOFF  ?= build/signoff
RC_SPEF_DIR  = $(RC_SIGNOFF)/parasitics
WIRE_RC     := flow/wire_rc.tcl
RC_SOURCE   ?= run 011 (release 1.0, commit 8b58a6c)
CORRELATION_DIR ?= build/correlation

# -----------------------------------------------------------------------------
# Wire RC
# -----------------------------------------------------------------------------

# The nominal SPEF is sign-off's typical one, so the corner scale is that of
# sign-off alone and not the difference between two extractions.
.PHONY: wire-rc
wire-rc:
	mkdir -p $(CORRELATION_DIR)
	$(PYTHON_EXE) scripts/derive_wire_rc.py \
	  --def $(RC_LAYOUT)/$(TOP).def --tech-lef $(TECH_LEF) \
	  --nominal $(RC_SPEF_DIR)/typ_1p20V_25C.spef \
	  --spef slow=$(RC_SPEF_DIR)/slow_1p08V_125C.spef \
	  --spef fast=$(RC_SPEF_DIR)/fast_1p32V_m40C.spef \
	  --emit slow --source "$(RC_SOURCE)" \
	  --out $(WIRE_RC) --csv $(CORRELATION_DIR)/wire_rc.csv

# -----------------------------------------------------------------------------
# Stage timing against sign-off
# -----------------------------------------------------------------------------
CORRELATION_STAGES ?= cts groute droute final

# $(call correlate,FOLDER,RC_FILE)
define correlate
rm -rf $(1) && mkdir -p $(1)
RC_FILE=$(2) OUT_DIR=$(1) STAGES='$(CORRELATION_STAGES)' \
  SIGNOFF_DIR=$(RC_SIGNOFF) THREADS=$(THREADS) \
  $(PNR) scripts/stage_correlation.tcl > /dev/null || { tail -n 20 $(PNR_LOG); exit 1; }
cat $(1)/correlation.txt
endef

.PHONY: correlation-before correlation-after
correlation-before:
	$(call correlate,$(CORRELATION_DIR)/before,$(PLATFORM_DIR)/setRC.tcl)

correlation-after:
	$(call correlate,$(CORRELATION_DIR)/after,$(WIRE_RC))

correlation-before: PNR_LOG = $(CORRELATION_DIR)/before.log
correlation-after:  PNR_LOG = $(CORRELATION_DIR)/after.log

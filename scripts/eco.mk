# =============================================================================
# eco.mk    Metal-only change of release 1.2 on the release 1.1 layout
# =============================================================================

ECO          := eco1
ECO_DIR      := build/$(ECO)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(wildcard eco/$(ECO)/*.patch)
ECO_DESIGN   := $(ECO_SRC)/design.json

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The frozen RTL and bench are copied and patched, never edited in place. A
# hunk that needs an offset or fuzz counts as a patch that does not apply.
$(ECO_DIR)/src.sha: FORCE
	$(call update-stamp,design.json $(RTL_FILES) $(shell find tb -type f | sort) $(ECO_PATCHES) scripts/eco_sources.py,)

$(ECO_DESIGN): $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents design.json $(RTL_FILES) $$(find tb -type f) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco sources: $$patch does not apply" >&2; rm -rf $(ECO_SRC); exit 1; }; \
	  ! grep -q -E 'offset|fuzz|FAILED' $(ECO_DIR)/patch.log \
	    || { cat $(ECO_DIR)/patch.log; echo "eco sources: $$patch applies only with offset or fuzz" >&2; rm -rf $(ECO_SRC); exit 1; }; \
	done
	$(PYTHON_EXE) scripts/eco_sources.py $(ECO_SRC)

ECO_RTL_FILES   = $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])' 2>/dev/null)
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["bench"]["files"])' 2>/dev/null)

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

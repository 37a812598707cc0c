# =============================================================================
# compact_views.mk    Release 1.6 abstract against release 1.5's
# =============================================================================

CP_LEF_REFERENCE ?= $(LP_FINAL)/$(TOP).lef
CP_LEF_GRADE     ?= $(CP_FINAL)/$(TOP).lef
CP_LEF_PINS      ?= $(CP_CHECKS)/lef_pins.txt

.PHONY: compact-lef-pins test-compact-lef-pins

# -----------------------------------------------------------------------------
# Pins of the abstract
# -----------------------------------------------------------------------------
# The smaller outline moves every pin and changes SIZE, so the two abstracts
# are held to the same pins, layers, edges and order, and the moves are only
# reported. Both files are read where they stand and are never prerequisites,
# so that this target cannot rebuild a released layout.
compact-lef-pins:
	@mkdir -p $(dir $(CP_LEF_PINS))
	$(PYTHON_EXE) scripts/compare_lef_pins.py $(CP_LEF_REFERENCE) $(CP_LEF_GRADE) > $(CP_LEF_PINS) \
	  || { cat $(CP_LEF_PINS); exit 1; }
	cat $(CP_LEF_PINS)

# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------
# Copies of the release's abstract against release 1.5's: unchanged, two
# adjacent west pins with their shapes swapped, a west pin drawn on the north
# edge in its own layer, a south pin on Metal5 and a renamed pin. Each fault
# must be the only difference found. A pin pulled 2 um into the die, a pin
# without its port, a port drawn as a PATH and a missing file fail as well.
CP_LEF_CASE        := $(CP_DIR)/tests/lef-pins
CP_LEF_SWAPPED     := s_raw_tlast s_raw_tready
CP_LEF_NORTH_PIN   := s_raw_tvalid
CP_LEF_LAYER_PIN   := core_clk
CP_LEF_RENAMED_PIN := scan_en
CP_LEF_INSIDE_PIN  := s_raw_tready
CP_LEF_PORTLESS    := core_rst_n
CP_LEF_PATH_PIN    := m_luma_tlast

# $(call cp-lef-pins-case,NAME)
cp-lef-pins-case = $(PYTHON_EXE) scripts/compare_lef_pins.py $(CP_LEF_REFERENCE) $(CP_LEF_CASE)/$(1).lef \
  > $(CP_LEF_CASE)/$(1).log

# $(call cp-lef-pin-lines,PIN): sed address of the lines of one pin
cp-lef-pin-lines = /^  PIN $(1)$$/,/^  END $(1)$$/

test-compact-lef-pins:
	rm -rf $(CP_LEF_CASE) && mkdir -p $(CP_LEF_CASE)
	cp $(CP_LEF_GRADE) $(CP_LEF_CASE)/clean.lef
	$(call cp-lef-pins-case,clean) || { cat $(CP_LEF_CASE)/clean.log; exit 1; }
	grep -x 'FIGURE lef_pin_differences 0' $(CP_LEF_CASE)/clean.log

# Order
	first=$$(sed -n '$(call cp-lef-pin-lines,$(word 1,$(CP_LEF_SWAPPED))) s/^ *RECT  *//p' $(CP_LEF_CASE)/clean.lef); \
	second=$$(sed -n '$(call cp-lef-pin-lines,$(word 2,$(CP_LEF_SWAPPED))) s/^ *RECT  *//p' $(CP_LEF_CASE)/clean.lef); \
	test -n "$$first" -a -n "$$second" && \
	sed -e "$(call cp-lef-pin-lines,$(word 1,$(CP_LEF_SWAPPED))) s/^\( *RECT  *\).*/\1$$second/" \
	  -e "$(call cp-lef-pin-lines,$(word 2,$(CP_LEF_SWAPPED))) s/^\( *RECT  *\).*/\1$$first/" \
	  $(CP_LEF_CASE)/clean.lef > $(CP_LEF_CASE)/swapped.lef
	! $(call cp-lef-pins-case,swapped)
	grep -x 'FAIL  order along the west edge (by y) differs at 2 of 29 places' $(CP_LEF_CASE)/swapped.log
	grep -x '        $(word 1,$(CP_LEF_SWAPPED)): place 25 in reference, 26 in grade' $(CP_LEF_CASE)/swapped.log
	grep -x 'FIGURE lef_pin_differences 1' $(CP_LEF_CASE)/swapped.log

# Edge
	height=$$(sed -n 's/^  SIZE .* BY \(.*\) ;$$/\1/p' $(CP_LEF_CASE)/clean.lef); \
	shape=$$(awk -v height=$$height 'BEGIN { printf "100 %.2f 100.3 %.2f ;", height - 1, height }'); \
	sed "$(call cp-lef-pin-lines,$(CP_LEF_NORTH_PIN)) s/^\( *RECT  *\).*/\1$$shape/" \
	  $(CP_LEF_CASE)/clean.lef > $(CP_LEF_CASE)/north.lef
	! $(call cp-lef-pins-case,north)
	grep -x 'FAIL  pin $(CP_LEF_NORTH_PIN): west edge in reference, north edge in grade' $(CP_LEF_CASE)/north.log
	grep -x 'FIGURE lef_pin_differences 1' $(CP_LEF_CASE)/north.log

# Layer
	sed '$(call cp-lef-pin-lines,$(CP_LEF_LAYER_PIN)) s/^\( *LAYER \)Metal4 ;$$/\1Metal5 ;/' \
	  $(CP_LEF_CASE)/clean.lef > $(CP_LEF_CASE)/layer.lef
	! $(call cp-lef-pins-case,layer)
	grep -x 'FAIL  pin $(CP_LEF_LAYER_PIN): layers Metal4 in reference, Metal5 in grade' $(CP_LEF_CASE)/layer.log
	grep -x 'FIGURE lef_pin_differences 1' $(CP_LEF_CASE)/layer.log

# Names
	sed -e 's/^  PIN $(CP_LEF_RENAMED_PIN)$$/&_renamed/' -e 's/^  END $(CP_LEF_RENAMED_PIN)$$/&_renamed/' \
	  $(CP_LEF_CASE)/clean.lef > $(CP_LEF_CASE)/renamed.lef
	! $(call cp-lef-pins-case,renamed)
	grep -x 'FAIL  pin $(CP_LEF_RENAMED_PIN) only in reference' $(CP_LEF_CASE)/renamed.log
	grep -x 'FAIL  pin $(CP_LEF_RENAMED_PIN)_renamed only in grade' $(CP_LEF_CASE)/renamed.log
	grep -x 'FIGURE lef_pin_differences 2' $(CP_LEF_CASE)/renamed.log

# Shape on no edge
	sed '$(call cp-lef-pin-lines,$(CP_LEF_INSIDE_PIN)) s/RECT  0 \(.*\) 1 \(.*\) ;/RECT  2 \1 3 \2 ;/' \
	  $(CP_LEF_CASE)/clean.lef > $(CP_LEF_CASE)/inside.lef
	! $(call cp-lef-pins-case,inside)
	grep -E -x 'FAIL  grade: pin $(CP_LEF_INSIDE_PIN): RECT 2 [0-9.]+ 3 [0-9.]+ on Metal3 is on no edge' \
	  $(CP_LEF_CASE)/inside.log
	grep -x 'FIGURE lef_pin_differences 1' $(CP_LEF_CASE)/inside.log

# Pin without port
	sed '$(call cp-lef-pin-lines,$(CP_LEF_PORTLESS)) { /^    PORT$$/,/^    END$$/d }' \
	  $(CP_LEF_CASE)/clean.lef > $(CP_LEF_CASE)/portless.lef
	! $(call cp-lef-pins-case,portless)
	grep -x 'FAIL  grade: pin $(CP_LEF_PORTLESS) has no port shape' $(CP_LEF_CASE)/portless.log
	grep -x 'FIGURE lef_pin_differences 1' $(CP_LEF_CASE)/portless.log

# Unreadable files
	sed '$(call cp-lef-pin-lines,$(CP_LEF_PATH_PIN)) s/^\( *\)RECT  /\1PATH /' \
	  $(CP_LEF_CASE)/clean.lef > $(CP_LEF_CASE)/path.lef
	! $(call cp-lef-pins-case,path)
	grep -E -x 'FAIL  $(CP_LEF_CASE)/path.lef: pin $(CP_LEF_PATH_PIN): cannot judge PATH [0-9. ]+ in a port' \
	  $(CP_LEF_CASE)/path.log
	! grep -q '^FIGURE' $(CP_LEF_CASE)/path.log
	! $(call cp-lef-pins-case,none)
	grep -x 'FAIL  cannot read $(CP_LEF_CASE)/none.lef: No such file or directory' $(CP_LEF_CASE)/none.log
	tail -n 1 $(CP_LEF_CASE)/none.log | grep -q '^lef pins: FAIL, cannot compare'
	@echo "test-compact-lef-pins: the copy passes, swapped, moved, relayered and renamed pins fail," \
	  "and so do a pin off the edges, a pin without port, a PATH and a missing file"

# =============================================================================
# spares.mk    Spare cell list of the hand-off set
# =============================================================================

SPARES_DIR  := $(CHECKS_DIR)/spares
SPARES_LIST := $(SPARES_DIR)/spares.txt
SPARES_CASE := $(CHECKS_DIR)/tests/spares

# --use marks each spare as used or free, for a layout with a change on them
SPARE_LIST_OPTIONS ?=

.PHONY: spare-list test-spare-list

spare-list: $(FINAL_DEF)
	@mkdir -p $(SPARES_DIR)
	$(PYTHON_EXE) scripts/spare_list.py $(SPARE_LIST_OPTIONS) $< $(SPARES_LIST)

$(HANDOFF)/$(TOP)_spares.txt: spare-list
	@mkdir -p $(@D)
	cp $(SPARES_LIST) $@

handoff: $(HANDOFF)/$(TOP)_spares.txt

# A small DEF with two spares must give both. The same DEF without them, and
# with one name that lacks its number, must fail and write no list.
test-spare-list:
	rm -rf $(SPARES_CASE) && mkdir -p $(SPARES_CASE)
	printf '%s\n' 'VERSION 5.8 ;' 'DESIGN spares_case ;' 'UNITS DISTANCE MICRONS 1000 ;' \
	  'COMPONENTS 3 ;' \
	  '    - spare_output_mux2_1_0 sg13g2_mux2_1 + PLACED ( 1587840 597240 ) N ;' \
	  '    - spare_luma_filter_tielo_3 sg13g2_tielo + PLACED ( 906240 510300 ) FS ;' \
	  '    - u_output.stream_q sg13g2_dfrbpq_1 + PLACED ( 1600320 597240 ) N ;' \
	  'END COMPONENTS' 'END DESIGN' > $(SPARES_CASE)/clean.def
	$(PYTHON_EXE) scripts/spare_list.py $(SPARES_CASE)/clean.def $(SPARES_CASE)/clean.txt \
	  > $(SPARES_CASE)/clean.log
	grep -x 'FIGURE spare_cells 2' $(SPARES_CASE)/clean.log
	grep -q -E '^spare_luma_filter_tielo_3 +sg13g2_tielo +luma_filter +906.24 +510.30 +FS$$' \
	  $(SPARES_CASE)/clean.txt
	sed 's/ spare_/ logic_/' $(SPARES_CASE)/clean.def > $(SPARES_CASE)/none.def
	! $(PYTHON_EXE) scripts/spare_list.py $(SPARES_CASE)/none.def $(SPARES_CASE)/none.txt \
	  2> $(SPARES_CASE)/none.err
	grep -x 'spare list: no spare cell in $(SPARES_CASE)/none.def' $(SPARES_CASE)/none.err
	sed 's/spare_output_mux2_1_0/spare_output_mux2_1/' $(SPARES_CASE)/clean.def > $(SPARES_CASE)/garbled.def
	! $(PYTHON_EXE) scripts/spare_list.py $(SPARES_CASE)/garbled.def $(SPARES_CASE)/garbled.txt \
	  2> $(SPARES_CASE)/garbled.err
	grep -x 'spare list: spare_output_mux2_1 (sg13g2_mux2_1) is not spare_<island>_mux2_1_<n>' \
	  $(SPARES_CASE)/garbled.err
	test ! -e $(SPARES_CASE)/none.txt -a ! -e $(SPARES_CASE)/garbled.txt

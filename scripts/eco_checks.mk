# =============================================================================
# eco_checks.mk    Base, mask and connection checks of the ECO
# =============================================================================

# The record that the ECO's base check reads is release 1.1's. make
# release-record writes one record from a build; its defaults are release
# 1.1's, and those of releases 1.2 to 1.6 are given on the command line
# (see below).
RELEASE        ?= 1.1
RELEASE_COMMIT ?= 89bdf5f
RELEASE_RECORD  = eco/release-$(RELEASE).sha256
RELEASE_ROOT   ?= .
RECORD_FINAL   ?= build/final
RECORD_HANDOFF ?= build/handoff

# Every release that make signoff holds to its record
RELEASE_RECORDS := eco/release-1.1.sha256 eco/release-1.2.sha256 eco/release-1.3.sha256 \
                   eco/release-1.4.sha256 eco/release-1.5.sha256 eco/release-1.6.sha256

ECO_CHECKS = $(ECO_DIR)/checks
BASE_GDS  ?= build/final/$(TOP).gds
BASE_DEF  ?= build/final/$(TOP).def
ECO_GDS   ?= $(ECO_DIR)/final/$(TOP).gds
ECO_DEF   ?= $(ECO_DIR)/final/$(TOP).def

BASE_CHECK_CASE  = $(CHECKS_DIR)/tests/base-check
GDS_MASKS_CASE   = $(CHECKS_DIR)/tests/gds-masks
SPARE_USE_CASE   = $(CHECKS_DIR)/tests/spare-use
ECO_CHANGE_CASE  = $(CHECKS_DIR)/tests/eco-change-list
FLIP_BYTE        = $(PYTHON_EXE) -c 'import sys; f = open(sys.argv[1], "r+b"); f.seek(int(sys.argv[2])); \
                   b = f.read(1); f.seek(-1, 1); f.write(bytes([b[0] ^ 1]))'

.PHONY: release-record base-check test-base-check test-base-check-gds gds-masks test-gds-masks \
        spare-use test-spare-list-used eco-change-list test-eco-change-list

# -----------------------------------------------------------------------------
# Release record and base comparison
# -----------------------------------------------------------------------------
# The hand-off set is the one that the hand-off's own SHA256SUMS lists, and
# those sums must still hold before they are recorded. The final GDS equals
# the hand-off copy, and it is the file that the mask comparison reads.
# Release 1.2: make release-record RELEASE=1.2 RELEASE_COMMIT=9d7d3be
#   RECORD_FINAL=build/eco1/final RECORD_HANDOFF=build/eco1/handoff
# Release 1.3: make release-record RELEASE=1.3 RELEASE_COMMIT=d2e9d57
#   RECORD_FINAL=build/g148/final RECORD_HANDOFF=build/g148/handoff
# Release 1.4: make release-record RELEASE=1.4 RELEASE_COMMIT=ac6c9a3
#   RECORD_FINAL=build/wide/final RECORD_HANDOFF=build/wide/handoff
# Release 1.5: make release-record RELEASE=1.5 RELEASE_COMMIT=4f7d607
#   RECORD_FINAL=build/low_power/final RECORD_HANDOFF=build/low_power/handoff
# Release 1.6: make release-record RELEASE=1.6 RELEASE_COMMIT=5b30937
#   RECORD_FINAL=build/compact/final RECORD_HANDOFF=build/compact/handoff
release-record:
	test -s $(RELEASE_ROOT)/$(RECORD_HANDOFF)/SHA256SUMS -a -s $(RELEASE_ROOT)/$(RECORD_HANDOFF)/MANIFEST.txt
	cd $(RELEASE_ROOT)/$(RECORD_HANDOFF) && sha256sum --quiet --strict -c SHA256SUMS
	commit=$$(sed -n 's/^# .* sources of commit \([^ ]*\)$$/\1/p' $(RELEASE_ROOT)/$(RECORD_HANDOFF)/MANIFEST.txt); \
	test -n "$$commit"; \
	{ echo "# Release $(RELEASE) record (release commit $(RELEASE_COMMIT)), written by make release-record from the build of commit $$commit"; \
	  echo "# SHA-256 of the final GDS, DEF and database and of the hand-off set, paths from the project root"; \
	  cd $(RELEASE_ROOT) && sha256sum $(RECORD_FINAL)/$(TOP).gds $(RECORD_FINAL)/$(TOP).def $(RECORD_FINAL)/$(TOP).odb \
	    $$(awk '{ print "$(RECORD_HANDOFF)/" $$2 }' $(RECORD_HANDOFF)/SHA256SUMS); } > $(RELEASE_RECORD).part
	mv $(RELEASE_RECORD).part $(RELEASE_RECORD)
	$(PYTHON_EXE) scripts/check_release_sums.py $(RELEASE_RECORD) --root $(RELEASE_ROOT)

# Every release record against this build, each report kept; all are run
# before the target fails
.PHONY: release-checks test-release-record
release-checks:
	@mkdir -p $(CHECKS_DIR)
	status=0; for record in $(RELEASE_RECORDS); do \
	  $(PYTHON_EXE) scripts/check_release_sums.py $$record > $(CHECKS_DIR)/$$(basename $$record .sha256).txt \
	    || status=1; tail -n 1 $(CHECKS_DIR)/$$(basename $$record .sha256).txt; done; exit $$status

# Release 1.2's record against copies of its own files, equal and then with
# one byte of the GDS changed, and against release 1.1's files in their place
RECORD_CASE = $(CHECKS_DIR)/tests/release-record
test-release-record:
	rm -rf $(RECORD_CASE) && mkdir -p $(RECORD_CASE)/equal $(RECORD_CASE)/changed $(RECORD_CASE)/older
	for file in $$(awk '!/^#/ { print $$2 }' eco/release-1.2.sha256); do \
	  mkdir -p $(RECORD_CASE)/equal/$$(dirname $$file) && cp $$file $(RECORD_CASE)/equal/$$file; done
	$(PYTHON_EXE) scripts/check_release_sums.py eco/release-1.2.sha256 --root $(RECORD_CASE)/equal \
	  > $(RECORD_CASE)/equal.log
	grep -x 'FIGURE release_files_differing 0' $(RECORD_CASE)/equal.log
	cp -r $(RECORD_CASE)/equal/build $(RECORD_CASE)/changed/
	$(FLIP_BYTE) $(RECORD_CASE)/changed/build/eco1/final/$(TOP).gds 4096
	! $(PYTHON_EXE) scripts/check_release_sums.py eco/release-1.2.sha256 --root $(RECORD_CASE)/changed \
	  > $(RECORD_CASE)/changed.log
	grep -q -E '^FAIL  build/eco1/final/$(TOP).gds +recorded [0-9a-f]{12}  built [0-9a-f]{12}$$' $(RECORD_CASE)/changed.log
	grep -x 'FIGURE release_files_differing 1' $(RECORD_CASE)/changed.log
	cp -r $(RECORD_CASE)/equal/build $(RECORD_CASE)/older/
	cp build/final/$(TOP).gds build/final/$(TOP).def build/final/$(TOP).odb $(RECORD_CASE)/older/build/eco1/final/
	! $(PYTHON_EXE) scripts/check_release_sums.py eco/release-1.2.sha256 --root $(RECORD_CASE)/older \
	  > $(RECORD_CASE)/older.log
	grep -x 'FIGURE release_files_differing 3' $(RECORD_CASE)/older.log
	@echo "test-release-record: equal copies pass, one changed byte and release 1.1's layout fail"

base-check:
	@mkdir -p $(ECO_CHECKS)
	$(PYTHON_EXE) scripts/check_release_sums.py $(RELEASE_RECORD) | tee $(ECO_CHECKS)/base.txt

# Small stand-in files: equal ones pass, and one changed byte of the GDS, a
# missing file, a garbled line and a record without files each fail
test-base-check:
	rm -rf $(BASE_CHECK_CASE) && mkdir -p $(BASE_CHECK_CASE)/build/final $(BASE_CHECK_CASE)/build/handoff
	printf 'GDS stand-in\0\1\2\3 of the final layout\n' > $(BASE_CHECK_CASE)/build/final/$(TOP).gds
	printf 'DESIGN $(TOP) ;\nEND DESIGN\n' > $(BASE_CHECK_CASE)/build/final/$(TOP).def
	printf 'library ($(TOP)_typ) { }\n' > $(BASE_CHECK_CASE)/build/handoff/$(TOP)_typ.lib
	{ echo '# stand-in record'; cd $(BASE_CHECK_CASE) && sha256sum build/final/$(TOP).gds \
	  build/handoff/$(TOP)_typ.lib build/final/$(TOP).def; } > $(BASE_CHECK_CASE)/record.sha256
	$(PYTHON_EXE) scripts/check_release_sums.py $(BASE_CHECK_CASE)/record.sha256 --root $(BASE_CHECK_CASE) \
	  > $(BASE_CHECK_CASE)/equal.log
	grep -x 'FIGURE release_files_differing 0' $(BASE_CHECK_CASE)/equal.log
	$(FLIP_BYTE) $(BASE_CHECK_CASE)/build/final/$(TOP).gds 14
	! $(PYTHON_EXE) scripts/check_release_sums.py $(BASE_CHECK_CASE)/record.sha256 --root $(BASE_CHECK_CASE) \
	  > $(BASE_CHECK_CASE)/changed.log
	grep -q -E '^FAIL  build/final/$(TOP).gds +recorded [0-9a-f]{12}  built [0-9a-f]{12}$$' $(BASE_CHECK_CASE)/changed.log
	grep -x 'FIGURE release_files_differing 1' $(BASE_CHECK_CASE)/changed.log
	tail -n 1 $(BASE_CHECK_CASE)/changed.log | grep -q '^release sums: FAIL'
	$(FLIP_BYTE) $(BASE_CHECK_CASE)/build/final/$(TOP).gds 14
	rm $(BASE_CHECK_CASE)/build/handoff/$(TOP)_typ.lib
	! $(PYTHON_EXE) scripts/check_release_sums.py $(BASE_CHECK_CASE)/record.sha256 --root $(BASE_CHECK_CASE) \
	  > $(BASE_CHECK_CASE)/missing.log
	grep -q '^FAIL  build/handoff/$(TOP)_typ.lib .*cannot read' $(BASE_CHECK_CASE)/missing.log
	grep -v '_typ.lib' $(BASE_CHECK_CASE)/record.sha256 > $(BASE_CHECK_CASE)/garbled.sha256
	echo 'ff3428e6  build/final/$(TOP).gds' >> $(BASE_CHECK_CASE)/garbled.sha256
	! $(PYTHON_EXE) scripts/check_release_sums.py $(BASE_CHECK_CASE)/garbled.sha256 --root $(BASE_CHECK_CASE) \
	  > $(BASE_CHECK_CASE)/garbled.log
	grep -q '^FAIL  .*garbled.sha256:4: not a sha256sum line' $(BASE_CHECK_CASE)/garbled.log
	echo '# stand-in record without files' > $(BASE_CHECK_CASE)/empty.sha256
	! $(PYTHON_EXE) scripts/check_release_sums.py $(BASE_CHECK_CASE)/empty.sha256 --root $(BASE_CHECK_CASE) \
	  > $(BASE_CHECK_CASE)/empty.log
	grep -q '^FAIL  .*empty.sha256 lists no file' $(BASE_CHECK_CASE)/empty.log

# The same with a copy of the built GDS, which CI does not have
test-base-check-gds:
	test -s $(BASE_GDS)
	rm -rf $(BASE_CHECK_CASE)-gds && mkdir -p $(BASE_CHECK_CASE)-gds/build/final
	cp $(BASE_GDS) $(BASE_CHECK_CASE)-gds/build/final/$(TOP).gds
	cd $(BASE_CHECK_CASE)-gds && sha256sum build/final/$(TOP).gds > record.sha256
	$(PYTHON_EXE) scripts/check_release_sums.py $(BASE_CHECK_CASE)-gds/record.sha256 \
	  --root $(BASE_CHECK_CASE)-gds > $(BASE_CHECK_CASE)-gds/equal.log
	$(FLIP_BYTE) $(BASE_CHECK_CASE)-gds/build/final/$(TOP).gds 1000000
	! $(PYTHON_EXE) scripts/check_release_sums.py $(BASE_CHECK_CASE)-gds/record.sha256 \
	  --root $(BASE_CHECK_CASE)-gds > $(BASE_CHECK_CASE)-gds/changed.log
	grep -q '^FAIL  build/final/$(TOP).gds ' $(BASE_CHECK_CASE)-gds/changed.log
	rm $(BASE_CHECK_CASE)-gds/build/final/$(TOP).gds

# -----------------------------------------------------------------------------
# Masks of the two layouts
# -----------------------------------------------------------------------------
gds-masks:
	$(PYTHON_EXE) scripts/gds_masks.py --jobs $(THREADS) $(BASE_GDS) $(ECO_GDS) $(ECO_CHECKS)/masks.txt

# Drawn pairs: a Metal3 change and a new via pass, a TopMetal1 shape, an Activ
# shape, a wider GatPoly and a moved cell fail
test-gds-masks:
	$(PYTHON_EXE) tests/cases/gds_masks_pairs.py $(GDS_MASKS_CASE)

# -----------------------------------------------------------------------------
# Spares in use
# -----------------------------------------------------------------------------
SPARE_USE_DEF ?= $(ECO_DEF)

spare-use:
	@mkdir -p $(ECO_CHECKS)
	$(PYTHON_EXE) scripts/spare_list.py --use $(SPARE_USE_DEF) $(ECO_CHECKS)/spares.txt \
	  | tee $(ECO_CHECKS)/spares.out

# One spare mux on logic nets is used, the scan flop on the chain is not. With
# its D pin and a tie net moved to logic, the flop and that tie cell are used
# too. Without NETS the marked list must fail, and the plain one still passes.
test-spare-list-used:
	rm -rf $(SPARE_USE_CASE) && mkdir -p $(SPARE_USE_CASE)
	$(PYTHON_EXE) scripts/spare_list.py --use tests/cases/spare_use.def $(SPARE_USE_CASE)/one.txt \
	  > $(SPARE_USE_CASE)/one.log
	grep -x 'FIGURE spare_cells_used 1' $(SPARE_USE_CASE)/one.log
	grep -x 'FIGURE spare_cells_free 6' $(SPARE_USE_CASE)/one.log
	grep -q -E '^used  spare_output_mux2_1_0 +A0 on u_output.order$$' $(SPARE_USE_CASE)/one.log
	grep -q -E '^free  output +mux2_1 +1 of +2$$' $(SPARE_USE_CASE)/one.log
	grep -q -E '^spare_output_mux2_1_0 +sg13g2_mux2_1 +output .* N +used$$' $(SPARE_USE_CASE)/one.txt
	grep -q -E '^spare_output_sdfrbpq_1_0 +sg13g2_sdfrbpq_1 +output .* FN +free$$' $(SPARE_USE_CASE)/one.txt
	sed -e 's/( spare_output_sdfrbpq_1_0 D ) //' \
	  -e 's/( spare_output_mux2_1_0 A0 )/& ( spare_output_sdfrbpq_1_0 D )/' \
	  -e 's/( spare_chroma_inv_2_0 A )/& ( _31296_ A )/' tests/cases/spare_use.def > $(SPARE_USE_CASE)/three.def
	$(PYTHON_EXE) scripts/spare_list.py --use $(SPARE_USE_CASE)/three.def $(SPARE_USE_CASE)/three.txt \
	  > $(SPARE_USE_CASE)/three.log
	grep -x 'FIGURE spare_cells_used 3' $(SPARE_USE_CASE)/three.log
	grep -q -E '^used  spare_output_sdfrbpq_1_0 +D on u_output.order$$' $(SPARE_USE_CASE)/three.log
	grep -q -E '^used  spare_chroma_tielo_0 +spare_chroma_tielo_0_y reaches _31296_ A$$' $(SPARE_USE_CASE)/three.log
	sed '/^NETS/,/^END NETS/d' tests/cases/spare_use.def > $(SPARE_USE_CASE)/no_nets.def
	! $(PYTHON_EXE) scripts/spare_list.py --use $(SPARE_USE_CASE)/no_nets.def $(SPARE_USE_CASE)/no_nets.txt \
	  2> $(SPARE_USE_CASE)/no_nets.err
	grep -x 'spare list: $(SPARE_USE_CASE)/no_nets.def has no NETS section' $(SPARE_USE_CASE)/no_nets.err
	test ! -e $(SPARE_USE_CASE)/no_nets.txt
	$(PYTHON_EXE) scripts/spare_list.py $(SPARE_USE_CASE)/no_nets.def $(SPARE_USE_CASE)/plain.txt \
	  | grep -x 'FIGURE spare_cells 7'

# -----------------------------------------------------------------------------
# Pin changes of the ECO
# -----------------------------------------------------------------------------
eco-change-list:
	@mkdir -p $(ECO_CHECKS)
	$(PYTHON_EXE) scripts/eco_change_list.py $(BASE_DEF) $(ECO_DEF) $(ECO_CHECKS)/changes.txt \
	  | tee $(ECO_CHECKS)/changes.out

# Moved pins pass with their figures. An added cell, a moved cell and a
# changed master each fail.
test-eco-change-list:
	rm -rf $(ECO_CHANGE_CASE) && mkdir -p $(ECO_CHANGE_CASE)
	$(PYTHON_EXE) scripts/eco_change_list.py tests/cases/eco_change_base.def tests/cases/eco_change_eco.def \
	  $(ECO_CHANGE_CASE)/moved.txt > $(ECO_CHANGE_CASE)/moved.log
	grep -x 'FIGURE cells_changed 2' $(ECO_CHANGE_CASE)/moved.log
	grep -x 'FIGURE pins_moved 3' $(ECO_CHANGE_CASE)/moved.log
	grep -x 'FIGURE nets_created 1' $(ECO_CHANGE_CASE)/moved.log
	grep -q -E '^spare_output_mux2_1_0 +sg13g2_mux2_1 +output +A0 +spare_output_tielo_5_y +u_output.order\\\[0\\\]$$' \
	  $(ECO_CHANGE_CASE)/moved.txt
	$(PYTHON_EXE) scripts/eco_change_list.py tests/cases/eco_change_base.def tests/cases/eco_change_base.def \
	  $(ECO_CHANGE_CASE)/same.txt | grep -x 'FIGURE pins_moved 0'
	sed -e 's/^COMPONENTS 5 ;/COMPONENTS 6 ;/' \
	  -e 's/^END COMPONENTS/    - spare_output_buf_4_9 sg13g2_buf_4 + PLACED ( 34560 3780 ) N ;\nEND COMPONENTS/' \
	  tests/cases/eco_change_eco.def > $(ECO_CHANGE_CASE)/added.def
	! $(PYTHON_EXE) scripts/eco_change_list.py tests/cases/eco_change_base.def $(ECO_CHANGE_CASE)/added.def \
	  $(ECO_CHANGE_CASE)/added.txt > $(ECO_CHANGE_CASE)/added.log
	grep -x 'FAIL  component spare_output_buf_4_9 (sg13g2_buf_4) was added' $(ECO_CHANGE_CASE)/added.log
	sed 's/( 14400 3780 ) FS/( 14880 3780 ) FS/' tests/cases/eco_change_eco.def > $(ECO_CHANGE_CASE)/placed.def
	! $(PYTHON_EXE) scripts/eco_change_list.py tests/cases/eco_change_base.def $(ECO_CHANGE_CASE)/placed.def \
	  $(ECO_CHANGE_CASE)/placed.txt > $(ECO_CHANGE_CASE)/placed.log
	grep -x 'FAIL  component spare_output_tielo_5 moved from PLACED 14400 3780 FS to PLACED 14880 3780 FS' \
	  $(ECO_CHANGE_CASE)/placed.log
	sed 's/ sg13g2_inv_1 / sg13g2_inv_2 /' tests/cases/eco_change_eco.def > $(ECO_CHANGE_CASE)/master.def
	! $(PYTHON_EXE) scripts/eco_change_list.py tests/cases/eco_change_base.def $(ECO_CHANGE_CASE)/master.def \
	  $(ECO_CHANGE_CASE)/master.txt > $(ECO_CHANGE_CASE)/master.log
	grep -x 'FAIL  component _24877_ changed master from sg13g2_inv_1 to sg13g2_inv_2' $(ECO_CHANGE_CASE)/master.log

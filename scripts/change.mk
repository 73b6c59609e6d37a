# ============================================================================
# change.mk : metal-only change on the base layout
# ============================================================================

BASE_DIR      ?= $(PNR_DIR)
CHANGE_DIR    ?= $(BUILD)/change
CHANGE_EDIT   ?=
CHANGE_RECORD ?= tools/released_base.txt
CHANGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
BASE_RECORD   := tools/released_base.txt

.PHONY: change change-gds change-signoff change-selftest base-record

# ----------------------------------------------------------------------------
# Base and its checksum
# ----------------------------------------------------------------------------
# The base of the build is remade by make when its inputs change; another
# folder (a scratch copy) is taken as it stands.
CHANGE_BASE_FILES = $(if $(filter $(abspath $(PNR_DIR)),$(abspath $(BASE_DIR))), \
                      $(PNR_DIR)/final.done $(PNR_DIR)/final.gds, \
                      $(addprefix $(BASE_DIR)/,final.odb final.def final.gds))

# Kit files that the flow and the GDS merge read
CHANGE_KIT = $(TECH_LEF) $(KIT_CELL_LEF) $(CELL_GDS) $(KIT_SRAM_LEF) $(SRAM_GDS) $(KIT_SRAM) $(SLOW_CELLS) \
             $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(LAYER_MAP)

base_sum = $(CHANGE_PYTHON) scripts/base_checksum.py sum --def $(1) --gds $(2) \
             --kit $(CHANGE_KIT) --pnr-version "$(PNR_VERSION)" --klayout-version "$$(klayout -v)"

# The record is written once, from the build that is released.
$(BASE_RECORD):
	@echo "change: no record of the released base in $@; make base-record writes it from the release build"
	@exit 1

base-record: $(PNR_DIR)/final.done $(PNR_DIR)/final.gds
	{ echo "# Released base: written by make base-record (scripts/base_checksum.py) from $(PNR_DIR)"; \
	  $(call base_sum,$(PNR_DIR)/final.def,$(PNR_DIR)/final.gds); } > $(BASE_RECORD).new
	mv $(BASE_RECORD).new $(BASE_RECORD)
	cat $(BASE_RECORD)

# ----------------------------------------------------------------------------
# RTL and testbench of the change
# ----------------------------------------------------------------------------
# A change that needs new RTL or tests brings them as patches in eco/, which
# are applied in name order to a copy of rtl/ and tb/. The copy is not
# synthesized here.
CHANGE_PATCHES = $(sort $(wildcard eco/*.patch))

$(CHANGE_DIR)/source.done: $(CHANGE_PATCHES) $(shell find rtl tb -type f)
	rm -rf $(CHANGE_DIR)/source $@
	mkdir -p $(CHANGE_DIR)/source
	cp -r rtl tb $(CHANGE_DIR)/source/
	@if [ -z "$(CHANGE_PATCHES)" ]; then \
	  echo "change: no patch in eco/, so the RTL and testbench are the base's" | tee $(CHANGE_DIR)/source.log; \
	else \
	  : > $(CHANGE_DIR)/source.log; \
	  for patch in $(CHANGE_PATCHES); do \
	    echo "change: applying $$patch" | tee -a $(CHANGE_DIR)/source.log; \
	    patch -p1 --batch --forward -d $(CHANGE_DIR)/source < $$patch >> $(CHANGE_DIR)/source.log 2>&1 \
	      || { tail -20 $(CHANGE_DIR)/source.log; exit 1; }; \
	  done; \
	fi
	touch $@

# ----------------------------------------------------------------------------
# Change stage
# ----------------------------------------------------------------------------
# The base must give the released checksum before the stage reads it, and
# the stage checks the components of the database against it again.
change: $(CHANGE_DIR)/change.done

$(CHANGE_DIR)/change.done: $(CHANGE_EDIT) $(CHANGE_BASE_FILES) $(CHANGE_RECORD) $(CHANGE_DIR)/source.done \
                           flow/change.tcl flow/common.tcl flow/settings.tcl scripts/base_checksum.py
	@test -n "$(CHANGE_EDIT)" || { echo "change: give the edit file as CHANGE_EDIT=FILE"; exit 1; }
	rm -f $@ $(addprefix $(CHANGE_DIR)/,change.odb change.rpt final.def final.v final_power.v final_max.spef \
	  final_min.spef final.gds rerouted_nets.txt)
	cp $(CHANGE_EDIT) $(CHANGE_DIR)/edit.txt
	$(call base_sum,$(BASE_DIR)/final.def,$(BASE_DIR)/final.gds) > $(CHANGE_DIR)/base_checksum.txt
	$(CHANGE_PYTHON) scripts/base_checksum.py compare $(CHANGE_RECORD) $(CHANGE_DIR)/base_checksum.txt \
	  | tee $(CHANGE_DIR)/base_check.log; test $${PIPESTATUS[0]} -eq 0
	@echo "stage change"
	$(call pnr_script,flow/change.tcl,$(CHANGE_DIR)/change.log,PNR_RESULTS=$(CHANGE_DIR) \
	  PNR_CHANGE_EDIT=$(CHANGE_DIR)/edit.txt PNR_CHANGE_BASE=$(BASE_DIR)/final.odb \
	  PNR_CHANGE_BASE_DEF=$(BASE_DIR)/final.def \
	  PNR_CHANGE_COMPONENTS=$$(awk '$$1 == "def_components" { print $$2 }' $(CHANGE_RECORD)))
	@grep -E '^change ' $(CHANGE_DIR)/change.log
	touch $@

# ----------------------------------------------------------------------------
# GDS of the change
# ----------------------------------------------------------------------------
# The same merge as the base's GDS, on the change's DEF. Its components and
# base layers must still give the released checksum.
change-gds: $(CHANGE_DIR)/final.gds

$(CHANGE_DIR)/final.gds: $(CHANGE_DIR)/change.done flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=$(abspath $(CHANGE_DIR)/final.def) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(abspath $(SRAM_LEF))" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" \
	  -rd map_file=$(LAYER_MAP) -rd top=tonale_mss -rd out=$(abspath $(CHANGE_DIR)/final_new.gds) \
	  > $(CHANGE_DIR)/gds.log 2>&1 || { tail -20 $(CHANGE_DIR)/gds.log; exit 1; }
	@tail -2 $(CHANGE_DIR)/gds.log
	$(call base_sum,$(CHANGE_DIR)/final.def,$(CHANGE_DIR)/final_new.gds) > $(CHANGE_DIR)/change_checksum.txt
	$(CHANGE_PYTHON) scripts/base_checksum.py compare $(CHANGE_RECORD) $(CHANGE_DIR)/change_checksum.txt \
	  --what "the change" | tee $(CHANGE_DIR)/change_check.log; test $${PIPESTATUS[0]} -eq 0
	mv $(CHANGE_DIR)/final_new.gds $@

# ----------------------------------------------------------------------------
# Sign-off of the change
# ----------------------------------------------------------------------------
change-signoff: $(CHANGE_DIR)/final.gds
	signoff run signoff/tonale_mss_change.toml -j $(SIGNOFF_CORES) -D base=$(BASE_DIR) -D change=$(CHANGE_DIR) \
	  --out $(CHANGE_DIR)/signoff $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Refusals of the stage
# ----------------------------------------------------------------------------
# Each case runs the stage on a scratch copy of the base and must stop with
# its own refusal, exactly once, before anything is routed or written: an
# edit that adds a cell, one that resizes a cell, one that names a spare
# that does not exist, and a record with one digit of the base's checksum
# changed. The edit cases get a record of the scratch base itself, so that
# they pass the checksum and reach the database.
CHANGE_SELFTEST_DIR ?= $(BUILD)/change_selftest

define change_refused
	! $(MAKE) --no-print-directory change BASE_DIR=$(CHANGE_SELFTEST_DIR)/base CHANGE_DIR=$(CHANGE_SELFTEST_DIR)/$(1) \
	  CHANGE_EDIT=$(CHANGE_SELFTEST_DIR)/$(2) CHANGE_RECORD=$(CHANGE_SELFTEST_DIR)/$(3) \
	  > $(CHANGE_SELFTEST_DIR)/$(1).log 2>&1
	test $$(grep -c '^change: refused: ' $(CHANGE_SELFTEST_DIR)/$(1)/$(4)) -eq 1
	grep -F "change: refused: $(5)" $(CHANGE_SELFTEST_DIR)/$(1)/$(4)
	test ! -e $(CHANGE_SELFTEST_DIR)/$(1)/change.odb
endef

change-selftest: $(CHANGE_BASE_FILES)
	rm -rf $(CHANGE_SELFTEST_DIR)
	mkdir -p $(CHANGE_SELFTEST_DIR)/base
	cp $(addprefix $(BASE_DIR)/,final.odb final.def final.gds) $(CHANGE_SELFTEST_DIR)/base/
	$(call base_sum,$(CHANGE_SELFTEST_DIR)/base/final.def,$(CHANGE_SELFTEST_DIR)/base/final.gds) > $(CHANGE_SELFTEST_DIR)/record.txt
	awk '$$1 == "def_components" { last = substr($$2, length($$2)); \
	  $$2 = substr($$2, 1, length($$2) - 1) (last == "0" ? "1" : "0") } { print }' \
	  $(CHANGE_SELFTEST_DIR)/record.txt > $(CHANGE_SELFTEST_DIR)/wrong_record.txt
	test $$(diff $(CHANGE_SELFTEST_DIR)/record.txt $(CHANGE_SELFTEST_DIR)/wrong_record.txt | grep -c '^>') -eq 1
	echo "add spare_g000_inv_9 sky130_fd_sc_hd__inv_4" > $(CHANGE_SELFTEST_DIR)/add.txt
	echo "resize spare_g000_inv_0 sky130_fd_sc_hd__inv_8" > $(CHANGE_SELFTEST_DIR)/resize.txt
	echo "connect spare_g999_inv_9/A spare_g999_lo" > $(CHANGE_SELFTEST_DIR)/no_spare.txt
	$(call change_refused,add,add.txt,record.txt,change.log,line 1: 'add' would add)
	$(call change_refused,resize,resize.txt,record.txt,change.log,line 1: 'resize' would)
	$(call change_refused,no_spare,no_spare.txt,record.txt,change.log,line 1: no spare instance spare_g999_inv_9)
	$(call change_refused,record,no_spare.txt,wrong_record.txt,base_check.log,the base's def_components)
	for case in add resize no_spare; do \
	  grep -q '^change: the base matches the released base' $(CHANGE_SELFTEST_DIR)/$$case/base_check.log || exit 1; \
	done
	test ! -e $(CHANGE_SELFTEST_DIR)/record/change.log
	@echo "change-selftest: the stage refused each bad edit and the mismatched base, once each"

# ============================================================================
# tools.mk : cell list, synthesis and equivalence rules
# ============================================================================

PYTHON      ?= python3
GATESYN     ?= gatesyn
EQCHECK     ?= eqcheck
PDK_ROOT    ?= /opt/pdk
BUILD       ?= build

KIT_CELLS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_MACRO  := sky130_sram_2kbyte_1rw1r_32x512_8
SLOW_CELLS  := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_SRAM    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_MACRO)_TT_1p8V_25C.lib

RTL_FILES   ?= rtl/mss_pkg.sv $(filter-out rtl/mss_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHANNELS    ?=
NETLIST     ?= $(BUILD)/synth/tonale_mss.v

.PHONY: cells synth eqcheck check-cells check-cells-selftest

# ----------------------------------------------------------------------------
# Restricted cell list
# ----------------------------------------------------------------------------
cells: $(BUILD)/lib/allowed_cells.txt $(BUILD)/lib/sram/$(SRAM_MACRO).lib

$(BUILD)/lib/allowed_cells.txt $(BUILD)/lib/dont_use.txt &: scripts/restricted_cells.py
	$(PYTHON) scripts/restricted_cells.py --out $(BUILD)/lib

# The kit limits the address and mask pins to 0.04 ns, which no cell meets;
# the constraints set the limit instead.
$(BUILD)/lib/sram/$(SRAM_MACRO).lib: $(KIT_SRAM)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	test $$(grep -c 'max_transition *: *0\.04' $@.tmp) -eq 0
	test $$(grep -c 'max_transition *: *0\.04' $<) -eq 3
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Excluded-cell count
# ----------------------------------------------------------------------------
check-cells: $(BUILD)/lib/allowed_cells.txt
	$(PYTHON) scripts/count_excluded.py --allowed $(BUILD)/lib/allowed_cells.txt --macro $(SRAM_MACRO) $(NETLIST)

# The count must fail on a netlist that holds a full adder, and on one that
# does not exist, and pass on the same adder built from cells on the list.
check-cells-selftest: $(BUILD)/lib/allowed_cells.txt
	$(PYTHON) scripts/count_excluded.py --allowed $(BUILD)/lib/allowed_cells.txt tests/cases/allowed_adder.v
	$(PYTHON) scripts/count_excluded.py --allowed $(BUILD)/lib/allowed_cells.txt tests/cases/excluded_adder.v \
		> $(BUILD)/lib/selftest.log; test $$? -eq 1
	grep -qx 'excluded_cells 1' $(BUILD)/lib/selftest.log
	grep -q 'excluded sky130_fd_sc_hd__fa_1 ' $(BUILD)/lib/selftest.log
	$(PYTHON) scripts/count_excluded.py --allowed $(BUILD)/lib/allowed_cells.txt tests/cases/no_such_netlist.v \
		> $(BUILD)/lib/selftest.log; test $$? -eq 2
	grep -qx 'excluded_cells unknown' $(BUILD)/lib/selftest.log
	@echo "check-cells-selftest: the count failed on both bad inputs, as it must"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/tonale_mss.v

$(BUILD)/synth/tonale_mss.v: tools/synth.tcl $(RTL_FILES) constraints/tonale_mss_func.sdc \
		constraints/tonale_mss_ports.sdc $(BUILD)/lib/dont_use.txt $(BUILD)/lib/sram/$(SRAM_MACRO).lib
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	TMPDIR=/tmp $(GATESYN) tools/synth.tcl out $(BUILD)/synth channels "$(CHANNELS)" \
		files "$(RTL_FILES)" > $(BUILD)/synth/synth.log 2>&1 \
		|| (tail -30 $(BUILD)/synth/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD)/synth/synth.log
	$(PYTHON) scripts/cell_report.py $(BUILD)/synth/tonale_mss.hier.v --depth 3 \
		--liberty $(SLOW_CELLS) $(BUILD)/lib/sram/$(SRAM_MACRO).lib > $(BUILD)/synth/cells.rpt \
		|| { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level down.
EQCHECK_DIR = $(shell readlink -f $(BUILD))/eqcheck

eqcheck: $(NETLIST) $(BUILD)/lib/sram/$(SRAM_MACRO).lib
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top tonale_mss $(if $(CHANNELS),-G CHANNELS=$(CHANNELS)) --lib $(SLOW_CELLS) \
		--lib $(BUILD)/lib/sram/$(SRAM_MACRO).lib --remove-port scan_out \
		--findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES)
	@echo "findings that an x of the RTL may hide (proved with golden_x: free):"
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(EQCHECK_DIR)/in/ref.findings || echo "  none"
	$(PYTHON) tools/strip_ports.py $(NETLIST) $(EQCHECK_DIR)/in/net.v --top tonale_mss --port scan_out
	cp -r $(BUILD)/synth/hints $(EQCHECK_DIR)/in/hints
	sed -e 's|@CELL_LIB@|$(SLOW_CELLS)|' -e 's|@SRAM_LIB@|$(EQCHECK_DIR)/../lib/sram/$(SRAM_MACRO).lib|' \
		tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		tail -3 run.log; echo "eqcheck exit $$status"; exit $$status

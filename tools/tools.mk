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

.PHONY: cells synth equivalence check-cells check-cells-selftest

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
# The netlist is remade when the sum of its inputs changes, not their dates:
# synth.inputs is rewritten only then.
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) constraints/tonale_mss_func.sdc constraints/tonale_mss_ports.sdc \
                $(BUILD)/lib/dont_use.txt $(BUILD)/lib/sram/$(SRAM_MACRO).lib

synth: $(BUILD)/synth/tonale_mss.v

$(BUILD)/synth.inputs: FORCE $(SYNTH_INPUTS)
	@mkdir -p $(@D)
	@{ cat $(SYNTH_INPUTS); echo "channels $(CHANNELS)"; $(GATESYN) --version; } | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(BUILD)/synth/tonale_mss.v ]; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth/tonale_mss.v: $(BUILD)/synth.inputs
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
# each job runs in the real folder with its inputs one level down.
EQCHECK_ROOT        = $(shell readlink -f $(BUILD))
EQ_HINTS           ?= $(BUILD)/synth/hints
LAYOUT_DB          ?= $(BUILD)/pnr/repair.odb
LAYOUT_NETLIST_DIR  = $(BUILD)/layout_netlist

# Reference, netlist copy without scan_out and job in folder $(1) for netlist
# $(2). The exit code of the checker is left in $(1)/exit.
define eqcheck_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top tonale_mss $(if $(CHANNELS),-G CHANNELS=$(CHANNELS)) --lib $(SLOW_CELLS) \
		--lib $(BUILD)/lib/sram/$(SRAM_MACRO).lib --remove-port scan_out \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
		|| (tail -20 $(1)/ref.log; exit 1)
	@echo "findings that an x of the RTL may hide (proved with golden_x: free):"
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(1)/in/ref.findings || echo "  none"
	$(PYTHON) tools/strip_ports.py $(2) $(1)/in/net.v --top tonale_mss --port scan_out
	cp -r $(EQ_HINTS) $(1)/in/hints
	sed -e 's|@CELL_LIB@|$(SLOW_CELLS)|' -e 's|@SRAM_LIB@|$(EQCHECK_ROOT)/lib/sram/$(SRAM_MACRO).lib|' \
		tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit; }
	@grep -E 'diagnosis:' $(1)/run.log | sed 's/^.*\[eqcheck\] //' | cut -c1-300 || true
	@grep -E 'Verdict:' $(1)/run.log | sed 's/^.*\[eqcheck\] //' || true
	@$(PYTHON) -c 'import json, sys; print("eqcheck exit %s after %.0f s" % (sys.argv[1], \
		json.load(open(sys.argv[2]))["resources"]["wall_s"]))' $$(cat $(1)/exit) $(1)/report.json
endef

.PHONY: equivalence-layout equivalence-selftest

equivalence: $(NETLIST) $(BUILD)/lib/sram/$(SRAM_MACRO).lib
	$(call eqcheck_job,$(EQCHECK_ROOT)/eqcheck,$(NETLIST))
	test $$(cat $(EQCHECK_ROOT)/eqcheck/exit) -eq 0

# ----------------------------------------------------------------------------
# Equivalence of a layout
# ----------------------------------------------------------------------------
# The netlist is written from a database after scan insertion and repair.
# Scan is held off by scan_en alone, so the scan chains and lockup flops are
# compared as logic that no output can see.
equivalence-layout: $(LAYOUT_DB) tools/eq_layout_netlist.tcl $(BUILD)/lib/sram/$(SRAM_MACRO).lib
	rm -rf $(LAYOUT_NETLIST_DIR)
	mkdir -p $(LAYOUT_NETLIST_DIR)
	EQ_LAYOUT_DB=$(LAYOUT_DB) EQ_LAYOUT_NETLIST=$(LAYOUT_NETLIST_DIR)/tonale_mss.v $(PNR_TOOL) -exit -no_splash \
		tools/eq_layout_netlist.tcl > $(LAYOUT_NETLIST_DIR)/netlist.log 2>&1 \
		|| (tail -20 $(LAYOUT_NETLIST_DIR)/netlist.log; exit 1)
	grep -E '^physical-only' $(LAYOUT_NETLIST_DIR)/netlist.log
	$(call eqcheck_job,$(EQCHECK_ROOT)/eqcheck_layout,$(LAYOUT_NETLIST_DIR)/tonale_mss.v)
	test $$(cat $(EQCHECK_ROOT)/eqcheck_layout/exit) -eq 0

# ----------------------------------------------------------------------------
# Equivalence self-test
# ----------------------------------------------------------------------------
# The check must fail, with a difference and not for want of an answer, on a
# copy of the netlist whose first two busy outputs change places.
SELFTEST_NETLIST = $(EQCHECK_ROOT)/eqcheck_selftest.v

equivalence-selftest: $(NETLIST) $(BUILD)/lib/sram/$(SRAM_MACRO).lib
	sed -e 's/\.Q(vec_busy\[0\])/.Q(@SWAP@)/' -e 's/\.Q(vec_busy\[1\])/.Q(vec_busy[0])/' \
		-e 's/\.Q(@SWAP@)/.Q(vec_busy[1])/' $(NETLIST) > $(SELFTEST_NETLIST)
	test $$(cmp -l $(NETLIST) $(SELFTEST_NETLIST) | wc -l) -eq 2
	$(call eqcheck_job,$(EQCHECK_ROOT)/eqcheck_selftest,$(SELFTEST_NETLIST))
	test $$(cat $(EQCHECK_ROOT)/eqcheck_selftest/exit) -eq 1
	grep -q 'differ.*vec_busy\[0\]' $(EQCHECK_ROOT)/eqcheck_selftest/run.log
	@echo "equivalence-selftest: the check found the swapped outputs, as it must"

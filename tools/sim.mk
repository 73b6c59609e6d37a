# ============================================================================
# sim.mk : simulator runs of the scan flush and four-state checks
# ============================================================================

SIMULATOR   ?= poppy
PNR_TOOL    ?= laypnr
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 900
PDK_ROOT    ?= /opt/pdk
BUILD       ?= build
PNR_DIR     ?= $(BUILD)/pnr
CHECKS_DIR  ?= $(BUILD)/checks

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_OPTIONS := --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1

.PHONY: sim-scan sim-scan-selftest sim-xprop sim-xprop-selftest sim-bench-checks

# ----------------------------------------------------------------------------
# Verdict of a run
# ----------------------------------------------------------------------------
# A run passes only when the simulator ends cleanly and the testbench printed
# its PASS line. A crash, a time-out or a missing line is a failure.
define sim_verdict
	@status=$$(cat $(1).status); \
	if [ "$$status" = 0 ] && grep -q '^$(2): PASS' $(1); then \
	  grep '^$(2): PASS' $(1); \
	else \
	  grep -v -e 'warning:' -e '^ *Time:' $(1) | tail -24; \
	  echo "$(2): FAIL (simulator exit $$status, log $(1))"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Scan flush on the stitched netlist
# ----------------------------------------------------------------------------
SCAN_LAYOUT       ?= $(PNR_DIR)/repair.odb
SCAN_CHAINS       ?= $(PNR_DIR)/scan_chains.txt
SCAN_DIR          := $(CHECKS_DIR)/scan
SCAN_CUT_DIR      := $(CHECKS_DIR)/scan_selftest
SCAN_CUT_CHAIN    ?= 2
SCAN_CUT_POSITION ?= 500

SCAN_SOURCES := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v tests/scan/sram_stub.v

# The netlist and the chain lengths are written afresh on every run, so that
# they always come from the layout named. Lockup flops add no shift cycle.
define scan_inputs
	@test -f $(SCAN_LAYOUT) || { echo "scan-sim: FAIL no layout $(SCAN_LAYOUT)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-sim: FAIL no chain list $(SCAN_CHAINS)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	SCAN_LAYOUT=$(SCAN_LAYOUT) SCAN_NETLIST=$(1)/tonale_mss.v $(PNR_TOOL) -exit -no_splash -threads $(SIM_THREADS) \
	  tests/scan/write_netlist.tcl > $(1)/netlist.log 2>&1 && test -s $(1)/tonale_mss.v || \
	  { tail -20 $(1)/netlist.log; echo "scan-sim: FAIL no netlist from $(SCAN_LAYOUT)"; exit 1; }
	awk '!/^#/ && $$4 == "scan" {n[$$1]++} END {for (k in n) printf "+chain_length_%d=%d\n", k, n[k]}' \
	  $(SCAN_CHAINS) > $(1)/lengths.args
	@test $$(wc -l < $(1)/lengths.args) -eq 16 || \
	  { echo "scan-sim: FAIL $(SCAN_CHAINS) does not list 16 chains"; exit 1; }
endef

# Gate level from the kit's cell models, with specify blocks off.
define scan_run
	timeout $(SIM_TIMEOUT) $(SIMULATOR) sim --top scan_shift_tb -nospecify $(SIM_OPTIONS) \
	  $(SCAN_SOURCES) $(1)/$(2).v tests/scan/scan_shift_tb.sv -f $(1)/lengths.args \
	  > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).log.status
endef

sim-scan:
	$(call scan_inputs,$(SCAN_DIR))
	$(call scan_run,$(SCAN_DIR),tonale_mss)
	$(call sim_verdict,$(SCAN_DIR)/tonale_mss.log,scan-sim)

# One flop of one chain is bypassed in a copy, so that chain must come out
# exactly one shift short.
sim-scan-selftest:
	$(call scan_inputs,$(SCAN_CUT_DIR))
	tclsh tests/scan/cut_link.tcl $(SCAN_CUT_DIR)/tonale_mss.v $(SCAN_CHAINS) $(SCAN_CUT_DIR)/cut.v \
	  $(SCAN_CUT_CHAIN) $(SCAN_CUT_POSITION)
	$(call scan_run,$(SCAN_CUT_DIR),cut)
	@grep -E '^chain +$(SCAN_CUT_CHAIN) ' $(SCAN_CUT_DIR)/cut.log || { echo "scan-sim-selftest: FAIL no result for chain $(SCAN_CUT_CHAIN)"; exit 1; }
	@if [ "$$(cat $(SCAN_CUT_DIR)/cut.log.status)" != 0 ] && grep -q '^ERROR.*scan-sim: FAIL' $(SCAN_CUT_DIR)/cut.log && \
	    awk '$$1 == "chain" && $$2 == $(SCAN_CUT_CHAIN) && $$8 > 0 && $$10 == $$4 - 1 {found = 1} END {exit !found}' $(SCAN_CUT_DIR)/cut.log; then \
	  echo "scan-sim-selftest: PASS the cut chain failed, one shift short"; \
	else \
	  echo "scan-sim-selftest: FAIL the cut chain was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Four-state run of the RTL
# ----------------------------------------------------------------------------
XPROP_DIR      := $(CHECKS_DIR)/xprop
XPROP_RTL      := rtl/mss_pkg.sv $(filter-out rtl/mss_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XPROP_CHANNELS  = $(or $(CHANNELS),$(shell sed -n 's/.*parameter int CHANNELS *= *\([0-9][0-9]*\).*/\1/p' rtl/tonale_mss.sv | head -1))
XPROP_MODELS   := -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
                  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv

define xprop_run
	@test -n "$(XPROP_CHANNELS)" || { echo "xprop-sim: FAIL no CHANNELS in rtl/tonale_mss.sv"; exit 1; }
	mkdir -p $(XPROP_DIR)
	timeout $(SIM_TIMEOUT) $(SIMULATOR) sim --top xprop_tb -G CHANNELS=$(XPROP_CHANNELS) $(SIM_OPTIONS) \
	  $(XPROP_MODELS) $(1) tests/xprop/xprop_tb.sv > $(2) 2>&1; echo $$? > $(2).status
endef

sim-xprop:
	$(call xprop_run,$(XPROP_RTL),$(XPROP_DIR)/xprop.log)
	$(call sim_verdict,$(XPROP_DIR)/xprop.log,xprop-sim)

# A reset synchronizer without its second-stage reset must be caught.
sim-xprop-selftest:
	$(call xprop_run,$(filter-out rtl/mss_reset_sync.sv,$(XPROP_RTL)) tests/cases/xprop_broken/mss_reset_sync.sv,$(XPROP_DIR)/broken.log)
	@if [ "$$(cat $(XPROP_DIR)/broken.log.status)" != 0 ] && grep -q '^ERROR.*xprop-sim: FAIL' $(XPROP_DIR)/broken.log && \
	    grep -q ': vec_busy is .*[xX]' $(XPROP_DIR)/broken.log; then \
	  echo "xprop-sim-selftest: PASS the broken reset synchronizer was caught"; \
	else \
	  tail -20 $(XPROP_DIR)/broken.log; \
	  echo "xprop-sim-selftest: FAIL the broken reset synchronizer was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bench runs with the handshake assertions bound in
# ----------------------------------------------------------------------------
# The sign-off's bench runs keep out of the design's hierarchy, so the bound
# assertions run here, once for every run that the design file lists, and the
# race runs, whose probe is in the bind file, only here. A run passes only on
# a clean exit and the bench's PASS line.
BENCH_DIR        := $(CHECKS_DIR)/bench_checks
BENCH_CHECK_RUNS := tests/bench_checks/runs.txt
BENCH_FILES      := $(RTL_FILES) tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_fd_sc_hd__sdlclkp_1.sv \
                    model/mss_model_pkg.sv tb/tonale_mss_checks.sv tb/tonale_mss_tb.sv

sim-bench-checks:
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	@test $$(wc -l < $(BENCH_DIR)/runs.txt) -gt 0 || { echo "sim-bench-checks: FAIL no runs listed"; exit 1; }
	@test -s $(BENCH_CHECK_RUNS) || { echo "sim-bench-checks: FAIL no runs in $(BENCH_CHECK_RUNS)"; exit 1; }
	cat $(BENCH_CHECK_RUNS) >> $(BENCH_DIR)/runs.txt
	@failed=0; run=0; while read -r arguments; do \
	  run=$$((run + 1)); log=$(BENCH_DIR)/run_$$run.log; \
	  timeout $(SIM_TIMEOUT) $(SIMULATOR) sim --top tonale_mss_tb --timescale 1ns/1ps --threads 1 --build-threads \
	    $(SIM_THREADS) --seed 1 $(BENCH_FILES) $$arguments > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "ok   $$arguments"; \
	  else echo "FAIL $$arguments (simulator exit $$status, $$log)"; grep -m 3 -E '^ERROR|BENCH FAIL' $$log; \
	    failed=$$((failed + 1)); fi; \
	done < $(BENCH_DIR)/runs.txt; \
	if [ $$failed -eq 0 ]; then echo "sim-bench-checks: PASS $$run runs"; \
	else echo "sim-bench-checks: FAIL $$failed of $$run runs"; exit 1; fi

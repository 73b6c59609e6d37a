# ============================================================================
# checks.mk : scan, four-state, shift, clock and pin order checks
# ============================================================================

include tools/sim.mk

CHECK_LAYOUT    ?= $(PNR_DIR)/repair.def
CHECK_SPEF      ?=
CHECK_SPEF_FAST ?= $(CHECK_SPEF)
CHECK_SRAM      ?= $(or $(SRAM_LIB),$(BUILD)/lib/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib)
SHIFT_SDC       ?= constraints/tonale_mss_shift.sdc
FUNC_SDC        ?= constraints/tonale_mss_func.sdc
STA_THREADS     ?= 4
CHECK_TIMEOUT   ?= 900

.PHONY: scan-sim scan-sim-selftest xprop-sim xprop-sim-selftest
.PHONY: check-shift-skew check-shift-skew-selftest check-clocks check-clocks-selftest crossing-hold

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------
scan-sim: sim-scan

scan-sim-selftest: sim-scan-selftest

xprop-sim: sim-xprop

xprop-sim-selftest: sim-xprop-selftest

# ----------------------------------------------------------------------------
# Shift hold between clock domains
# ----------------------------------------------------------------------------
define shift_skew
	CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_CHAINS=$(3) CHECK_SPEF=$(4) CHECK_SPEF_FAST=$(if $(4),$(CHECK_SPEF_FAST)) \
	  CHECK_SRAM_LIB=$(CHECK_SRAM) \
	  timeout $(CHECK_TIMEOUT) openroad -exit -no_splash -threads $(STA_THREADS) scripts/check_shift_skew.tcl
endef

check-shift-skew:
	@mkdir -p $(CHECKS_DIR)
	@$(call shift_skew,$(CHECK_LAYOUT),$(SHIFT_SDC),$(PNR_DIR)/scan_chains.txt,$(CHECK_SPEF)) \
	  > $(CHECKS_DIR)/shift_skew.log 2>&1; status=$$?; \
	  grep -E '^(inputs|parasitics|clocks|scan data|crossing)' $(CHECKS_DIR)/shift_skew.log; \
	  grep '^check-shift-skew: ' $(CHECKS_DIR)/shift_skew.log || \
	    { tail -20 $(CHECKS_DIR)/shift_skew.log; echo "check-shift-skew: FAIL (exit $$status)"; }; \
	  exit $$status

# Shift-mode hold of the functional crossings with one clock pin late, a
# report for the integration notes; it fails only when it cannot run.
crossing-hold:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=$(CHECK_LAYOUT) CHECK_SDC=$(SHIFT_SDC) CHECK_SPEF=$(CHECK_SPEF) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) \
	  CHECK_SRAM_LIB=$(CHECK_SRAM) timeout 3600 openroad -exit -no_splash -threads $(STA_THREADS) \
	  scripts/crossing_hold.tcl > $(CHECKS_DIR)/crossing_hold.log 2>&1; status=$$?; \
	  grep '^crossing-hold' $(CHECKS_DIR)/crossing_hold.log; \
	  grep -q '^crossing-hold: done' $(CHECKS_DIR)/crossing_hold.log || \
	    { tail -20 $(CHECKS_DIR)/crossing_hold.log; echo "crossing-hold: FAIL (exit $$status)"; exit 1; }

# The chain with its lockup flops must pass and the same chain without them
# must fail.
check-shift-skew-selftest:
	@mkdir -p $(CHECKS_DIR)
	@$(call shift_skew,tests/cases/shift_skew/lockup.v,tests/cases/shift_skew/shift.sdc,tests/cases/shift_skew/lockup_chains.txt,) \
	  > $(CHECKS_DIR)/shift_skew_lockup.log 2>&1 || \
	  { tail -12 $(CHECKS_DIR)/shift_skew_lockup.log; echo "check-shift-skew-selftest: FAIL the chain with lockups failed"; exit 1; }
	@if $(call shift_skew,tests/cases/shift_skew/no_lockup.v,tests/cases/shift_skew/shift.sdc,tests/cases/shift_skew/no_lockup_chains.txt,) \
	  > $(CHECKS_DIR)/shift_skew_no_lockup.log 2>&1; then \
	  echo "check-shift-skew-selftest: FAIL the chain without lockups passed"; exit 1; \
	elif grep -q '^check-shift-skew: FAIL 2 of 2 crossing' $(CHECKS_DIR)/shift_skew_no_lockup.log; then \
	  echo "check-shift-skew-selftest: PASS both crossings failed without lockups and passed with them"; \
	else \
	  tail -12 $(CHECKS_DIR)/shift_skew_no_lockup.log; echo "check-shift-skew-selftest: FAIL unexpected result"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Clock tree and utilization figures
# ----------------------------------------------------------------------------
define clock_figures
	CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_SPEF=$(3) CHECK_SPEF_FAST=$(if $(3),$(CHECK_SPEF_FAST)) \
	  CHECK_SRAM_LIB=$(CHECK_SRAM) \
	  timeout $(CHECK_TIMEOUT) openroad -exit -no_splash -threads $(STA_THREADS) scripts/check_clocks.tcl
endef

check-clocks:
	@mkdir -p $(CHECKS_DIR)
	@$(call clock_figures,$(CHECK_LAYOUT),$(FUNC_SDC),$(CHECK_SPEF)) > $(CHECKS_DIR)/clocks.log 2>&1; status=$$?; \
	  grep -E '^(inputs|parasitics|clocks|figure|target)' $(CHECKS_DIR)/clocks.log; \
	  grep '^check-clocks: ' $(CHECKS_DIR)/clocks.log || \
	    { tail -20 $(CHECKS_DIR)/clocks.log; echo "check-clocks: FAIL (exit $$status)"; }; \
	  exit $$status

# A netlist without a core leaves the utilization unread, which must fail,
# a sample clock 0.5 ns late must miss its balance target at both corners,
# and trees 4.5 ns late their insertion target at ss. The cases read an empty pending list, so that no row of the real
# layout hides a miss. A row for the late clock must turn both misses into
# pending ones, and a row of the old own form must fail before any figure.
check-clocks-selftest:
	@mkdir -p $(CHECKS_DIR)
	@if CHECK_PENDING=/dev/null $(call clock_figures,tests/cases/shift_skew/lockup.v,tests/cases/shift_skew/shift.sdc,) \
	  > $(CHECKS_DIR)/clocks_selftest.log 2>&1; then \
	  echo "check-clocks-selftest: FAIL a layout without a core passed"; exit 1; \
	elif grep -q '^figure utilization *unread' $(CHECKS_DIR)/clocks_selftest.log && \
	     grep -q '^check-clocks: FAIL 2 figure(s) could not be read, 0 target(s) missed' $(CHECKS_DIR)/clocks_selftest.log; then \
	  echo "check-clocks-selftest: PASS the unread utilization failed the check"; \
	else \
	  tail -12 $(CHECKS_DIR)/clocks_selftest.log; echo "check-clocks-selftest: FAIL unexpected result"; exit 1; \
	fi
	@if CHECK_PENDING=/dev/null $(call clock_figures,tests/cases/shift_skew/lockup.v,tests/cases/clock_targets/skewed.sdc,) \
	  > $(CHECKS_DIR)/clocks_skewed.log 2>&1; then \
	  echo "check-clocks-selftest: FAIL a late sample clock passed"; exit 1; \
	elif grep -q '^target balance/clk_smp/slow .*: missed$$' $(CHECKS_DIR)/clocks_skewed.log && \
	     grep -q '^check-clocks: FAIL 2 figure(s) could not be read, 2 target(s) missed' $(CHECKS_DIR)/clocks_skewed.log; then \
	  echo "check-clocks-selftest: PASS the late sample clock missed its balance target"; \
	else \
	  tail -12 $(CHECKS_DIR)/clocks_skewed.log; echo "check-clocks-selftest: FAIL unexpected result"; exit 1; \
	fi
	@printf '%s\n' '# clock rows' 'check-clocks/balance/clk_smp/*  late on purpose' > $(CHECKS_DIR)/pending_late_clock
	@if CHECK_PENDING=$(CHECKS_DIR)/pending_late_clock $(call clock_figures,tests/cases/shift_skew/lockup.v,tests/cases/clock_targets/skewed.sdc,) \
	  > $(CHECKS_DIR)/clocks_skewed_pending.log 2>&1; then \
	  echo "check-clocks-selftest: FAIL a layout without a core passed"; exit 1; \
	elif [ $$(grep -c '^target balance/clk_smp/.*: missed, pending$$' $(CHECKS_DIR)/clocks_skewed_pending.log) -eq 2 ] && \
	     grep -q '^check-clocks: FAIL 2 figure(s) could not be read, 0 target(s) missed' $(CHECKS_DIR)/clocks_skewed_pending.log; then \
	  echo "check-clocks-selftest: PASS the listed late sample clock was pending at both corners"; \
	else \
	  tail -12 $(CHECKS_DIR)/clocks_skewed_pending.log; echo "check-clocks-selftest: FAIL unexpected result"; exit 1; \
	fi
	@if CHECK_PENDING=/dev/null $(call clock_figures,tests/cases/shift_skew/lockup.v,tests/cases/clock_targets/late_tree.sdc,) \
	  > $(CHECKS_DIR)/clocks_late.log 2>&1; then \
	  echo "check-clocks-selftest: FAIL trees 4.5 ns late passed"; exit 1; \
	elif [ $$(grep -c '^target insertion/clk_.*/slow .*: missed$$' $(CHECKS_DIR)/clocks_late.log) -eq 3 ] && \
	     grep -q '^check-clocks: FAIL 2 figure(s) could not be read, 3 target(s) missed' $(CHECKS_DIR)/clocks_late.log; then \
	  echo "check-clocks-selftest: PASS the late trees missed their insertion target"; \
	else \
	  tail -12 $(CHECKS_DIR)/clocks_late.log; echo "check-clocks-selftest: FAIL unexpected result"; exit 1; \
	fi
	@printf '%s\n' '# clock rows' 'own:clock_tree:skew/clk_vec/slow  0.350 ns at ss' > $(CHECKS_DIR)/pending_old_key
	@if CHECK_PENDING=$(CHECKS_DIR)/pending_old_key $(call clock_figures,tests/cases/shift_skew/lockup.v,tests/cases/shift_skew/shift.sdc,) \
	  > $(CHECKS_DIR)/clocks_bad_pending.log 2>&1; then \
	  echo "check-clocks-selftest: FAIL a pending list with a bad row passed"; exit 1; \
	elif grep -q '^pending: FAIL .*pending_old_key line 2: the key names neither' $(CHECKS_DIR)/clocks_bad_pending.log && \
	     ! grep -q '^figure ' $(CHECKS_DIR)/clocks_bad_pending.log; then \
	  echo "check-clocks-selftest: PASS the row of the old form failed the pending list"; \
	else \
	  tail -12 $(CHECKS_DIR)/clocks_bad_pending.log; echo "check-clocks-selftest: FAIL unexpected result"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan-enable arrival in shift
# ----------------------------------------------------------------------------
SCAN_ENABLE_CASES := tests/cases/scan_enable

define scan_enable_arrival
	CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_SPEF=$(3) CHECK_SRAM_LIB=$(CHECK_SRAM) \
	  timeout $(CHECK_TIMEOUT) openroad -exit -no_splash -threads $(STA_THREADS) scripts/check_scan_enable.tcl
endef

.PHONY: check-scan-enable check-scan-enable-selftest

check-scan-enable:
	@mkdir -p $(CHECKS_DIR)
	@$(call scan_enable_arrival,$(CHECK_LAYOUT),$(SHIFT_SDC),$(CHECK_SPEF)) > $(CHECKS_DIR)/scan_enable.log 2>&1; \
	  status=$$?; \
	  grep -E '^(inputs|parasitics|pin|clocks|endpoints|period|scan_flops|clock_gates):? ' $(CHECKS_DIR)/scan_enable.log; \
	  grep '^check-scan-enable: ' $(CHECKS_DIR)/scan_enable.log || \
	    { tail -20 $(CHECKS_DIR)/scan_enable.log; echo "check-scan-enable: FAIL (exit $$status)"; }; \
	  exit $$status

# Four buffers to the SCE pins must pass at the 40 ns shift period and miss
# the capture edge at 1.2 ns. An AND gate on the way and a parasitics file
# that does not exist must each fail before any figure.
check-scan-enable-selftest:
	@mkdir -p $(CHECKS_DIR)
	@$(call scan_enable_arrival,$(SCAN_ENABLE_CASES)/enable_chain.v,tests/cases/shift_skew/shift.sdc,) \
	  > $(CHECKS_DIR)/scan_enable_good.log 2>&1 || \
	  { tail -12 $(CHECKS_DIR)/scan_enable_good.log; echo "check-scan-enable-selftest: FAIL the 40 ns case failed"; exit 1; }
	@if $(call scan_enable_arrival,$(SCAN_ENABLE_CASES)/enable_chain.v,$(SCAN_ENABLE_CASES)/short_period.sdc,) \
	  > $(CHECKS_DIR)/scan_enable_short.log 2>&1; then \
	  echo "check-scan-enable-selftest: FAIL the 1.2 ns case passed"; exit 1; \
	elif grep -q '^scan_flops: 1 SCE pin(s) settle after the capture edge' $(CHECKS_DIR)/scan_enable_short.log && \
	     grep -q '^check-scan-enable: FAIL 2 SCE pin(s) beyond the bound' $(CHECKS_DIR)/scan_enable_short.log; then \
	  echo "check-scan-enable-selftest: PASS the 1.2 ns case missed the capture edge"; \
	else \
	  tail -12 $(CHECKS_DIR)/scan_enable_short.log; echo "check-scan-enable-selftest: FAIL unexpected result"; exit 1; \
	fi
	@if $(call scan_enable_arrival,$(SCAN_ENABLE_CASES)/enable_chain.v,tests/cases/shift_skew/shift.sdc,$(SCAN_ENABLE_CASES)/no_such.spef) \
	  > $(CHECKS_DIR)/scan_enable_missing.log 2>&1; then \
	  echo "check-scan-enable-selftest: FAIL a missing parasitics file passed"; exit 1; \
	elif grep -q '^check-scan-enable: FAIL cannot read .*no_such.spef' $(CHECKS_DIR)/scan_enable_missing.log && \
	     ! grep -q '^scan_flops ' $(CHECKS_DIR)/scan_enable_missing.log; then \
	  echo "check-scan-enable-selftest: PASS the missing parasitics file failed"; \
	else \
	  tail -12 $(CHECKS_DIR)/scan_enable_missing.log; echo "check-scan-enable-selftest: FAIL unexpected result"; exit 1; \
	fi
	@if $(call scan_enable_arrival,$(SCAN_ENABLE_CASES)/enable_logic.v,tests/cases/shift_skew/shift.sdc,) \
	  > $(CHECKS_DIR)/scan_enable_logic.log 2>&1; then \
	  echo "check-scan-enable-selftest: FAIL scan_en through an AND gate passed"; exit 1; \
	elif grep -q '^check-scan-enable: FAIL scan_en reaches scan_en_gate (sky130_fd_sc_hd__and2_1)' $(CHECKS_DIR)/scan_enable_logic.log && \
	     ! grep -q '^scan_flops ' $(CHECKS_DIR)/scan_enable_logic.log; then \
	  echo "check-scan-enable-selftest: PASS scan_en through an AND gate failed"; \
	else \
	  tail -12 $(CHECKS_DIR)/scan_enable_logic.log; echo "check-scan-enable-selftest: FAIL unexpected result"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Pin order of a layout from the pins stage on
# ----------------------------------------------------------------------------
PIN_CHECK_DEF ?= $(PNR_DIR)/pins.def
PIN_CASES     := tests/cases/pin_order

.PHONY: check-pin-order check-pin-order-selftest

define pin_order_check
	CHECK_ONLY=pins CHECK_DEF=$(1) CHECK_PIN_ORDER=$(2) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl
endef

check-pin-order: $(PIN_CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	@$(call pin_order_check,$(PIN_CHECK_DEF),constraints/tonale_mss_pins.txt) > $(CHECKS_DIR)/pin_order.log 2>&1; \
	  status=$$?; grep -E '^(ok|MISS) ' $(CHECKS_DIR)/pin_order.log; \
	  grep '^check_floorplan: ' $(CHECKS_DIR)/pin_order.log || \
	    { tail -20 $(CHECKS_DIR)/pin_order.log; echo "check-pin-order: FAIL (exit $$status)"; }; \
	  exit $$status

# A layout that follows its pin order file must pass. Two pins swapped, a
# missing file and a file with a line that cannot be read must each fail on
# their own item.
check-pin-order-selftest:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_PENDING=/dev/null $(call pin_order_check,$(PIN_CASES)/layout.txt,$(PIN_CASES)/pin_case_pins.txt) \
	  > $(CHECKS_DIR)/pin_order_good.log 2>&1 || \
	  { tail -20 $(CHECKS_DIR)/pin_order_good.log; echo "check-pin-order-selftest: FAIL the layout that follows its file failed"; exit 1; }
	@for case in "swapped_layout.txt pin_case_pins.txt pin_order" "layout.txt no_such_file.txt pin_order_file" \
	             "layout.txt bad_line_pins.txt pin_order_file"; do \
	  set -- $$case; \
	  if CHECK_PENDING=/dev/null $(call pin_order_check,$(PIN_CASES)/$$1,$(PIN_CASES)/$$2) \
	    > $(CHECKS_DIR)/pin_order_bad.log 2>&1; then \
	    echo "check-pin-order-selftest: FAIL $$1 with $$2 passed"; exit 1; \
	  elif ! grep -q "^MISS $$3 " $(CHECKS_DIR)/pin_order_bad.log; then \
	    tail -20 $(CHECKS_DIR)/pin_order_bad.log; echo "check-pin-order-selftest: FAIL $$1 with $$2 missed no $$3"; exit 1; \
	  fi; \
	  grep "^MISS $$3 " $(CHECKS_DIR)/pin_order_bad.log; \
	done
	@echo "check-pin-order-selftest: PASS the swapped pins, the missing file and the bad line failed"

check-floorplan-selftest: check-pin-order-selftest

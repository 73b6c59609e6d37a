# ============================================================================
# views.mk : checks of the hand-off views
# ============================================================================

VIEW_CHECKS       ?= $(VIEWS_DIR)/checks
VIEW_PIN_ORDER    ?= $(VIEWS_DIR)/$(notdir $(PIN_ORDER))
VIEW_CHECK_TIME   ?= 1200

# Tolerances of the model check, derived in the integration notes: one for
# the arcs, and one for the clock insertion at each corner, half the skew
# target of the trees there
VIEW_ARC_TOLERANCE  ?= 0.010
VIEW_INSERTION_SLOW ?= 0.150
VIEW_INSERTION_FAST ?= 0.075

.PHONY: check-views check-views-abstract check-views-models check-views-pins check-views-selftest port-slack

# Every check runs, whatever the ones before gave, and a failed summary names
# only the parts that failed.
check-views:
	@names() { case $$# in 1) echo "$$1";; 2) echo "$$1 and $$2";; *) echo "$$1, $$2 and $$3";; esac; }; \
	  failed=(); \
	  $(MAKE) --no-print-directory check-views-abstract || failed+=(abstract); \
	  $(MAKE) --no-print-directory check-views-models || failed+=(models); \
	  $(MAKE) --no-print-directory check-views-pins || failed+=("pin order"); \
	  if [ $${#failed[@]} -eq 0 ]; then \
	    echo "check-views: PASS abstract, models and pin order"; \
	  else \
	    echo "check-views: FAIL $$(names "$${failed[@]}")"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Abstract against the die and the pin order
# ----------------------------------------------------------------------------
define abstract_check
	CHECK_LEF=$(1) CHECK_DEF=$(2) CHECK_PIN_ORDER=$(3) \
	  timeout $(VIEW_CHECK_TIME) openroad -exit -no_splash scripts/check_abstract.tcl
endef

check-views-abstract:
	@mkdir -p $(VIEW_CHECKS)
	@$(call abstract_check,$(VIEWS_DIR)/tonale_mss.lef,$(PNR_DIR)/final.def,$(VIEW_PIN_ORDER)) \
	  > $(VIEW_CHECKS)/abstract.log 2>&1; status=$$?; \
	  grep -E '^(inputs|figures|size|pins|obstruction|abstract) ' $(VIEW_CHECKS)/abstract.log; \
	  grep '^check-views-abstract: ' $(VIEW_CHECKS)/abstract.log || \
	    { tail -20 $(VIEW_CHECKS)/abstract.log; echo "check-views-abstract: FAIL (exit $$status)"; }; \
	  exit $$status

# ----------------------------------------------------------------------------
# Timing models against flat timing, one corner a session
# ----------------------------------------------------------------------------
# The flat block is timed first, then the model in a wrapper, both under
# probe constraints taken from the hand-off constraints of the corner.
define model_check
	CHECK_CORNER=$(1) CHECK_NETLIST=$(2) CHECK_SPEF=$(3) CHECK_SDC=$(4) CHECK_SRAM_LIB=$(CHECK_SRAM) \
	  CHECK_OUT=$(6) timeout $(VIEW_CHECK_TIME) openroad -exit -no_splash -threads $(STA_THREADS) \
	  scripts/check_model_flat.tcl > $(6).flat.log 2>&1 && \
	CHECK_CORNER=$(1) CHECK_MODEL=$(5) CHECK_SDC=$(4) CHECK_OUT=$(6) CHECK_TOLERANCE=$(VIEW_ARC_TOLERANCE) \
	  CHECK_INSERTION_TOLERANCE=$(7) \
	  timeout $(VIEW_CHECK_TIME) sta -exit scripts/check_model.tcl > $(6).log 2>&1
endef

define report_model_check
	grep -s -E '^(inputs|clock|arcs|insertion) ' $(1).flat.log $(1).log | sed 's/^[^:]*://'; \
	grep -s -E '^arc ' $(1).log | head -20; \
	grep -s '^check-views-model: \(PASS\|FAIL\)' $(1).log || \
	  { tail -n 12 $(1).flat.log $(1).log 2>/dev/null; echo "check-views-model: FAIL $(1) (exit $$status)"; }
endef

check-views-models:
	@mkdir -p $(VIEW_CHECKS)
	@result=0; for corner in slow fast; do \
	  case $$corner in \
	    slow) name=ss_100C_1v60; margin=$(VIEW_INSERTION_SLOW);; \
	    fast) name=ff_n40C_1v95; margin=$(VIEW_INSERTION_FAST);; \
	  esac; \
	  status=0; \
	  $(call model_check,$$corner,$(VIEWS_DIR)/tonale_mss.v,$(VIEWS_DIR)/tonale_mss_$$name.spef,$(VIEWS_DIR)/tonale_mss_func_$$name.sdc,$(VIEWS_DIR)/tonale_mss_$$name.lib,$(VIEW_CHECKS)/model_$$corner,$$margin) \
	    || status=1; \
	  $(call report_model_check,$(VIEW_CHECKS)/model_$$corner); \
	  [ $$status -eq 0 ] || result=1; \
	done; exit $$result

# ----------------------------------------------------------------------------
# Port slack under the hand-off constraints, one mode and corner a session
# ----------------------------------------------------------------------------
# A report for the integration notes: it fails only when a session does not
# print its four figures.
PORT_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

port-slack:
	@mkdir -p $(VIEW_CHECKS)
	@for mode in func shift; do for name in ss_100C_1v60 ff_n40C_1v95; do \
	  PORT_NETLIST=$(VIEWS_DIR)/tonale_mss.v PORT_SDC=$(VIEWS_DIR)/tonale_mss_$${mode}_$$name.sdc \
	  PORT_SPEF=$(VIEWS_DIR)/tonale_mss_$$name.spef PORT_LIB=$(PORT_LIB_DIR)/sky130_fd_sc_hd__$$name.lib \
	  PORT_SRAM_LIB=$(CHECK_SRAM) PORT_LABEL=$$mode/$$name \
	    timeout $(VIEW_CHECK_TIME) sta -exit scripts/port_slack.tcl > $(VIEW_CHECKS)/port_slack_$${mode}_$$name.log 2>&1 & \
	done; done; wait; \
	status=0; for mode in func shift; do for name in ss_100C_1v60 ff_n40C_1v95; do \
	  log=$(VIEW_CHECKS)/port_slack_$${mode}_$$name.log; \
	  if [ $$(grep -c '^port-slack ' $$log) -ne 4 ]; then tail -5 $$log; echo "port-slack: FAIL $$mode/$$name"; status=1; \
	  else grep '^port-slack ' $$log; fi; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Pin order as placed against the committed one
# ----------------------------------------------------------------------------
check-views-pins:
	@tclsh scripts/check_pin_order.tcl $(PIN_ORDER) $(VIEW_PIN_ORDER)

# ----------------------------------------------------------------------------
# Each check on a good and a bad small case
# ----------------------------------------------------------------------------
# The good case must pass and each bad one must fail for its own fault: a
# pin moved along its edge, met4 left open over half the block, a setup arc
# 0.1 ns longer than flat timing, and two pins swapped.
VIEW_SELFTEST := $(VIEW_CHECKS)/selftest
ABSTRACT_CASE := tests/cases/views_abstract
MODEL_CASE    := tests/cases/views_model
PINS_CASE     := tests/cases/views_pins

define expect_fail
	if $(1) > $(2) 2>&1; then \
	  echo "check-views-selftest: FAIL $(3) passed"; exit 1; \
	elif grep -q -e '$(4)' $(2); then \
	  echo "check-views-selftest: PASS $(3) failed, as it must"; \
	else \
	  tail -12 $(2); echo "check-views-selftest: FAIL $(3) failed for another reason"; exit 1; \
	fi
endef

# The small case's die is written here rather than kept as a layout file.
ABSTRACT_DIE := $(VIEW_SELFTEST)/block.def

check-views-selftest:
	@rm -rf $(VIEW_SELFTEST)
	@mkdir -p $(VIEW_SELFTEST)
	@printf '%s\n' 'VERSION 5.8 ;' 'DIVIDERCHAR "/" ;' 'BUSBITCHARS "[]" ;' 'DESIGN tonale_mss ;' \
	  'UNITS DISTANCE MICRONS 1000 ;' 'DIEAREA ( 0 0 ) ( 100000 60000 ) ;' 'END DESIGN' > $(ABSTRACT_DIE)
	@$(call abstract_check,$(ABSTRACT_CASE)/good.lef,$(ABSTRACT_DIE),$(PINS_CASE)/committed_pins.txt) \
	  > $(VIEW_SELFTEST)/abstract_good.log 2>&1 || \
	  { tail -12 $(VIEW_SELFTEST)/abstract_good.log; echo "check-views-selftest: FAIL the good abstract failed"; exit 1; }
	@$(call expect_fail,$(call abstract_check,$(ABSTRACT_CASE)/moved_pin.lef,$(ABSTRACT_DIE),$(PINS_CASE)/committed_pins.txt),$(VIEW_SELFTEST)/abstract_moved.log,the abstract with a moved pin,vec_event\[0\] at 26.420 um on the west edge)
	@$(call expect_fail,$(call abstract_check,$(ABSTRACT_CASE)/open_met4.lef,$(ABSTRACT_DIE),$(PINS_CASE)/committed_pins.txt),$(VIEW_SELFTEST)/abstract_open.log,the abstract with met4 open,obstruction on met4 leaves)
	@$(call expect_fail,$(call abstract_check,$(ABSTRACT_CASE)/no_such.lef,$(ABSTRACT_DIE),$(PINS_CASE)/committed_pins.txt),$(VIEW_SELFTEST)/abstract_missing.log,a missing abstract,cannot read)
	@CHECK_MODEL=$(VIEW_SELFTEST)/good.lib openroad -exit -no_splash $(MODEL_CASE)/write_model.tcl \
	  > $(VIEW_SELFTEST)/write_model.log 2>&1 || { tail -12 $(VIEW_SELFTEST)/write_model.log; exit 1; }
	@tclsh $(MODEL_CASE)/shift_arc.tcl $(VIEW_SELFTEST)/good.lib $(VIEW_SELFTEST)/shifted.lib
	@$(call model_check,slow,$(MODEL_CASE)/block.v,none,$(MODEL_CASE)/block.sdc,$(VIEW_SELFTEST)/good.lib,$(VIEW_SELFTEST)/model_good,$(VIEW_INSERTION_SLOW)) || \
	  { tail -n 12 $(VIEW_SELFTEST)/model_good.flat.log $(VIEW_SELFTEST)/model_good.log; \
	    echo "check-views-selftest: FAIL the good model failed"; exit 1; }
	@$(call expect_fail,$(call model_check,slow,$(MODEL_CASE)/block.v,none,$(MODEL_CASE)/block.sdc,$(VIEW_SELFTEST)/shifted.lib,$(VIEW_SELFTEST)/model_shifted,$(VIEW_INSERTION_SLOW)),$(VIEW_SELFTEST)/model_shifted.log,the model with a longer setup arc,^arc vec_valid max: .* off by -0.1000 ns)
	@$(call expect_fail,$(call model_check,slow,$(MODEL_CASE)/block.v,none,$(MODEL_CASE)/block.sdc,$(VIEW_SELFTEST)/no_such.lib,$(VIEW_SELFTEST)/model_missing,$(VIEW_INSERTION_SLOW)),$(VIEW_SELFTEST)/model_missing.log,a missing model,cannot read .*no_such.lib)
	@tclsh scripts/check_pin_order.tcl $(PINS_CASE)/committed_pins.txt $(PINS_CASE)/committed_pins.txt \
	  > $(VIEW_SELFTEST)/pins_good.log 2>&1 || \
	  { cat $(VIEW_SELFTEST)/pins_good.log; echo "check-views-selftest: FAIL the same pin order failed"; exit 1; }
	@$(call expect_fail,tclsh scripts/check_pin_order.tcl $(PINS_CASE)/committed_pins.txt $(PINS_CASE)/swapped_pins.txt,$(VIEW_SELFTEST)/pins_swapped.log,the pin order with two pins swapped,west edge out of order)
	@$(call expect_fail,tclsh scripts/check_pin_order.tcl $(PINS_CASE)/committed_pins.txt $(PINS_CASE)/no_such.txt,$(VIEW_SELFTEST)/pins_missing.log,a missing pin order,cannot read)
	@echo "check-views-selftest: PASS every good case passed and every bad one failed"

# ============================================================================
# spares.mk : spare cell report and its self-test
# ============================================================================

SPARE_DEF      ?= $(PNR_DIR)/final.def
SPARE_REPORT   ?= $(PNR_DIR)/spare_report.rpt
SPARE_CELL_LEF ?= $(KIT_CELL_LEF)
SPARE_SRAM_LEF ?= $(KIT_SRAM_LEF)
SPARE_SELFTEST ?= $(CHECKS_DIR)/spare_report_selftest

define spare_report
	python3 scripts/spare_report.py $(1) --cell-lef $(SPARE_CELL_LEF) --sram-lef $(SPARE_SRAM_LEF)
endef

.PHONY: spare-report spare-report-selftest final-spares

# ----------------------------------------------------------------------------
# Spare cells of a layout
# ----------------------------------------------------------------------------
spare-report:
	@mkdir -p $(dir $(SPARE_REPORT))
	@$(call spare_report,$(SPARE_DEF)) > $(SPARE_REPORT) 2>&1; status=$$?; \
	  cat $(SPARE_REPORT); \
	  grep -q '^spare-report: ' $(SPARE_REPORT) || echo "spare-report: FAIL (exit $$status)"; \
	  exit $$status

final-spares: $(PNR_DIR)/final.done
	$(MAKE) spare-report SPARE_DEF=$(PNR_DIR)/final.def SPARE_REPORT=$(PNR_DIR)/spare_report.rpt

# The report must pass the layout as it is, and fail on the group reach
# alone once the group whose removal leaves the largest hole is taken out of
# a copy. A layout that does not exist must fail before any figure.
spare-report-selftest:
	@mkdir -p $(SPARE_SELFTEST)
	@$(call spare_report,$(SPARE_DEF)) > $(SPARE_SELFTEST)/whole.rpt 2>&1 || \
	  { tail -12 $(SPARE_SELFTEST)/whole.rpt; echo "spare-report-selftest: FAIL the layout as it is failed"; exit 1; }
	@$(call spare_report,$(SPARE_DEF)) --write-without-widest-group $(SPARE_SELFTEST)/hole.def \
	  > $(SPARE_SELFTEST)/hole_copy.log 2>&1 || \
	  { tail -12 $(SPARE_SELFTEST)/hole_copy.log; echo "spare-report-selftest: FAIL no copy without a group"; exit 1; }
	@cat $(SPARE_SELFTEST)/hole_copy.log
	@if $(call spare_report,$(SPARE_SELFTEST)/hole.def) > $(SPARE_SELFTEST)/hole.rpt 2>&1; then \
	  echo "spare-report-selftest: FAIL the layout without a group passed"; exit 1; \
	elif grep -q '^target/group_reach_um .* FAIL$$' $(SPARE_SELFTEST)/hole.rpt && \
	     grep -q '^spare-report: FAIL group_reach_um$$' $(SPARE_SELFTEST)/hole.rpt; then \
	  grep '^target/group_reach_um ' $(SPARE_SELFTEST)/hole.rpt; \
	else \
	  tail -12 $(SPARE_SELFTEST)/hole.rpt; echo "spare-report-selftest: FAIL unexpected result without a group"; exit 1; \
	fi
	@if $(call spare_report,$(SPARE_SELFTEST)/no_such.def) > $(SPARE_SELFTEST)/missing.rpt 2>&1; then \
	  echo "spare-report-selftest: FAIL a missing layout passed"; exit 1; \
	elif ! grep -q '^spare-report: FAIL cannot read DEF ' $(SPARE_SELFTEST)/missing.rpt; then \
	  cat $(SPARE_SELFTEST)/missing.rpt; echo "spare-report-selftest: FAIL unexpected result on a missing layout"; exit 1; \
	fi
	@rm -f $(SPARE_SELFTEST)/hole.def
	@echo "spare-report-selftest: PASS the layout passed, and failed on the group reach without" \
	  "$$(awk '$$1 == "removed_group" { print $$2 }' $(SPARE_SELFTEST)/hole_copy.log) and when missing"

# ----------------------------------------------------------------------------
# Worst paths beside the spare groups
# ----------------------------------------------------------------------------
# A report on the views: the ten worst setup paths at ss and hold paths at ff
# in the functional mode whose endpoint stands within SPARE_NEAR um of a
# group. SPARE_GROUP_DEF takes the groups from another layout.
SPARE_NEAR      ?= 50
SPARE_GROUP_DEF ?= $(PNR_DIR)/final.def
SPARE_PATHS_DIR ?= $(VIEWS_DIR)/checks

.PHONY: spare-paths

spare-paths:
	@mkdir -p $(SPARE_PATHS_DIR)
	@for entry in max:ss_100C_1v60 min:ff_n40C_1v95; do side=$${entry%%:*}; name=$${entry#*:}; \
	  SPARE_NETLIST=$(VIEWS_DIR)/tonale_mss.v SPARE_DEF=$(PNR_DIR)/final.def SPARE_GROUP_DEF=$(SPARE_GROUP_DEF) \
	  SPARE_SDC=$(VIEWS_DIR)/tonale_mss_func_$$name.sdc SPARE_SPEF=$(VIEWS_DIR)/tonale_mss_$$name.spef \
	  SPARE_LIB=$(PORT_LIB_DIR)/sky130_fd_sc_hd__$$name.lib SPARE_SRAM_LIB=$(CHECK_SRAM) SPARE_SIDE=$$side \
	  SPARE_NEAR=$(SPARE_NEAR) SPARE_LABEL=func/$$name \
	    sta -exit scripts/spare_paths.tcl > $(SPARE_PATHS_DIR)/spare_paths_$$side.log 2>&1 & \
	done; wait; \
	status=0; for side in max min; do \
	  grep '^spare-paths ' $(SPARE_PATHS_DIR)/spare_paths_$$side.log || status=1; \
	  grep -q '^spare-paths .* endpoints timed' $(SPARE_PATHS_DIR)/spare_paths_$$side.log || status=1; \
	done; exit $$status

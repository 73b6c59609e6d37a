# ============================================================================
# Makefile : Tonale-MSS build from netlist to placed layout
# ============================================================================

SHELL := /bin/bash
BUILD := build

.DEFAULT_GOAL := place

include tools/tools.mk
include tools/pnr.mk

# ----------------------------------------------------------------------------
# Layout inputs
# ----------------------------------------------------------------------------
NETLIST   ?= $(BUILD)/synth/tonale_mss.v
SDC_FUNC  ?= constraints/tonale_mss_func.sdc
SDC_SHIFT ?= constraints/tonale_mss_shift.sdc
SDC_PORTS ?= constraints/tonale_mss_ports.sdc
SRAM_LIB  ?= $(BUILD)/lib/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
SRAM_LEF  ?= $(BUILD)/lib/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
CELL_LEF_COPY ?= $(BUILD)/lib/cells/sky130_fd_sc_hd.lef
DONT_USE  ?= $(BUILD)/lib/dont_use.txt
ALLOWED   ?= $(BUILD)/lib/allowed_cells.txt
PNR_DIR   ?= $(BUILD)/pnr
VIEWS_DIR ?= $(BUILD)/views
PENDING   ?= signoff/pending

export PNR_RESULTS   = $(PNR_DIR)
export PNR_NETLIST   = $(NETLIST)
export PNR_SDC       = $(SDC_FUNC)
export PNR_SDC_SHIFT = $(SDC_SHIFT)
export PNR_SRAM_LIB  = $(SRAM_LIB)
export PNR_SRAM_LEF  = $(SRAM_LEF)
export PNR_CELL_LEF  = $(CELL_LEF_COPY)
export PNR_DONT_USE  = $(DONT_USE)
export PNR_ALLOWED   = $(ALLOWED)
export PNR_VIEWS     = $(VIEWS_DIR)
export PNR_PENDING   = $(PENDING)

# ----------------------------------------------------------------------------
# SRAM abstract with antenna gate area
# ----------------------------------------------------------------------------
# The kit's LEF gives the macro inputs no gate area, so antenna repair cannot
# see the nets into them. Each input pin gets the area of a small gate.
KIT_SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(SRAM_LEF): $(KIT_SRAM_LEF)
	mkdir -p $(@D)
	sed '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	test $$(grep -c 'ANTENNAGATEAREA 0.06 ;' $@.tmp) -eq $$(grep -c 'DIRECTION INPUT *;' $<)
	test $$(grep -c 'DIRECTION INPUT *;' $<) -gt 50
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Cell abstracts without a gate area on the antenna diode
# ----------------------------------------------------------------------------
# The kit's LEF gives the diode cell a gate area as well as its diffusion
# area, so a diode lowers every antenna ratio of its net about eightfold in
# the router's check, while the sign-off's cell abstracts count the diffusion
# alone. The copy drops that gate area, so that repair sees what the sign-off
# sees.
KIT_CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

$(CELL_LEF_COPY): $(KIT_CELL_LEF)
	mkdir -p $(@D)
	awk '/^MACRO sky130_fd_sc_hd__diode_2$$/ { diode = 1 } diode && /ANTENNAGATEAREA/ { next } \
	  /^END sky130_fd_sc_hd__diode_2$$/ { diode = 0 } { print }' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^< *ANTENNAGATEAREA') -eq 1
	test $$(diff $< $@.tmp | grep -c '^[<>]') -eq 1
	mv $@.tmp $@

STAGES := floorplan macros pins taps grid scan_swap spares place_initial scan_stitch place_timing repair \
          cts route eco final

previous_macros        := floorplan
previous_pins          := macros
previous_taps          := pins
previous_grid          := taps
previous_scan_swap     := grid
previous_spares        := scan_swap
previous_place_initial := spares
previous_scan_stitch   := place_initial
previous_place_timing  := scan_stitch
previous_repair        := place_timing
previous_cts           := repair
previous_route         := cts
previous_eco           := route
previous_final         := eco

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage keeps the sum of its inputs beside its database in NAME.inputs,
# which is rewritten only when that sum changes. NAME.done holds the sum that
# the database was built from, and the next stage sums it in turn, so a change
# anywhere reruns its own stage and every one after it, and nothing else.
STAGE_INPUTS := flow/settings.tcl flow/common.tcl scripts/clock_arrivals.tcl scripts/pending.tcl tools/pnr.mk \
                tools/pnr_hooks.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_PORTS) \
                constraints/tonale_mss_pins.txt scripts/read_pin_order.tcl \
                $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF_COPY) $(DONT_USE)

define stage_rules
$(PNR_DIR)/$(1).inputs: FORCE $(2) $(STAGE_INPUTS) | $(PNR_DIR)
	@{ cat $(STAGE_INPUTS) flow/$(1).tcl $(2); echo "$(PNR_VERSION)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@ && [ -f $(PNR_DIR)/$(1).odb ] && [ -f $(PNR_DIR)/$(1).done ]; \
	  then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).done: $(PNR_DIR)/$(1).inputs
	$$(call pnr_stage,$(1))
	@cp $$< $$@
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage),$(if $(previous_$(stage)),$(PNR_DIR)/$(previous_$(stage)).done,$(NETLIST)))))

$(PNR_DIR):
	mkdir -p $@

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------
.PHONY: floorplan place cts route eco final gds views check-route check-route-selftest \
        picture check-floorplan check-floorplan-selftest

floorplan: $(PNR_DIR)/grid.done

place: $(PNR_DIR)/repair.done

cts: $(PNR_DIR)/cts.done

route: $(PNR_DIR)/route.done

eco: $(PNR_DIR)/eco.done

final: $(PNR_DIR)/final.done

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The cell and SRAM layouts are read from the PDK in place. The reader takes
# relative LEF paths from the DEF's folder, so every path is made absolute.
KIT_REF   := $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF  := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF  := $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELL_GDS  := $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS  := $(KIT_REF)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.done flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=$(abspath $(PNR_DIR)/final.def) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(abspath $(SRAM_LEF))" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" \
	  -rd map_file=$(LAYER_MAP) -rd top=tonale_mss -rd out=$(abspath $(PNR_DIR)/final_new.gds) \
	  > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; exit 1; }
	@tail -2 $(PNR_DIR)/gds.log
	mv $(PNR_DIR)/final_new.gds $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The timing models are written from a copy of the constraints without
# driving cells, one corner a session. The constraints of each mode and
# corner are written with their port delays as numbers, so that they need
# nothing outside themselves.
VIEW_SDC     := $(VIEWS_DIR)/sdc
PIN_ORDER    ?= constraints/tonale_mss_pins.txt
HELPER_NAMES := source|at_mean_arrival|mean_clock_arrival|clock_arrival|reference_pin

view_model = PNR_VIEW=model PNR_VIEW_CORNER=$(1) PNR_VIEW_SDC=$(VIEW_SDC)/$(notdir $(SDC_FUNC))
view_sdc   = PNR_VIEW=sdc PNR_VIEW_CORNER=$(1) PNR_VIEW_MODE=$(2) PNR_VIEW_SDC=$(3)

views: $(VIEWS_DIR)/views.done

$(VIEWS_DIR)/views.done: $(PNR_DIR)/final.done $(PNR_DIR)/final.gds flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT) \
                         $(SDC_PORTS)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEW_SDC)
	cp $(SDC_FUNC) $(VIEW_SDC)/
	sed '/^ *set_driving_cell /d' $(SDC_PORTS) > $(VIEW_SDC)/$(notdir $(SDC_PORTS))
	! grep -q set_driving_cell $(VIEW_SDC)/*.sdc
	$(call pnr_script,flow/views.tcl,$(VIEWS_DIR)/abstract.log,PNR_VIEW=abstract)
	$(call pnr_script,flow/views.tcl,$(VIEWS_DIR)/model_slow.log,$(call view_model,slow))
	$(call pnr_script,flow/views.tcl,$(VIEWS_DIR)/model_fast.log,$(call view_model,fast))
	$(call pnr_script,flow/views.tcl,$(VIEWS_DIR)/sdc_func_slow.log,$(call view_sdc,slow,func,$(SDC_FUNC)))
	$(call pnr_script,flow/views.tcl,$(VIEWS_DIR)/sdc_func_fast.log,$(call view_sdc,fast,func,$(SDC_FUNC)))
	$(call pnr_script,flow/views.tcl,$(VIEWS_DIR)/sdc_shift_slow.log,$(call view_sdc,slow,shift,$(SDC_SHIFT)))
	$(call pnr_script,flow/views.tcl,$(VIEWS_DIR)/sdc_shift_fast.log,$(call view_sdc,fast,shift,$(SDC_SHIFT)))
	for sdc in $(VIEWS_DIR)/tonale_mss_*_*.sdc; do \
	  if grep -n -w -E '$(HELPER_NAMES)' $$sdc; then echo "views: $$sdc needs the sign-off's helper"; exit 1; fi; \
	done
	test $$(ls $(VIEWS_DIR)/tonale_mss_*_*.sdc | wc -l) -eq 4
	python3 scripts/write_pin_order.py $(PNR_DIR)/final.def $(VIEWS_DIR)/$(notdir $(PIN_ORDER))
	cp $(PNR_DIR)/final.v $(VIEWS_DIR)/tonale_mss.v
	cp $(PNR_DIR)/final_power.v $(VIEWS_DIR)/tonale_mss_power.v
	cp $(PNR_DIR)/final_max.spef $(VIEWS_DIR)/tonale_mss_ss_100C_1v60.spef
	cp $(PNR_DIR)/final_min.spef $(VIEWS_DIR)/tonale_mss_ff_n40C_1v95.spef
	cp $(PNR_DIR)/final.gds $(VIEWS_DIR)/tonale_mss.gds
	ls $(VIEWS_DIR)
	touch $@

# ----------------------------------------------------------------------------
# Layout check against the pending list
# ----------------------------------------------------------------------------
check-route: $(PNR_DIR)/final.done
	tclsh flow/check_route.tcl $(PNR_DIR)/final_checks.rpt $(PENDING)

# The check must pass a clean report, and fail on a negative slack, a router
# violation, a missing row, an unread row and a missing report. The same slack
# passes once the pending list names it. A pending list fails on a row with a
# key of neither kind (the old own form) and on a row without a reason.
SELFTEST_DIR = $(BUILD)/check_route_selftest
CLEAN_ROWS   = sdc:unmatched/func sdc:unmatched/shift macros:illegal cells:excluded grid:unconnected_supply \
               routing:unrouted routing:wiring_faults routing:router_violations antenna:violations \
               electrical:slew electrical:capacitance electrical:fanout clocks:pin_slew_tt \
               constrained:check_setup/func constrained:check_setup/shift
SLACK_ROWS   = setup/func/ss_100C_1v60 hold/func/ff_n40C_1v95 setup/shift/ss_100C_1v60 \
               hold/shift/ff_n40C_1v95

check-route-selftest:
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	for row in $(CLEAN_ROWS); do echo "tonale_mss:$$row 0"; done > $(SELFTEST_DIR)/clean.rpt
	for row in $(SLACK_ROWS); do echo "tonale_mss:slack:$$row 0.050"; done >> $(SELFTEST_DIR)/clean.rpt
	sed 's|^\(tonale_mss:slack:setup/func/ss_100C_1v60\) .*|\1 -0.125|' $(SELFTEST_DIR)/clean.rpt > $(SELFTEST_DIR)/slack.rpt
	sed 's|^\(tonale_mss:routing:router_violations\) .*|\1 3|' $(SELFTEST_DIR)/clean.rpt > $(SELFTEST_DIR)/drc.rpt
	grep -v 'routing:unrouted' $(SELFTEST_DIR)/clean.rpt > $(SELFTEST_DIR)/missing.rpt
	sed 's|^\(tonale_mss:routing:unrouted\) .*|\1 some|' $(SELFTEST_DIR)/clean.rpt > $(SELFTEST_DIR)/unread.rpt
	echo 'tonale_mss:slack:setup/func/ss_100C_1v60  listed for the check of the check' > $(SELFTEST_DIR)/pending
	echo 'check-clocks/skew/clk_vec/slow  an own row beside it' >> $(SELFTEST_DIR)/pending
	echo 'own:clock_tree:skew/clk_vec/slow  0.350 ns' > $(SELFTEST_DIR)/old_key
	echo 'check-clocks/skew/clk_vec/slow' > $(SELFTEST_DIR)/no_reason
	: > $(SELFTEST_DIR)/empty
	tclsh flow/check_route.tcl $(SELFTEST_DIR)/clean.rpt $(SELFTEST_DIR)/empty
	! tclsh flow/check_route.tcl $(SELFTEST_DIR)/slack.rpt $(SELFTEST_DIR)/empty
	! tclsh flow/check_route.tcl $(SELFTEST_DIR)/drc.rpt $(SELFTEST_DIR)/pending
	! tclsh flow/check_route.tcl $(SELFTEST_DIR)/missing.rpt $(SELFTEST_DIR)/empty
	! tclsh flow/check_route.tcl $(SELFTEST_DIR)/unread.rpt $(SELFTEST_DIR)/empty
	! tclsh flow/check_route.tcl $(SELFTEST_DIR)/no_such.rpt $(SELFTEST_DIR)/empty
	! tclsh flow/check_route.tcl $(SELFTEST_DIR)/clean.rpt $(SELFTEST_DIR)/old_key > $(SELFTEST_DIR)/old_key.log
	grep 'FAIL .*old_key line 1: the key names neither tonale_mss nor an own check' $(SELFTEST_DIR)/old_key.log
	! tclsh flow/check_route.tcl $(SELFTEST_DIR)/clean.rpt $(SELFTEST_DIR)/no_reason > $(SELFTEST_DIR)/no_reason.log
	grep 'FAIL .*no_reason line 1: the row has no reason' $(SELFTEST_DIR)/no_reason.log
	tclsh flow/check_route.tcl $(SELFTEST_DIR)/slack.rpt $(SELFTEST_DIR)/pending
	@echo "check-route-selftest: the check failed on every bad input and passed the listed one"

# The picture needs the viewer's display settings, so OpenROAD runs with its
# window offscreen rather than in batch mode. The viewer exits with status 0
# whatever the script met, so the script's last line in the log decides.
PICTURE_DEF ?= $(PNR_DIR)/final.def
PICTURE_OUT ?= runs/layout.png
PICTURE_LOG ?= $(PNR_DIR)/picture.log

picture: $(PNR_DIR)/final.done
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_OUT=$(PICTURE_OUT).new.png QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -gui -no_splash scripts/layout_picture.tcl > $(PICTURE_LOG) 2>&1; \
	  grep -q '^layout picture: saved ' $(PICTURE_LOG) || { tail -20 $(PICTURE_LOG); exit 1; }
	mv $(PICTURE_OUT).new.png $(PICTURE_OUT)
	@ls -l $(PICTURE_OUT)

check-floorplan: $(PNR_DIR)/repair.done
	CHECK_DEF=$(PNR_DIR)/repair.def CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# The check must fail on a small layout that breaks every rule it holds,
# with an empty pending list. A row for the die aspect must turn that miss
# into a pending one and leave the rest failing.
FLOORPLAN_CASE := tests/cases/floorplan_broken

define floorplan_broken
	CHECK_PENDING=$(1) CHECK_DEF=$(FLOORPLAN_CASE)/broken_layout.txt CHECK_CHAINS=$(FLOORPLAN_CASE)/scan_chains.txt \
	  openroad -exit -no_splash scripts/check_floorplan.tcl
endef

check-floorplan-selftest:
	@mkdir -p $(CHECKS_DIR)
	@if $(call floorplan_broken,/dev/null) > $(CHECKS_DIR)/floorplan_broken.log 2>&1; then \
	  echo "check-floorplan-selftest: the broken case passed"; exit 1; \
	elif grep -q '^MISS die_aspect ' $(CHECKS_DIR)/floorplan_broken.log && \
	     grep -q '^MISS chain_spares ' $(CHECKS_DIR)/floorplan_broken.log && \
	     grep -q '^check_floorplan: 20 miss(es), 0 pending' $(CHECKS_DIR)/floorplan_broken.log; then \
	  echo "check-floorplan-selftest: the broken case failed, as it must"; \
	else \
	  tail -20 $(CHECKS_DIR)/floorplan_broken.log; echo "check-floorplan-selftest: unexpected result"; exit 1; \
	fi
	@echo 'check-floorplan/die_aspect  broken on purpose' > $(CHECKS_DIR)/floorplan_pending
	@if $(call floorplan_broken,$(CHECKS_DIR)/floorplan_pending) > $(CHECKS_DIR)/floorplan_pending.log 2>&1; then \
	  echo "check-floorplan-selftest: the broken case passed with one row"; exit 1; \
	elif grep -q '^MISS die_aspect .*(pending)$$' $(CHECKS_DIR)/floorplan_pending.log && \
	     grep -q '^check_floorplan: 19 miss(es), 1 pending' $(CHECKS_DIR)/floorplan_pending.log; then \
	  echo "check-floorplan-selftest: the listed die aspect was pending and the rest failed"; \
	else \
	  tail -20 $(CHECKS_DIR)/floorplan_pending.log; echo "check-floorplan-selftest: unexpected result"; exit 1; \
	fi
include scripts/checks.mk
include scripts/views.mk
include scripts/spares.mk
include scripts/change.mk
include tools/present.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# From a clean checkout this builds the layout through its GDS, runs the
# sign-off command on it and then the project's own checks of what that
# command does not measure, the hand-off views and their checks included.
# Every check runs, whatever the ones before gave.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=
FINAL_CHECKS  := final-cells xprop-sim final-scan final-clocks final-floorplan final-shift-skew \
                 final-scan-enable check-route final-views final-spares

.PHONY: signoff final-checks $(FINAL_CHECKS)

signoff: $(PNR_DIR)/final.gds
	signoff run signoff/tonale_mss.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) -k final-checks || status=1; \
	  echo "make signoff: sign-off command and own checks ended with status $$status"; exit $$status

final-checks: $(FINAL_CHECKS)

final-cells: $(PNR_DIR)/final.done
	$(MAKE) check-cells NETLIST=$(PNR_DIR)/final.v

final-scan: $(PNR_DIR)/final.done
	$(MAKE) scan-sim SCAN_LAYOUT=$(PNR_DIR)/final.odb

final-clocks: $(PNR_DIR)/final.done
	$(MAKE) check-clocks CHECK_LAYOUT=$(PNR_DIR)/final.def CHECK_SPEF=$(PNR_DIR)/final_max.spef \
	  CHECK_SPEF_FAST=$(PNR_DIR)/final_min.spef

final-floorplan: $(PNR_DIR)/final.done
	CHECK_DEF=$(PNR_DIR)/final.def CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

final-views: $(PNR_DIR)/final.done
	$(MAKE) views
	status=0; $(MAKE) check-views || status=1; $(MAKE) port-slack || status=1; exit $$status

final-shift-skew: $(PNR_DIR)/final.done
	$(MAKE) check-shift-skew CHECK_LAYOUT=$(PNR_DIR)/final.def CHECK_SPEF=$(PNR_DIR)/final_max.spef \
	  CHECK_SPEF_FAST=$(PNR_DIR)/final_min.spef

final-scan-enable: $(PNR_DIR)/final.done
	$(MAKE) check-scan-enable CHECK_LAYOUT=$(PNR_DIR)/final.def CHECK_SPEF=$(PNR_DIR)/final_max.spef

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci

ci:
	scripts/ci.sh
